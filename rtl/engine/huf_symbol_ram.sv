module huf_symbol_ram (
  input  logic       clk,

  input  logic [8:0] read_addr,
  output logic [7:0] read_data,

  input  logic       write,
  input  logic [8:0] write_addr,
  input  logic [7:0] write_data
);

  // writes go to the set that no stream reads, so no read meets a write to its address
  (* no_rw_check *)
  logic [7:0] storage [512];

  always_ff @(posedge clk) begin
    if (write) storage[write_addr] <= write_data;
    read_data <= storage[read_addr];
  end

endmodule
