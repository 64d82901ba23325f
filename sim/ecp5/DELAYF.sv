module DELAYF #(
  parameter string DEL_MODE  = "USER_DEFINED",
  parameter int    DEL_VALUE = 0
) (
  input  logic A,
  input  logic LOADN,
  input  logic MOVE,
  input  logic DIRECTION,
  output logic Z,
  output logic CFLAG
);

  // 128 taps. DIRECTION low adds delay on each rising MOVE, LOADN low returns to DEL_VALUE.
  localparam realtime TAP = 0.025;

  int tap;

  initial begin
    tap = DEL_VALUE;
    Z   = 1'b0;
  end

  always @(negedge LOADN) tap = DEL_VALUE;

  always @(posedge MOVE) begin
    if (LOADN) begin
      if (!DIRECTION && tap < 127) tap = tap + 1;
      if (DIRECTION && tap > 0)    tap = tap - 1;
    end
  end

  assign CFLAG = DIRECTION ? tap == 0 : tap == 127;

  always @(A) Z <= #(TAP * tap) A;

endmodule
