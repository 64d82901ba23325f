module huf_symbol_ram (
  input  logic       clk,

  input  logic [8:0] read_addr,
  output logic [7:0] read_data,

  input  logic       shared_write,
  input  logic [8:0] shared_addr,
  input  logic [7:0] shared_write_data,
  output logic [7:0] shared_read_data
);

  // writes go to the set that no stream reads, so no read meets a write to its address
  (* no_rw_check *)
  logic [7:0] storage [512];

  always_ff @(posedge clk) begin
    read_data <= storage[read_addr];
  end

  // port b reads for the streams and takes the table writes
  always_ff @(posedge clk) begin
    if (shared_write) storage[shared_addr] <= shared_write_data;
    else              shared_read_data <= storage[shared_addr];
  end

endmodule
