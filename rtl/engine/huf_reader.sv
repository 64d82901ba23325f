module huf_reader
  import huf_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  input  logic               record_push,
  input  logic [3:0][14:0]   record_counts,
  output logic               record_full,

  input  logic [3:0]         head_valid,
  input  logic [3:0][63:0]   head_row,
  output logic [3:0]         head_pop,

  output logic [3:0]         lit_avail,
  output logic [63:0]        lit_data,
  input  logic [3:0]         lit_take
);

  // block records
  logic [3:0][14:0] records [BLOCKS_AHEAD];
  logic [2:0]       record_read, record_write;
  logic [3:0]       record_count;
  logic             record_pop;

  assign record_full = record_count == 4'(BLOCKS_AHEAD);

  always_ff @(posedge clk) begin
    if (record_push) records[record_write] <= record_counts;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      record_read  <= '0;
      record_write <= '0;
      record_count <= '0;
    end else begin
      if (record_push) record_write <= record_write + 1'b1;
      if (record_pop)  record_read  <= record_read + 1'b1;
      record_count <= record_count + {3'd0, record_push} - {3'd0, record_pop};
    end
  end

  // current quarter: the row in the slot, then the head row of the same stream
  logic        active;
  logic [1:0]  stream;
  logic [14:0] remaining;
  logic [63:0] slot;
  logic        slot_full;
  logic [2:0]  offset;

  logic [3:0][14:0] current_counts;
  logic [14:0]      next_count;
  logic [63:0]      head;
  logic             head_ready;
  logic [4:0]       bytes_held;
  logic [3:0]       offset_sum;
  logic             last_take;
  logic             pop;

  assign current_counts = records[record_read];
  assign next_count     = active ? current_counts[stream + 2'd1] : current_counts[0];
  assign head           = head_row[stream];
  assign head_ready     = head_valid[stream];

  assign bytes_held = !slot_full ? 5'd0 : 5'd8 - {2'b00, offset} + (head_ready ? 5'd8 : 5'd0);
  assign lit_data   = 64'({head, slot} >> {offset, 3'b000});

  always_comb begin
    lit_avail = 4'd8;
    if (bytes_held < 5'd8) lit_avail = bytes_held[3:0];
    if (remaining < 15'(lit_avail)) lit_avail = remaining[3:0];
    if (!active) lit_avail = '0;
  end

  // the head row is taken when the slot runs out, or discarded when the quarter ends in it
  assign offset_sum = {1'b0, offset} + lit_take;
  assign last_take  = remaining == 15'(lit_take);
  assign pop        = active && remaining != 0 && head_ready &&
                      (!slot_full || (last_take ? offset_sum > 4'd8 : offset_sum[3]));
  assign record_pop = active && remaining == 0 && stream == 2'd3;

  always_comb begin
    head_pop = '0;
    head_pop[stream] = pop;
  end

  always_ff @(posedge clk) begin
    if (pop) slot <= head;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      active    <= 1'b0;
      stream    <= '0;
      remaining <= '0;
      slot_full <= 1'b0;
      offset    <= '0;
    end else if (!active || remaining == 0) begin
      slot_full <= 1'b0;
      offset    <= '0;
      if (!active || stream != 2'd3) begin
        if (!active) begin
          active <= record_count != 0;
          stream <= '0;
        end else begin
          stream <= stream + 2'd1;
        end
        remaining <= next_count;
      end else begin
        active <= 1'b0;
      end
    end else begin
      remaining <= remaining - 15'(lit_take);
      if (!slot_full) begin
        slot_full <= pop;
      end else if (last_take) begin
        slot_full <= 1'b0;
        offset    <= '0;
      end else if (offset_sum[3]) begin
        slot_full <= pop;
        offset    <= offset_sum[2:0];
      end else begin
        offset    <= offset_sum[2:0];
      end
    end
  end

endmodule
