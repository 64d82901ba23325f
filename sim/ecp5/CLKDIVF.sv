module CLKDIVF #(
  parameter string GSR = "DISABLED",
  parameter string DIV = "2.0"
) (
  input  logic CLKI,
  input  logic RST,
  input  logic ALIGNWD,
  output logic CDIVX
);

  localparam int HALF = DIV == "2.0" ? 1 : DIV == "4.0" ? 2 : DIV == "3.5" ? 0 : -1;

  int   count;
  logic slip, aligned;

  initial begin
    count   = 0;
    slip    = 1'b0;
    aligned = 1'b0;
    CDIVX   = 1'b0;
    if (HALF <= 0) $fatal(1, "CLKDIVF model: DIV %s is not modelled", DIV);
  end

  // a rising ALIGNWD swallows one input cycle, moving the output by one fast clock period
  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      count   = 0;
      CDIVX   = 1'b0;
      aligned = 1'b0;
    end else begin
      slip    = ALIGNWD && !aligned;
      aligned = ALIGNWD;
      if (!slip) begin
        if (count == 0) CDIVX = 1'b1;
        if (count == HALF) CDIVX = 1'b0;
        count = (count + 1) % (2 * HALF);
      end
    end
  end

endmodule
