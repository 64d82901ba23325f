module ODDRX2F #(
  parameter string GSR = "ENABLED"
) (
  input  logic SCLK,
  input  logic ECLK,
  input  logic RST,
  input  logic D0,
  input  logic D1,
  input  logic D2,
  input  logic D3,
  output logic Q
);

  // D0 leaves first. The word taken on a SCLK edge is loaded into the serializer on the
  // ECLK rising edge in the middle of that SCLK cycle.
  logic [3:0] held, shift;
  logic       sclk_at_fall;

  initial begin
    held         = '0;
    shift        = '0;
    sclk_at_fall = 1'b0;
    Q            = 1'b0;
  end

  always @(posedge SCLK or posedge RST) begin
    if (RST) held <= '0;
    else     held <= {D3, D2, D1, D0};
  end

  always @(negedge ECLK) begin
    sclk_at_fall = SCLK;
    Q            = RST ? 1'b0 : shift[1];
  end

  always @(posedge ECLK or posedge RST) begin
    if (RST) begin
      shift = '0;
      Q     = 1'b0;
    end else begin
      if (sclk_at_fall) shift = held;
      else              shift = {2'b00, shift[3:2]};
      Q = shift[0];
    end
  end

endmodule
