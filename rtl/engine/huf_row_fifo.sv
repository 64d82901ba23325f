module huf_row_fifo
  import huf_pkg::*;
(
  input  logic     clk,
  input  logic     rst,

  input  logic     write,
  input  huf_row_t write_row,
  output logic     room,

  input  logic     selected,
  output logic     head_valid,
  output huf_row_t head_row,
  input  logic     pop
);

  // the head is read again every cycle and cleared while another stream is read, so the
  // reader can OR the four heads instead of selecting one
  (* no_rw_check *)
  huf_row_t   storage [512];
  logic [9:0] write_pointer, read_pointer;
  logic [8:0] read_next;
  logic [9:0] stored;

  assign stored = write_pointer - read_pointer;

  always_ff @(posedge clk) begin
    if (write) storage[write_pointer[8:0]] <= write_row;
    if (!selected) head_row <= '0;
    else           head_row <= storage[pop ? read_next : read_pointer[8:0]];
  end

  // room keeps four rows spare for the bytes still in the stream pipeline
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      read_next     <= 9'd1;
      head_valid    <= 1'b0;
      room          <= 1'b0;
    end else begin
      if (write) write_pointer <= write_pointer + 1'b1;
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
        read_next    <= read_next + 1'b1;
      end
      head_valid <= selected && stored != 0 && !(stored == 10'd1 && pop);
      room       <= stored < 10'd508;
    end
  end

endmodule
