module USRMCLK (
  input logic USRMCLKI,
  input logic USRMCLKTS
);

  // the configuration clock pin has no port, so a testbench watches mclk by hierarchy
  logic mclk;

  assign mclk = USRMCLKTS ? 1'bz : USRMCLKI;

endmodule
