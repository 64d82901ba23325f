module hdr_scratch_ram #(
  parameter int DEPTH_LOG = 9,
  parameter int WIDTH     = 16
) (
  input  logic                 clk,

  input  logic                 a_we,
  input  logic [DEPTH_LOG-1:0] a_addr,
  input  logic [WIDTH-1:0]     a_wdata,
  output logic [WIDTH-1:0]     a_rdata,

  input  logic                 b_we,
  input  logic [DEPTH_LOG-1:0] b_addr,
  input  logic [WIDTH-1:0]     b_wdata,
  output logic [WIDTH-1:0]     b_rdata
);

  (* ram_style = "block", no_rw_check *) logic [WIDTH-1:0] storage [2**DEPTH_LOG];

  // the callers never read a word in the cycle that the other port writes it
  /* verilator lint_off MULTIDRIVEN */
  always_ff @(posedge clk) begin
    if (a_we) storage[a_addr] <= a_wdata;
    a_rdata <= storage[a_addr];
  end

  always_ff @(posedge clk) begin
    if (b_we) storage[b_addr] <= b_wdata;
    b_rdata <= storage[b_addr];
  end
  /* verilator lint_on MULTIDRIVEN */

endmodule
