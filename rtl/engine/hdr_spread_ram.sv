module hdr_spread_ram #(
  parameter int DEPTH_LOG = 9,
  parameter int WIDTH     = 6
) (
  input  logic                 clk,

  input  logic                 a_we,
  input  logic [DEPTH_LOG-1:0] a_addr,
  input  logic [WIDTH-1:0]     a_wdata,
  output logic [WIDTH-1:0]     a_rdata,

  input  logic                 b_we,
  input  logic [DEPTH_LOG-1:0] b_addr,
  input  logic [WIDTH-1:0]     b_wdata
);

  (* no_rw_check *) logic [WIDTH-1:0] storage [2**DEPTH_LOG];

  // both ports write during the spread, so the memory is true dual port
  /* verilator lint_off MULTIDRIVEN */
  always_ff @(posedge clk) begin
    if (a_we) storage[a_addr] <= a_wdata;
    a_rdata <= storage[a_addr];
  end

  always_ff @(posedge clk) begin
    if (b_we) storage[b_addr] <= b_wdata;
  end
  /* verilator lint_on MULTIDRIVEN */

endmodule
