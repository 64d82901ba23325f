module huf_reader
  import huf_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  output logic [3:0]         head_select,
  input  logic [3:0]         head_valid,
  input  huf_row_t [3:0]     head_row,
  output logic [3:0]         head_pop,

  output logic [3:0]         lit_avail,
  output logic [63:0]        lit_data,
  input  logic [3:0]         lit_take
);

  // the streams are read in turn, each up to the last row of its share
  logic [1:0]  stream;
  huf_row_t    slot;
  logic        slot_full;
  logic [2:0]  offset;

  huf_row_t    head;
  logic        head_ready;
  logic [4:0]  more;
  logic [3:0]  offset_sum;
  logic        share_done;
  logic        pop;

  assign head       = head_row[0] | head_row[1] | head_row[2] | head_row[3];
  assign head_ready = head_valid != 0;
  assign lit_data   = 64'({head.data, slot.data} >> {offset, 3'b000});

  // only the last row of a share can be short
  assign more = 5'd8 - {2'b00, offset} + (head_ready ? {1'b0, head.count} : 5'd0);

  always_comb begin
    if (!slot_full)             lit_avail = '0;
    else if (slot.last)         lit_avail = slot.count - {1'b0, offset};
    else if (more[4] || more[3]) lit_avail = 4'd8;
    else                        lit_avail = more[3:0];
  end

  assign offset_sum = {1'b0, offset} + lit_take;
  assign share_done = slot_full && slot.last && offset_sum == slot.count;
  assign pop        = head_ready && (!slot_full || (!slot.last && offset_sum[3]));

  // the heads are registered, so a FIFO is selected from the cycle before its turn
  always_comb begin
    head_select = '0;
    head_pop    = '0;
    head_select[share_done ? stream + 2'd1 : stream] = 1'b1;
    head_pop[stream] = pop;
  end

  always_ff @(posedge clk) begin
    if (pop) slot <= head;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      stream    <= '0;
      slot_full <= 1'b0;
      offset    <= '0;
    end else if (share_done) begin
      stream    <= stream + 2'd1;
      slot_full <= 1'b0;
      offset    <= '0;
    end else if (!slot_full || offset_sum[3]) begin
      slot_full <= pop;
      offset    <= pop ? offset_sum[2:0] & {3{slot_full}} : '0;
    end else begin
      offset    <= offset_sum[2:0];
    end
  end

endmodule
