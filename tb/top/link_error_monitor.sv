module link_error_monitor #(
  parameter int BITS = 3
) (
  input logic            clk,
  input logic [BITS-1:0] errors
);

  // no register shows the count
  always @(posedge clk) tb_top.link_errors <= int'(errors);

endmodule

bind rx_framer link_error_monitor #(.BITS(ERROR_BITS)) error_monitor (.clk, .errors);
