module huf_row_fifo (
  input  logic        clk,
  input  logic        rst,

  input  logic        write,
  input  logic [63:0] write_row,
  output logic [9:0]  rows_free,

  output logic        head_valid,
  output logic [63:0] head_row,
  input  logic        pop
);

  // a row is read no earlier than the cycle after its write
  (* no_rw_check *)
  logic [63:0] storage [512];
  logic [8:0]  write_pointer, read_pointer;
  logic [9:0]  stored;
  logic        fetch;

  assign fetch     = stored != 0 && (!head_valid || pop);
  assign rows_free = 10'd512 - stored - {9'd0, head_valid};

  always_ff @(posedge clk) begin
    if (write) storage[write_pointer] <= write_row;
    if (fetch) head_row <= storage[read_pointer];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
      head_valid    <= 1'b0;
    end else begin
      if (write) write_pointer <= write_pointer + 1'b1;
      if (fetch) read_pointer <= read_pointer + 1'b1;
      stored <= stored + {9'd0, write} - {9'd0, fetch};
      if (fetch)    head_valid <= 1'b1;
      else if (pop) head_valid <= 1'b0;
    end
  end

endmodule
