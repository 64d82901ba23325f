module huf_decoder
  import zstd_pkg::*;
  import huf_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  input  block_desc_t      desc,
  input  logic             desc_valid,
  output logic             desc_ready,

  output logic [3:0]       fb_req,
  output fb_addr_t [3:0]   fb_addr,
  input  logic [3:0]       fb_gnt,
  input  logic [3:0]       fb_rvalid,
  input  logic [31:0]      fb_rdata,

  input  logic             huf_sym_we,
  input  logic [7:0]       huf_sym_addr,
  input  logic [7:0]       huf_sym_data,
  input  logic [3:0]       huf_max_bits,
  input  logic [10:0]      huf_start [1:MAX_CODE_BITS],
  input  logic [8:0]       huf_rank [1:MAX_CODE_BITS],
  input  logic             huf_commit,
  output logic             huf_free,

  output logic [3:0]       lit_avail,
  output logic [63:0]      lit_data,
  input  logic [3:0]       lit_take,
  output logic             lit_block_done,
  output logic             lit_error
);

  // ports stay closed until the first cycle after reset
  logic started;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) started <= 1'b0;
    else     started <= 1'b1;
  end

  // descriptor intake
  /* verilator lint_off UNUSEDSIGNAL */
  block_desc_t held;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        held_valid;
  logic        split_ready;
  logic        dispatch;
  logic        consume;
  page_t [FRAME_PAGES-1:0] pages;

  assign desc_ready = started && !held_valid;

  always_ff @(posedge clk) begin
    if (desc_valid && desc_ready) held <= desc;
    if (held_valid && held.kind == D_FRAME_START) pages <= held.pages;
  end

  // table sets
  logic       active_set;
  logic       pending;
  logic [1:0] in_use;
  logic       table_write;
  logic [8:0] table_addr;
  logic [7:0] table_data;
  logic       commit_pulse;
  logic       commit_target;

  logic [10:0] stored_start [2][1:MAX_CODE_BITS];
  logic [7:0]  stored_rank [2][1:MAX_CODE_BITS];
  logic [3:0]  stored_max_bits [2];

  assign huf_free = started && !pending && !in_use[!active_set];

  always_ff @(posedge clk) begin
    table_addr <= {!active_set, huf_sym_addr};
    table_data <= huf_sym_data;
    if (huf_commit && started) begin
      stored_start[!active_set]    <= huf_start;
      for (int index = 1; index <= MAX_CODE_BITS; index++) begin
        stored_rank[!active_set][index] <= huf_rank[index][7:0];
      end
      stored_max_bits[!active_set] <= huf_max_bits;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      active_set    <= 1'b0;
      pending       <= 1'b0;
      table_write   <= 1'b0;
      commit_pulse  <= 1'b0;
      commit_target <= 1'b0;
    end else begin
      table_write   <= huf_sym_we && started;
      commit_pulse  <= huf_commit && started;
      commit_target <= !active_set;
      if (huf_commit && started) pending <= 1'b1;
      if (consume && held.kind == D_BLOCK && held.huf_new && pending) begin
        active_set <= !active_set;
        pending    <= 1'b0;
      end
    end
  end

  // parameter loader
  logic [3:0]    load_request;
  logic [3:0]    load_set;
  logic          loader_busy;
  logic          loader_set;
  logic [3:0]    loader_targets;
  logic [3:0]    loader_length;
  logic          beat_valid;
  logic          beat_last;
  logic          beat_set;
  logic [3:0]    beat_targets;
  logic [3:0]    beat_length;
  length_param_t beat_param;

  logic [1:0]    first_requester;
  logic [3:0]    matching_requests;

  always_comb begin
    first_requester = '0;
    for (int index = 3; index >= 0; index--) begin
      if (load_request[index]) first_requester = 2'(index);
    end
    for (int index = 0; index < 4; index++) begin
      matching_requests[index] = load_request[index] && load_set[index] == load_set[first_requester];
    end
  end

  // stage one picks the weight of each length, stage two aligns it
  // The weight counts down from max_bits as the length counts up, and is out of range
  // below one.
  logic [4:0]  weight;
  logic [3:0]  loader_max;
  logic        weight_in_range;
  logic [10:0] weight_start;
  logic [7:0]  weight_rank;

  assign weight_in_range = !weight[4] && weight != 5'd0;

  always_comb begin
    weight_start = '0;
    weight_rank  = '0;
    for (int index = 1; index <= MAX_CODE_BITS; index++) begin
      if (weight == 5'(index)) begin
        weight_start = stored_start[loader_set][index];
        weight_rank  = stored_rank[loader_set][index];
      end
    end
  end

  logic        picked_valid;
  logic        picked_set;
  logic [3:0]  picked_targets;
  logic [3:0]  picked_length;
  logic [3:0]  picked_max;
  logic [3:0]  picked_weight;
  logic        picked_in_range;
  logic [10:0] picked_start;
  logic [7:0]  picked_rank;

  always_ff @(posedge clk) begin
    picked_set      <= loader_set;
    picked_targets  <= loader_targets;
    picked_length   <= loader_length;
    picked_max      <= loader_max;
    picked_weight   <= weight[3:0];
    picked_in_range <= weight_in_range;
    picked_start    <= weight_start;
    picked_rank     <= weight_rank;
  end

  // Weights above the highest one in use start at 2^max_bits, which wraps to zero at 11
  // bits. Lengths above max_bits always compare true, so the comparator outputs stay
  // monotonic.
  logic [11:0] top_limit;
  logic        weight_used;
  logic [10:0] aligned_start;
  logic [7:0]  start_in_units;

  assign top_limit      = 12'd1 << picked_max;
  assign weight_used    = {1'b0, picked_start} < top_limit && (picked_start != 0 || picked_weight == 4'd1);
  assign aligned_start  = picked_start << (4'd11 - picked_max);
  assign start_in_units = 8'(picked_start >> (picked_weight - 4'd1));

  // ranks are taken modulo 256 to match the symbol table
  always_ff @(posedge clk) begin
    beat_length       <= picked_length;
    beat_set          <= picked_set;
    beat_targets      <= picked_targets;
    beat_last         <= picked_length == 4'd11;
    beat_param.enable <= !picked_in_range || weight_used;
    beat_param.start  <= picked_in_range ? aligned_start : '0;
    beat_param.offset <= picked_rank - start_in_units;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      loader_busy    <= 1'b0;
      loader_set     <= 1'b0;
      loader_targets <= '0;
      loader_length  <= 4'd1;
      loader_max     <= '0;
      weight         <= '0;
      picked_valid   <= 1'b0;
      beat_valid     <= 1'b0;
    end else begin
      picked_valid <= loader_busy;
      beat_valid   <= picked_valid;
      if (loader_busy) begin
        loader_length <= loader_length + 4'd1;
        weight        <= weight - 5'd1;
        if (loader_length == 4'd11) loader_busy <= 1'b0;
      end else if (!picked_valid && !beat_valid && load_request != 0) begin
        loader_busy    <= 1'b1;
        loader_set     <= load_set[first_requester];
        loader_targets <= matching_requests;
        loader_length  <= 4'd1;
        loader_max     <= stored_max_bits[load_set[first_requester]];
        weight         <= {1'b0, stored_max_bits[load_set[first_requester]]};
      end
    end
  end

  // block split
  logic [3:0][14:0] counts;
  logic        split_error;
  logic [3:0]  streams_ready;
  logic [3:0]  undone;
  huf_job_t [3:0] jobs;

  // every count but the first is taken from the literal count in parallel
  logic [14:0] share, after_one, after_two, after_three;
  logic [15:0] twice, thrice;
  logic [14:0] second_count, third_count, fourth_count;

  assign share       = 15'((16'(held.lit_count) + 16'd3) >> 2);
  assign twice       = {share, 1'b0};
  assign thrice      = twice + {1'b0, share};
  assign after_one   = held.lit_count - share;
  assign after_two   = 15'({1'b0, held.lit_count} - twice);
  assign after_three = 15'({1'b0, held.lit_count} - thrice);

  always_comb begin
    second_count = after_one < share ? after_one : share;
    third_count  = {1'b0, held.lit_count} <= twice ? '0 : (after_two < share ? after_two : share);
    fourth_count = {1'b0, held.lit_count} <= thrice ? '0 : after_three;
  end

  always_ff @(posedge clk) begin
    if (held_valid && !split_ready) begin
      split_error <= thrice > {1'b0, held.lit_count};
      if (held.lit_mode inside {LIT_HUF, LIT_TREELESS} && !held.four_streams) begin
        counts <= {15'd0, 15'd0, 15'd0, held.lit_count};
      end else begin
        counts <= {fourth_count, third_count, second_count, share};
      end
    end
  end

  // word spans of the shares, one stream a cycle
  // The end byte of a share is registered before its word span is taken from it.
  logic [2:0]    build_step;
  logic          build_valid;
  logic [1:0]    build_lane;
  logic          build_raw;
  fbyte_t        cursor;
  fbyte_t        first_byte, end_byte, last_byte;
  logic          empty_share;
  logic [3:0][11:0] start_words;
  logic [3:0][12:0] word_counts;
  logic [3:0][1:0]  first_lanes, last_lanes;
  job_mode_t [3:0]  modes;
  logic          jobs_ready;

  assign build_raw  = held.lit_mode == LIT_RAW;
  assign last_byte  = end_byte - 14'd1;
  assign empty_share = end_byte <= first_byte;
  assign jobs_ready = build_step == 3'd5;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      case (held.lit_mode)
        LIT_RAW: modes[index] = JOB_RAW;
        LIT_RLE: modes[index] = JOB_FILL;
        default: modes[index] = held.four_streams || index == 0 ? JOB_HUFFMAN : JOB_FILL;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (split_ready && build_step < 3'd4) begin
      first_byte <= build_raw ? cursor : held.stream_start[build_step[1:0]];
      end_byte   <= build_raw ? cursor + counts[build_step[1:0]][13:0] : held.stream_end[build_step[1:0]];
      cursor     <= cursor + counts[build_step[1:0]][13:0];
    end
    if (!split_ready) cursor <= held.stream_start[0];
    build_lane <= build_step[1:0];

    if (build_valid) begin
      start_words[build_lane] <= build_raw ? first_byte[13:2] : last_byte[13:2];
      word_counts[build_lane] <= empty_share || modes[build_lane] == JOB_FILL ? 13'd0
                                 : 13'(last_byte[13:2] - first_byte[13:2]) + 13'd1;
      first_lanes[build_lane] <= first_byte[1:0];
      last_lanes[build_lane]  <= last_byte[1:0];
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      build_step  <= '0;
      build_valid <= 1'b0;
    end else begin
      build_valid <= split_ready && build_step < 3'd4;
      if (!split_ready)            build_step <= '0;
      else if (build_step < 3'd5)  build_step <= build_step + 3'd1;
    end
  end

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      jobs[index].mode       = modes[index];
      jobs[index].count      = counts[index];
      jobs[index].start_word = start_words[index];
      jobs[index].words      = word_counts[index];
      jobs[index].first_lane = first_lanes[index];
      jobs[index].last_lane  = last_lanes[index];
      jobs[index].pages      = pages;
      jobs[index].table_set  = held.huf_new && pending ? !active_set : active_set;
      jobs[index].fill_byte  = held.rle_byte;
      jobs[index].error      = index == 0 && modes[0] == JOB_HUFFMAN && held.four_streams && split_error;
    end
  end

  assign consume  = held_valid && (held.kind != D_BLOCK || held.error != ST_GOOD || dispatch);
  assign dispatch = held_valid && jobs_ready && held.kind == D_BLOCK && held.error == ST_GOOD &&
                    streams_ready == 4'hF && undone != 4'(BLOCKS_AHEAD);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      held_valid  <= 1'b0;
      split_ready <= 1'b0;
    end else begin
      if (desc_valid && desc_ready) held_valid <= 1'b1;
      else if (consume)             held_valid <= 1'b0;
      split_ready <= held_valid && !consume;
    end
  end

  // streams
  logic [3:0][1:0]  stream_sets;
  logic [3:0][8:0]  symbol_addr;
  logic [3:0][7:0]  symbol;
  logic [3:0]       row_write;
  huf_row_t [3:0]   row_data;
  logic [3:0]       room;
  logic [3:0]       job_done, job_error;
  logic [3:0]       fetch, fetch_ready;
  logic             fetch_cancel;
  huf_row_t [3:0]   head_row;

  always_comb begin
    in_use = '0;
    for (int index = 0; index < 4; index++) in_use |= stream_sets[index];
  end

  for (genvar index = 0; index < 4; index++) begin : lane

    huf_stream stream (
      .clk,
      .rst,
      .job            (jobs[index]),
      .job_valid      (dispatch),
      .job_ready      (streams_ready[index]),
      .sets_in_use    (stream_sets[index]),
      .load_request   (load_request[index]),
      .load_set       (load_set[index]),
      .load_select    (beat_targets[index]),
      .load_beat      (beat_valid),
      .load_last      (beat_last),
      .load_table_set (beat_set),
      .load_length    (beat_length),
      .load_param     (beat_param),
      .table_commit   (commit_pulse),
      .commit_set     (commit_target),
      .symbol_addr    (symbol_addr[index]),
      .symbol         (symbol[index]),
      .fb_req         (fb_req[index]),
      .fb_addr        (fb_addr[index]),
      .fb_gnt         (fb_gnt[index]),
      .fb_rvalid      (fb_rvalid[index]),
      .fb_rdata,
      .row_write      (row_write[index]),
      .row_data       (row_data[index]),
      .room           (room[index]),
      .job_done       (job_done[index]),
      .job_error      (job_error[index])
    );

    huf_symbol_ram symbols (
      .clk,
      .read_addr  (symbol_addr[index]),
      .read_data  (symbol[index]),
      .write      (table_write),
      .write_addr (table_addr),
      .write_data (table_data)
    );

    huf_row_fifo literals (
      .clk,
      .rst,
      .write      (row_write[index]),
      .write_row  (row_data[index]),
      .room       (room[index]),
      .fetch      (fetch[index]),
      .cancel     (fetch_cancel),
      .ready      (fetch_ready[index]),
      .head_row   (head_row[index])
    );

  end

  // block completion in order
  logic [BLOCKS_AHEAD-1:0] done_errors [4];
  logic [2:0]              done_write [4];
  logic [2:0]              done_read;
  logic [3:0]              done_pending;
  logic                    block_complete;
  logic                    block_error;

  always_comb begin
    block_complete = done_pending == 4'hF;
    block_error    = 1'b0;
    for (int index = 0; index < 4; index++) block_error |= done_errors[index][done_read];
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++) begin
      if (job_done[index]) done_errors[index][done_write[index]] <= job_error[index];
    end
  end

  logic [3:0] done_count [4];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      done_write     <= '{default: '0};
      done_count     <= '{default: '0};
      done_read      <= '0;
      undone         <= '0;
      lit_block_done <= 1'b0;
      lit_error      <= 1'b0;
    end else begin
      for (int index = 0; index < 4; index++) begin
        if (job_done[index]) done_write[index] <= done_write[index] + 1'b1;
        done_count[index] <= done_count[index] + {3'd0, job_done[index]} - {3'd0, block_complete};
      end
      if (block_complete) done_read <= done_read + 1'b1;
      undone         <= undone + {3'd0, dispatch} - {3'd0, block_complete};
      lit_block_done <= block_complete;
      lit_error      <= block_complete && block_error;
    end
  end

  always_comb begin
    for (int index = 0; index < 4; index++) done_pending[index] = done_count[index] != 0;
  end

  // literal stream out
  huf_reader reader (
    .clk,
    .rst,
    .fetch,
    .cancel (fetch_cancel),
    .ready  (fetch_ready),
    .head_row,
    .lit_avail,
    .lit_data,
    .lit_take
  );

endmodule
