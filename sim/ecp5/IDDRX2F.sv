module IDDRX2F #(
  parameter string GSR = "ENABLED"
) (
  input  logic D,
  input  logic SCLK,
  input  logic ECLK,
  input  logic RST,
  input  logic ALIGNWD,
  output logic Q0,
  output logic Q1,
  output logic Q2,
  output logic Q3
);

  // Q0 holds the oldest bit. A rising ALIGNWD, sampled on SCLK, takes the next words one bit
  // older, so four pulses bring the boundary back where it was.
  logic [7:0] history;
  logic [3:0] word, captured;
  logic [1:0] offset;
  logic       sclk_at_fall, align_seen;

  initial begin
    history      = '0;
    word         = '0;
    captured     = '0;
    offset       = '0;
    sclk_at_fall = 1'b0;
    align_seen   = 1'b0;
  end

  always @(negedge ECLK) begin
    history      = {D, history[7:1]};
    sclk_at_fall = SCLK;
  end

  always @(posedge ECLK) begin
    history = {D, history[7:1]};
    if (sclk_at_fall) captured = history[3'(4 - offset) +: 4];
  end

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      word       <= '0;
      align_seen <= 1'b0;
      offset     <= '0;
    end else begin
      word       <= captured;
      align_seen <= ALIGNWD;
      if (ALIGNWD && !align_seen) offset <= offset + 1'b1;
    end
  end

  assign {Q3, Q2, Q1, Q0} = word;

endmodule
