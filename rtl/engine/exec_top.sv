/* verilator lint_off DECLFILENAME */
module executor
  import zstd_pkg::*;
  import exec_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  input  block_desc_t       desc,
  input  logic              desc_valid,
  output logic              desc_ready,

  input  logic [3:0]        lit_avail,
  input  logic [63:0]       lit_data,
  output logic [3:0]        lit_take,
  input  logic              lit_block_done,
  input  logic              lit_error,

  input  logic [1:0]        seq_valid,
  output logic              seq_ready,
  input  logic [1:0][16:0]  seq_ll,
  input  logic [1:0][16:0]  seq_ml,
  input  logic [1:0][16:0]  seq_of,
  input  logic              seq_block_done,
  input  logic              seq_error,

  output logic              out_valid,
  input  logic              out_ready,
  output logic [63:0]       out_data,
  output logic [3:0]        out_count,
  output logic              out_end,
  output logic [3:0]        out_status,
  output logic [31:0]       out_checksum,
  output logic              out_has_checksum,
  output logic [5:0]        out_tag,
  output logic [2:0]        out_epoch
);

  typedef struct packed {
    logic [127:0] data;
    logic [4:0]   count;
    logic         last;
    tag_t         tag;
    epoch_t       epoch;
  } entry_t;

  // byte i moves to byte i + amount, in four fixed stages
  function automatic logic [127:0] rotate(logic [127:0] data, logic [3:0] amount);
    logic [127:0] moved;
    moved = data;
    if (amount[0]) moved = {moved[119:0], moved[127:120]};
    if (amount[1]) moved = {moved[111:0], moved[127:112]};
    if (amount[2]) moved = {moved[95:0], moved[127:96]};
    if (amount[3]) moved = {moved[63:0], moved[127:64]};
    return moved;
  endfunction

  function automatic logic [4:0] smaller(logic [4:0] a, logic [4:0] b);
    return a < b ? a : b;
  endfunction

  function automatic logic [4:0] clamp16(logic [14:0] value);
    return value > 15'd16 ? 5'd16 : value[4:0];
  endfunction

  function automatic logic [7:0][9:0] read_address(logic [13:1] source);
    logic [7:0][9:0] address;
    for (int bank = 0; bank < 8; bank++) begin
      address[bank] = 3'(bank) >= source[3:1] ? source[13:4] : source[13:4] + 10'd1;
    end
    return address;
  endfunction

  // command queue
  command_t [1:0] head;
  logic [1:0]     head_valid;
  logic [1:0]     pop;
  frame_info_t    frame_info;
  logic [31:0]    frame_checksum;
  logic           frame_start_done, frame_end_done;

  exec_intake intake (
    .clk, .rst,
    .desc, .desc_valid, .desc_ready,
    .seq_valid, .seq_ready, .seq_ll, .seq_ml, .seq_of, .seq_block_done, .seq_error,
    .head, .head_valid, .pop, .frame_start_done, .frame_end_done, .frame_info, .frame_checksum
  );

  // literal block results, deep enough for every block the descriptor queues let the decoder start
  logic [15:0] done_errors;
  logic [3:0]  done_write, done_read;
  logic [4:0]  done_count;
  logic       done_take;

  always_ff @(posedge clk) begin
    if (lit_block_done) done_errors[done_write] <= lit_error;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      done_write <= '0;
      done_read  <= '0;
      done_count <= '0;
    end else begin
      if (lit_block_done) done_write <= done_write + 4'd1;
      if (done_take)      done_read  <= done_read + 4'd1;
      done_count <= done_count + {4'd0, lit_block_done} - {4'd0, done_take};
    end
  end

  // frame registers
  logic [14:0] position, block_literals;
  logic [7:0]  window_lag;
  status_t     frame_status;
  logic        parity_seen;
  tag_t        frame_tag;
  epoch_t      frame_epoch;
  logic        frame_has_checksum, frame_has_content_size;
  logic [14:0] content_size;
  logic        end_step;

  // output queue
  entry_t      out_queue [16];
  logic [3:0]  out_write, out_read;
  logic [4:0]  out_queue_count;
  entry_t      out_head, enqueue_entry;
  logic        enqueue, dequeue;

  // pipeline, plan then fetch (window read) then produce
  logic           fetch_valid;
  logic [14:0]    fetch_start;
  logic [4:0]     fetch_literals, fetch_a, fetch_b, fetch_total;
  logic [127:0]   fetch_literal_data;
  logic           fetch_a_history, fetch_b_history, fetch_b_port_a;
  logic [4:0]     fetch_a_source, fetch_b_source;
  logic [3:0]     fetch_a_rotate, fetch_b_rotate;
  logic [127:0]   produce_a_data, produce_b_data;
  logic [15:0]    produce_literal_lanes, produce_a_lanes, produce_a_used, produce_b_used;
  logic [31:0]    produce_slots;
  logic [14:4]    produce_end;
  logic [15:0]    produce_a_parity, produce_b_parity;
  logic           produce_valid;
  logic [14:0]    produce_start;
  logic [127:0]   produce_literal_data;
  logic           produce_a_history, produce_b_history, produce_b_port_a;
  logic [4:0]     produce_a_source, produce_b_source;
  logic [3:0]     produce_a_rotate, produce_b_rotate;
  logic           row_done, row_pending, row_half, row_urgent, row_write;
  logic           parity_fault;
  logic [9:0]     row_index;
  logic [14:4]    row_limit;
  logic [31:0][7:0] history;

  logic           idle;
  assign idle = !fetch_valid && !produce_valid && !row_done && !row_pending;

  // The two oldest commands sit in registers with their remaining counts, so that each cycle
  // decides from registers and small distances only. The window lag behind the plan position
  // stays below 96 (a row in fetch, one in produce, one in the history and one waiting for
  // port A), so it fits eight bits.
  /* verilator lint_off UNUSEDSIGNAL */
  command_t    current, following;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        current_valid, following_valid;
  logic [14:0] current_literals, current_match, current_distance;
  logic [4:0]  current_literals_small, current_match_small;
  logic [5:0]  current_distance_small, current_done;
  logic        current_far, current_double;
  logic [9:0]  current_ahead, following_ahead;
  logic [5:0]  following_offset_small;
  logic        following_far;
  logic [4:0]  following_match_small;
  logic        following_pairable;

  function automatic logic [5:0] saturate(logic [14:0] value);
    return value > 15'd63 ? 6'd63 : value[5:0];
  endfunction

  function automatic logic pairable(command_kind_t kind, logic [14:0] literal_length,
                                    logic [14:0] match_length);
    return kind == CMD_SEQUENCE && literal_length == 0 && match_length != 0 && match_length <= 15'd16;
  endfunction

  function automatic logic [4:0] clamp_small(logic [5:0] value);
    return value > 6'd16 ? 5'd16 : value[4:0];
  endfunction

  // Window bytes ahead of a copy source are kept per command as distance minus lag, and
  // a distance of 256 or more always finds at least 63.
  function automatic logic [5:0] window_ahead(logic [9:0] ahead, logic far);
    return far ? 6'd63 : ahead[9] ? 6'd0 : ahead > 10'd63 ? 6'd63 : ahead[5:0];
  endfunction

  function automatic logic [9:0] ahead_of(logic [7:0] distance, logic [7:0] lag);
    return {2'b00, distance} - {2'b00, lag};
  endfunction

  // plan
  logic        is_sequence, is_block_end, is_frame_start, is_frame_end;
  logic        advance, literal_cycle, match_cycle, drain;
  logic [4:0]  literal_take, match_take, pair_take, pair_total, plan_total;
  logic        history_a, window_a, a_port_b, match_finish, pair;
  logic [5:0]  window_a_small, window_b_small;
  logic [4:0]  limit_a, before_b;
  logic [6:0]  need_b;
  logic        history_b, clear_b, window_ok_b, port_free_b, claim_hint;
  logic [13:0] source_a, source_b;
  logic        block_finish, frame_end_go;
  logic        consume_current, consume_following;
  logic [5:0]  done_after;
  logic [9:0]  lag_base;

  assign is_sequence    = current_valid && current.kind == CMD_SEQUENCE;
  assign is_block_end   = current_valid && current.kind == CMD_BLOCK_END;
  assign is_frame_start = current_valid && current.kind == CMD_FRAME_START;
  assign is_frame_end   = current_valid && current.kind == CMD_FRAME_END;

  // rows still in the pipeline need their queue slots reserved
  assign advance = out_queue_count <= 5'd12;
  assign drain   = is_block_end && current.drain;

  // A cycle copies either literals or matches, never both, which keeps lit_avail off the
  // match decision.
  assign literal_cycle = advance && current_literals != 0 &&
                         (is_sequence || (is_block_end && current.status == ST_GOOD));
  assign match_cycle   = advance && is_sequence && current_literals == 0;

  always_comb begin
    literal_take = literal_cycle ? smaller(current_literals_small, {1'b0, lit_avail}) : 5'd0;

    // first match, from the history registers or through port B
    window_a_small = window_ahead(current_ahead, current_far);
    history_a      = current_distance_small != 0 && current_distance_small <= 6'd32;
    window_a       = current_distance_small > 6'd32;
    limit_a        = history_a ? clamp_small(current_distance_small) :
                     window_a  ? smaller(clamp_small(window_a_small),
                                         5'd16 - {4'd0, position[0] ^ current_distance[0]}) :
                                 5'd0;
    match_take     = match_cycle ? smaller(current_match_small, limit_a) : 5'd0;
    match_finish   = match_cycle && current_match <= 15'd16 && current_match_small <= limit_a;
    a_port_b       = current_match != 0 && !history_a;
    claim_hint     = following_valid && following.kind == CMD_SEQUENCE &&
                     following_offset_small > 6'd32 && !history_a;
  end

  always_comb begin
    // second match, short and complete, behind a first match that completes
    before_b       = current_match_small;
    window_b_small = window_ahead(following_ahead, following_far);
    need_b         = {2'b0, before_b} + {2'b0, following_match_small};
    clear_b        = {1'b0, following_offset_small} >= need_b;
    history_b      = {1'b0, following_offset_small} <= {2'b0, before_b} + 7'd32;
    window_ok_b    = {1'b0, window_b_small} >= need_b &&
                     following_match_small <= 5'd16 - {4'd0, position[0] ^ before_b[0] ^ following.offset[0]};
    port_free_b    = history_a || current_match == 0 || !row_write;
    pair = match_finish && following_pairable && need_b <= 7'd16 && clear_b &&
           (history_b || (port_free_b && window_ok_b));
    pair_take  = pair ? following_match_small : 5'd0;
    // a pair always takes the whole first match, so its total comes straight from registers
    pair_total = current_match_small + following_match_small;
    plan_total = drain ? 5'd0 : literal_cycle ? literal_take : pair ? pair_total : match_take;

    source_a = 14'(position - current_distance);
    source_b = 14'(position - following.offset + 15'(before_b));

    block_finish     = is_block_end && advance &&
                       (current.status != ST_GOOD || (current_literals == 0 && done_count != 0));
    frame_start_done = is_frame_start;
    frame_end_go     = is_frame_end && idle && out_queue_count <= 5'd14;
    frame_end_done   = frame_end_go && end_step;
    consume_current  = (match_cycle && match_finish) || (is_sequence && advance && current_literals == 0 &&
                       current_match == 0) || block_finish || frame_start_done || frame_end_done;
    consume_following = pair;

    done_after = current_done + {1'b0, match_take};
    if (done_after < current_done) done_after = 6'd63;

    // An overlapped match doubles its copy distance once enough of it exists. The test uses
    // last cycle's count to stay off the match decision.
    current_double = current_distance < 15'd16 &&
                     {current_distance_small, 1'b0} <= {1'b0, current.offset[5:0]} + {1'b0, current_done};
    // The lag moves by the planned bytes less a written row, and starts again at zero with
    // each frame. The planned bytes are added last because they arrive last.
    lag_base       = is_frame_start ? 10'd0 - {2'b00, window_lag} : row_write ? 10'd0 - 10'd16 : 10'd0;
  end

  assign lit_take  = literal_take[3:0];
  assign done_take = block_finish && current.status == ST_GOOD;

  // refill the two command registers from the queue
  logic     keep_current;
  command_t load_current, load_following;
  logic     load_current_valid, load_following_valid, load_current_from_following;

  always_comb begin
    keep_current   = current_valid && !consume_current;
    pop            = 2'b00;
    load_current_from_following = !keep_current && following_valid && !consume_following;

    load_current       = head[0];
    load_current_valid = head_valid[0];
    if (load_current_from_following) begin
      load_current       = following;
      load_current_valid = 1'b1;
    end

    if (keep_current && following_valid) begin
      load_following       = following;
      load_following_valid = 1'b1;
    end else if (keep_current || load_current_from_following) begin
      load_following       = head[0];
      load_following_valid = head_valid[0];
    end else begin
      load_following       = head[1];
      load_following_valid = head_valid[1];
    end

    if (!keep_current && !load_current_from_following) pop[0] = head_valid[0];
    if (!(keep_current && following_valid)) begin
      if (keep_current || load_current_from_following) pop[0] = head_valid[0];
      else pop[1] = head_valid[0] && head_valid[1];
    end
  end

  // block status
  status_t block_status;
  always_comb begin
    block_status = ST_GOOD;
    if (current.status != ST_GOOD) block_status = current.status;
    else if (current.format || done_errors[done_read]) block_status = ST_FORMAT;
    else if (current.over) block_status = ST_CONTENT_SIZE;
  end

  // frame end status, before the checksum test
  status_t end_status;
  always_comb begin
    end_status = frame_status;
    if (parity_seen) end_status = ST_PARITY;
    else if (frame_status != ST_GOOD) end_status = frame_status;
    else if (current.status != ST_GOOD) end_status = current.status;
    else if (frame_has_content_size && position != content_size) end_status = ST_CONTENT_SIZE;
  end

  // a block end counts only the literals that its sequences left
  logic [14:0] literals_taken, following_literals, head_literals, load_literals;
  logic [4:0]  load_literals_small;

  always_comb begin
    literals_taken      = (block_finish || is_frame_start) ? 15'd0 : block_literals;
    following_literals  = following.literal_length -
                          (following.kind == CMD_BLOCK_END ? literals_taken : 15'd0);
    head_literals       = head[0].literal_length - (head[0].kind == CMD_BLOCK_END ? literals_taken : 15'd0);
    load_literals       = load_current_from_following ? following_literals : head_literals;
    load_literals_small = load_current_from_following ? clamp16(following_literals) : clamp16(head_literals);
  end

  always_ff @(posedge clk) begin
    if (!keep_current) begin
      current                <= load_current;
      current_literals       <= load_literals;
      current_literals_small <= load_literals_small;
      current_match          <= load_current.kind == CMD_SEQUENCE ? load_current.match_length : 15'd0;
      current_distance       <= load_current.offset;
      if (load_current_from_following) begin
        current_match_small    <= following.kind == CMD_SEQUENCE ? following_match_small : 5'd0;
        current_distance_small <= following_offset_small;
        current_far            <= following_far;
      end else begin
        current_match_small    <= head[0].kind == CMD_SEQUENCE ? clamp16(head[0].match_length) : 5'd0;
        current_distance_small <= saturate(head[0].offset);
        current_far            <= head[0].offset >= 15'd256;
      end
      current_ahead          <= (load_current_from_following ? following_ahead - lag_base :
                                 ahead_of(head[0].offset[7:0], window_lag) - lag_base) - {5'd0, plan_total};
      current_done           <= '0;
    end else begin
      current_literals       <= current_literals - 15'(literal_take);
      current_literals_small <= current_literals > 15'd32 ? 5'd16 :
                                clamp_small(current_literals[5:0] - {1'b0, literal_take});
      current_match          <= current_match - 15'(match_take);
      current_match_small    <= current_match > 15'd32 ? 5'd16 :
                                clamp_small(current_match[5:0] - {1'b0, match_take});
      current_done           <= done_after;
      current_ahead          <= current_ahead - lag_base + (current_double ? {5'd0, current_distance[4:0]} : 10'd0) -
                                {5'd0, plan_total};
      if (current_double) begin
        current_distance       <= {current_distance[13:0], 1'b0};
        current_distance_small <= {current_distance_small[4:0], 1'b0};
      end
    end
    following <= load_following;
    if (keep_current && following_valid) begin
      following_ahead <= following_ahead - lag_base - {5'd0, plan_total};
    end else if (keep_current || load_current_from_following) begin
      following_offset_small <= saturate(head[0].offset);
      following_far          <= head[0].offset >= 15'd256;
      following_match_small  <= clamp16(head[0].match_length);
      following_pairable     <= head_valid[0] && pairable(head[0].kind, head[0].literal_length, head[0].match_length);
      following_ahead        <= ahead_of(head[0].offset[7:0], window_lag) - lag_base - {5'd0, plan_total};
    end else begin
      following_offset_small <= saturate(head[1].offset);
      following_far          <= head[1].offset >= 15'd256;
      following_match_small  <= clamp16(head[1].match_length);
      following_pairable     <= head_valid[1] && pairable(head[1].kind, head[1].literal_length, head[1].match_length);
      following_ahead        <= ahead_of(head[1].offset[7:0], window_lag) - lag_base - {5'd0, plan_total};
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      current_valid          <= 1'b0;
      following_valid        <= 1'b0;
      position               <= '0;
      window_lag             <= '0;
      block_literals         <= '0;
      frame_status           <= ST_GOOD;
      parity_seen            <= 1'b0;
      frame_tag              <= '0;
      frame_epoch            <= '0;
      frame_has_checksum     <= 1'b0;
      frame_has_content_size <= 1'b0;
      content_size           <= '0;
      end_step               <= 1'b0;
    end else begin
      current_valid   <= keep_current || load_current_valid;
      following_valid <= load_following_valid;
      position        <= position + 15'(plan_total);
      window_lag      <= window_lag + lag_base[7:0] + {3'd0, plan_total};
      block_literals  <= block_literals + 15'(literal_take);

      if (block_finish) begin
        block_literals <= '0;
        if (frame_status == ST_GOOD) frame_status <= block_status;
      end

      if (is_frame_start) begin
        position               <= '0;
        block_literals         <= '0;
        frame_status           <= ST_GOOD;
        parity_seen            <= 1'b0;
        frame_tag              <= frame_info.tag;
        frame_epoch            <= frame_info.epoch;
        frame_has_checksum     <= frame_info.has_checksum;
        frame_has_content_size <= frame_info.has_content_size;
        content_size           <= frame_info.content_size;
      end

      if (frame_end_go) end_step <= !end_step;

      if (produce_valid && parity_fault) parity_seen <= 1'b1;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (window_lag >= 8'd192) $error("executor: window lag %0d breaks the distance bound", window_lag);
  end
`endif

  // window, port A writes finished rows and otherwise reads for the second match
  logic [7:0][9:0] a_address, b_address;
  logic [127:0]    a_read_data, b_read_data;
  logic [15:0]     a_parity_error, b_parity_error;
  logic [127:0]    row_data;

  // a finished row waits while port A serves a second match, until the next row would overwrite it
  assign row_write = row_pending && (row_urgent || !claim_hint);
  assign row_data  = row_half ? history[31:16] : history[15:0];
  assign a_address = row_write ? {8{row_index}} : read_address(source_b[13:1]);
  assign b_address = a_port_b ? read_address(source_a[13:1]) : read_address(source_b[13:1]);

  exec_window window (
    .clk,
    .a_address, .a_write(row_write), .a_write_data(row_data), .a_read_data, .a_parity_error,
    .b_address, .b_read_data, .b_parity_error
  );

  // produce stage
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      fetch_valid   <= 1'b0;
      produce_valid <= 1'b0;
    end else begin
      fetch_valid   <= plan_total != 0;
      produce_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_start          <= position;
    fetch_literals       <= literal_take;
    fetch_a              <= match_take;
    fetch_b              <= pair_take;
    fetch_total          <= plan_total;
    fetch_literal_data   <= {64'd0, lit_data};
    fetch_a_history      <= history_a;
    fetch_a_source       <= source_a[4:0];
    fetch_a_rotate       <= current_distance[3:0];
    fetch_b_history      <= history_b;
    fetch_b_source       <= source_b[4:0];
    fetch_b_rotate       <= following.offset[3:0];
    fetch_b_port_a       <= a_port_b;

    // the window read data gets its own register ahead of the rotators
    produce_start        <= fetch_start;
    produce_literal_data <= fetch_literal_data;
    produce_a_history    <= fetch_a_history;
    produce_a_source     <= fetch_a_source;
    produce_a_rotate     <= fetch_a_rotate;
    produce_b_history    <= fetch_b_history;
    produce_b_source     <= fetch_b_source;
    produce_b_rotate     <= fetch_b_rotate;
    produce_b_port_a     <= fetch_b_port_a;
    produce_a_data       <= a_read_data;
    produce_b_data       <= b_read_data;
    produce_a_parity     <= a_parity_error;
    produce_b_parity     <= b_parity_error;
  end

  logic [127:0]    literal_lanes, a_source_lanes, b_source_lanes, a_lanes, b_lanes, b_window;
  logic [15:0][7:0] lanes;
  logic [15:0]     a_check, b_check;
  logic            row_finish;

  function automatic logic [127:0] pick_history(logic [31:0][7:0] bytes, logic [4:0] source);
    logic [127:0] picked;
    for (int lane = 0; lane < 16; lane++) begin
      picked[8*lane +: 8] = bytes[{source[4] ^ (4'(lane) < source[3:0]), 4'(lane)}];
    end
    return picked;
  endfunction

  always_comb begin
    literal_lanes  = rotate(produce_literal_data, produce_start[3:0]);
    a_source_lanes = produce_a_history ? pick_history(history, produce_a_source) : produce_b_data;
    a_lanes        = rotate(a_source_lanes, produce_a_rotate);
    b_window       = produce_b_port_a ? produce_a_data : produce_b_data;
    b_source_lanes = produce_b_history ? pick_history(history, produce_b_source) : b_window;
    b_lanes        = rotate(b_source_lanes, produce_b_rotate);

    for (int lane = 0; lane < 16; lane++) begin
      if (produce_literal_lanes[lane]) lanes[lane] = literal_lanes[8*lane +: 8];
      else if (produce_a_lanes[lane])  lanes[lane] = a_lanes[8*lane +: 8];
      else                             lanes[lane] = b_lanes[8*lane +: 8];
    end

    a_check      = produce_a_used & produce_b_parity;
    b_check      = produce_b_used & (produce_b_port_a ? produce_a_parity : produce_b_parity);
    parity_fault = |a_check || |b_check;
    row_finish   = produce_valid && produce_end != produce_start[14:4];
    row_urgent   = produce_valid && produce_end >= row_limit;
  end

  // lane and slot masks of the produce step, worked out one cycle ahead
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 16; lane++) begin
      logic [3:0] place, a_place, b_place;
      place   = 4'(lane) - fetch_start[3:0];
      a_place = 4'(lane) - fetch_a_source[3:0];
      b_place = 4'(lane) - fetch_b_source[3:0];
      produce_literal_lanes[lane] <= {1'b0, place} < fetch_literals;
      produce_a_lanes[lane]       <= {1'b0, place} < fetch_literals + fetch_a;
      produce_a_used[lane]        <= !fetch_a_history && {1'b0, a_place} < fetch_a;
      produce_b_used[lane]        <= !fetch_b_history && {1'b0, b_place} < fetch_b;
    end
    for (int slot = 0; slot < 32; slot++) begin
      produce_slots[slot] <= 5'(slot) - fetch_start[4:0] < fetch_total;
    end
    produce_end <= 11'((fetch_start + 15'(fetch_total)) >> 4);
  end

  always_ff @(posedge clk) begin
    if (produce_valid) begin
      for (int slot = 0; slot < 32; slot++) begin
        if (produce_slots[slot]) history[slot] <= lanes[slot % 16];
      end
    end
    // the waiting row must go once the produce step reaches two rows past it
    if (row_finish) begin
      row_index <= produce_start[13:4];
      row_half  <= produce_start[4];
      row_limit <= produce_start[14:4] + 11'd2;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      row_done    <= 1'b0;
      row_pending <= 1'b0;
    end else begin
      row_done    <= row_finish;
      row_pending <= row_finish || (row_pending && !row_write);
    end
  end

  // output queue, rows and frame ends in order
  always_comb begin
    enqueue       = 1'b0;
    enqueue_entry = '0;
    enqueue_entry.tag   = frame_tag;
    enqueue_entry.epoch = frame_epoch;
    if (row_done) begin
      enqueue             = 1'b1;
      enqueue_entry.data  = row_data;
      enqueue_entry.count = 5'd16;
    end else if (frame_end_go) begin
      if (!end_step) begin
        enqueue             = position[3:0] != 0;
        enqueue_entry.data  = position[4] ? history[31:16] : history[15:0];
        enqueue_entry.count = {1'b0, position[3:0]};
      end else begin
        enqueue             = 1'b1;
        enqueue_entry.last  = 1'b1;
        enqueue_entry.data  = {91'd0, frame_has_checksum, end_status, frame_checksum};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (enqueue) out_queue[out_write] <= enqueue_entry;
  end

  // a row leaves in two halves of eight bytes
  logic out_half, out_split;

  assign out_head  = out_queue[out_read];
  assign out_split = !out_head.last && !out_half && out_head.count > 5'd8;
  assign dequeue   = out_valid && out_ready && !out_split;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      out_write       <= '0;
      out_read        <= '0;
      out_queue_count <= '0;
      out_half        <= 1'b0;
    end else begin
      if (enqueue) out_write <= out_write + 4'd1;
      if (dequeue) out_read  <= out_read + 4'd1;
      if (out_valid && out_ready) out_half <= out_split;
      out_queue_count <= out_queue_count + {4'd0, enqueue} - {4'd0, dequeue};
    end
  end

  assign out_valid        = out_queue_count != 0;
  assign out_data         = out_half ? out_head.data[127:64] : out_head.data[63:0];
  assign out_count        = out_head.last ? 4'd0 : out_half ? 4'(out_head.count - 5'd8) :
                            out_split ? 4'd8 : out_head.count[3:0];
  assign out_end          = out_head.last;
  assign out_status       = out_head.last ? out_head.data[35:32] : 4'd0;
  assign out_checksum     = out_head.data[31:0];
  assign out_has_checksum = out_head.last && out_head.data[36];
  assign out_tag          = out_head.tag;
  assign out_epoch        = out_head.epoch;

endmodule
