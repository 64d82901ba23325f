module tx_flow (
  input  logic       clk,
  input  logic       rst,
  input  logic       line,

  output logic       ready,
  output logic       retrain,
  output logic [1:0] state
);

  // 320 ns quiet for ready, three transitions within 1 us for retrain, at 125 MHz
  localparam int QUIET  = 40;
  localparam int WINDOW = 125;

  logic       level, previous;
  logic [6:0] since_last, since_before;

  sync_bits line_sync (.clk, .rst, .in(line), .out(level));

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      previous     <= 1'b0;
      since_last   <= 7'(WINDOW);
      since_before <= 7'(WINDOW);
      retrain      <= 1'b0;
    end else begin
      previous <= level;
      if (level != previous) begin
        since_last   <= '0;
        since_before <= since_last;
        if (since_before < 7'(WINDOW)) retrain <= 1'b1;
      end else begin
        if (since_last < 7'(WINDOW))   since_last   <= since_last + 1'b1;
        if (since_before < 7'(WINDOW)) since_before <= since_before + 1'b1;
        if (since_last >= 7'(QUIET))   retrain      <= 1'b0;
      end
    end
  end

  assign ready = level && previous && since_last >= 7'(QUIET) && !retrain;
  assign state = retrain ? 2'd2 : ready ? 2'd1 : 2'd0;

endmodule
