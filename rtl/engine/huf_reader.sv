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

  output logic [4:0]         lit_avail,
  output logic [127:0]       lit_data,
  input  logic [4:0]         lit_take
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

  // current quarter
  logic        active;
  logic [1:0]  stream;
  logic [14:0] remaining;
  logic [11:0] rows_to_fetch;
  logic [63:0] slot_first, slot_second;
  logic [1:0]  slots;
  logic [2:0]  offset;

  logic [3:0][14:0] current_counts;
  logic [14:0]      next_count;
  logic [4:0]       stored_bytes;
  logic [4:0]       offset_sum;
  logic [1:0]       consumed, left;
  logic             fetch;
  logic [63:0]      head;

  assign current_counts = records[record_read];
  assign next_count     = active ? current_counts[stream + 2'd1] : current_counts[0];
  assign head           = head_row[stream];

  assign stored_bytes = {slots, 3'b000} - {2'b00, offset};
  assign lit_data     = {slot_second, slot_first} >> {offset, 3'b000};

  always_comb begin
    lit_avail = 5'd16;
    if (stored_bytes < lit_avail) lit_avail = stored_bytes;
    if (remaining < 15'(lit_avail)) lit_avail = remaining[4:0];
    if (!active) lit_avail = '0;
  end

  assign offset_sum = {2'b00, offset} + lit_take;
  assign consumed   = offset_sum[4:3];
  assign left       = slots - consumed;
  assign fetch      = active && remaining != 0 && rows_to_fetch != 0 && head_valid[stream] && left < 2'd2;
  assign record_pop = active && remaining == 0 && stream == 2'd3;

  always_comb begin
    head_pop = '0;
    head_pop[stream] = fetch;
  end

  always_ff @(posedge clk) begin
    if (active && remaining != 0) begin
      if (fetch && left == 2'd0)   slot_first <= head;
      else if (consumed == 2'd1)   slot_first <= slot_second;
      if (fetch && left == 2'd1)   slot_second <= head;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      active        <= 1'b0;
      stream        <= '0;
      remaining     <= '0;
      rows_to_fetch <= '0;
      slots         <= '0;
      offset        <= '0;
    end else if (!active || remaining == 0) begin
      slots  <= '0;
      offset <= '0;
      if (!active || stream != 2'd3) begin
        if (!active) begin
          active <= record_count != 0;
          stream <= '0;
        end else begin
          stream <= stream + 2'd1;
        end
        remaining     <= next_count;
        rows_to_fetch <= 12'((next_count + 15'd7) >> 3);
      end else begin
        active <= 1'b0;
      end
    end else begin
      remaining     <= remaining - 15'(lit_take);
      rows_to_fetch <= rows_to_fetch - {11'd0, fetch};
      if (remaining == 15'(lit_take)) begin
        slots  <= '0;
        offset <= '0;
      end else begin
        slots  <= left + {1'b0, fetch};
        offset <= offset_sum[2:0];
      end
    end
  end

endmodule
