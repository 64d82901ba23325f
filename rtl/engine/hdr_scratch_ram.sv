module hdr_scratch_ram #(
  parameter int DEPTH_LOG = 9,
  parameter int WIDTH     = 16,
  parameter bit BLOCK     = 1'b1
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

  // a word read in the cycle that the other port writes it is undefined, and no caller uses it
  /* verilator lint_off MULTIDRIVEN */
  if (BLOCK) begin : block_ram
    (* ram_style = "block", no_rw_check *) logic [WIDTH-1:0] storage [2**DEPTH_LOG];

    always_ff @(posedge clk) begin
      if (a_we) storage[a_addr] <= a_wdata;
      a_rdata <= storage[a_addr];
    end

    always_ff @(posedge clk) begin
      if (b_we) storage[b_addr] <= b_wdata;
      b_rdata <= storage[b_addr];
    end
  end else begin : distributed_ram
    (* ram_style = "distributed", no_rw_check *) logic [WIDTH-1:0] storage [2**DEPTH_LOG];

    always_ff @(posedge clk) begin
      if (a_we) storage[a_addr] <= a_wdata;
      a_rdata <= storage[a_addr];
    end

    always_ff @(posedge clk) begin
      if (b_we) storage[b_addr] <= b_wdata;
      b_rdata <= storage[b_addr];
    end
  end
  /* verilator lint_on MULTIDRIVEN */

endmodule
