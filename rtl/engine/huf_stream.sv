module huf_stream
  import zstd_pkg::*;
  import huf_pkg::*;
#(
  parameter bit PAIRS = 1'b1
) (
  input  logic          clk,
  input  logic          rst,

  input  huf_job_t      job,
  input  logic          job_valid,
  output logic          job_ready,
  output logic [1:0]    sets_in_use,

  output logic          load_request,
  output logic          load_set,
  input  logic          load_select,
  input  logic          load_beat,
  input  logic          load_last,
  input  logic          load_table_set,
  input  logic [3:0]    load_length,
  input  length_param_t load_param,
  input  logic          table_commit,
  input  logic          commit_set,

  output logic [8:0]    symbol_addr_first,
  output logic [8:0]    symbol_addr_second,
  input  logic [7:0]    symbol_first,
  input  logic [7:0]    symbol_second,
  input  logic          second_port_busy,

  output logic          fb_req,
  output fb_addr_t      fb_addr,
  input  logic          fb_gnt,
  input  logic          fb_rvalid,
  input  logic [31:0]   fb_rdata,

  output logic          row_write,
  output logic [63:0]   row_data,
  input  logic [9:0]    rows_free,

  output logic          job_done,
  output logic          job_error
);

  typedef enum logic [1:0] {IDLE, RUN, FINISH} state_t;

  // job queue
  huf_job_t queued;
  logic     queued_valid;
  logic     take_job;
  state_t   state;
  /* verilator lint_off UNUSEDSIGNAL */
  huf_job_t current;
  /* verilator lint_on UNUSEDSIGNAL */

  assign job_ready = !queued_valid;
  assign take_job  = state == IDLE && queued_valid;

  always_ff @(posedge clk) begin
    if (job_valid && job_ready) queued <= job;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst)                         queued_valid <= 1'b0;
    else if (job_valid && job_ready) queued_valid <= 1'b1;
    else if (take_job)               queued_valid <= 1'b0;
  end

  always_comb begin
    sets_in_use = '0;
    if (state != IDLE && current.mode == JOB_HUFFMAN) sets_in_use[current.table_set] = 1'b1;
    if (queued_valid && queued.mode == JOB_HUFFMAN) sets_in_use[queued.table_set] = 1'b1;
  end

  // table parameters
  length_param_t params [1:MAX_CODE_BITS];
  logic          loaded_valid;
  logic          loaded_set;
  logic          params_ready;

  assign params_ready = current.mode != JOB_HUFFMAN || (loaded_valid && loaded_set == current.table_set);

  always_ff @(posedge clk) begin
    if (load_beat && load_select) params[load_length] <= load_param;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      loaded_valid <= 1'b0;
      loaded_set   <= 1'b0;
    end else begin
      if (load_beat && load_select && load_last) begin
        loaded_valid <= 1'b1;
        loaded_set   <= load_table_set;
      end else if (table_commit && commit_set == loaded_set) begin
        loaded_valid <= 1'b0;
      end
    end
  end

  logic [14:0] symbols_left;

  assign load_request = state == RUN && symbols_left != 0 && !params_ready;
  assign load_set     = current.table_set;

  // bit window: four words in stream order and the 22 bits at the decode position; a
  // position of 32 or more drops the first word one cycle later, off the decode loop
  logic [31:0] words [4];
  logic [2:0]  words_held;
  logic [5:0]  bit_offset;
  logic [21:0] window;
  logic        window_valid;
  logic        first_loaded;
  logic        load_word;
  logic [2:0]  words_kept;

  // fetch and prefetch
  logic [11:0] word_index;
  logic [12:0] words_left;
  logic [2:0]  inflight;
  logic [31:0] prefetch [4];
  logic [1:0]  prefetch_read, prefetch_write;
  logic [2:0]  prefetch_count;
  logic        first_word;
  logic [5:0]  first_skip;
  logic        marker_error;
  logic        exhausted;
  logic        prefetch_pop;
  logic        accept_word;

  assign exhausted   = words_left == 0 && inflight == 0 && prefetch_count == 0;
  assign fb_req      = state == RUN && words_left != 0 && (prefetch_count + inflight) < 3'd4;
  assign accept_word = fb_rvalid && state == RUN;

  always_comb begin
    case (word_index[11:9])
      3'd0: fb_addr = {current.pages[0], word_index[8:0]};
      3'd1: fb_addr = {current.pages[1], word_index[8:0]};
      3'd2: fb_addr = {current.pages[2], word_index[8:0]};
      3'd3: fb_addr = {current.pages[3], word_index[8:0]};
      3'd4: fb_addr = {current.pages[4], word_index[8:0]};
      3'd5: fb_addr = {current.pages[5], word_index[8:0]};
      default: fb_addr = {4'hF, word_index[8:0]};
    endcase
  end

  // start marker in the last byte of a backward stream
  logic [1:0] last_byte_lane;
  logic [7:0] last_byte;
  logic [3:0] marker_zeros;

  assign last_byte_lane = current.end_byte[1:0] - 2'd1;
  assign last_byte      = fb_rdata[8*last_byte_lane +: 8];

  always_comb begin
    marker_zeros = 4'd8;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (last_byte[bit_index]) marker_zeros = 4'(7 - bit_index);
    end
  end

  always_ff @(posedge clk) begin
    if (accept_word) begin
      prefetch[prefetch_write] <= current.mode == JOB_RAW ? {<<8{fb_rdata}} : fb_rdata;
    end
    if (accept_word && first_word && current.mode == JOB_HUFFMAN) begin
      first_skip <= 6'({~last_byte_lane, 3'b000}) + 6'(marker_zeros) + 6'd1;
    end
    if (load_word && words_kept == 3'd0) first_skip <= '0;
    if (take_job) first_skip <= {1'b0, queued.first_byte[1:0], 3'b000};
  end

  logic        fire;
  logic        one_left;
  logic        single;

  assign single = one_left || !PAIRS;

  // lookahead of 44 bits at the decode position, off the decode loop
  logic [127:0] word_bits;
  logic [51:0]  byte_aligned;
  logic [43:0]  lookahead;

  assign word_bits    = {words[0], words[1], words[2], words[3]};
  assign byte_aligned = 52'(word_bits >> (76 - 8 * int'(bit_offset[5:3])));
  assign lookahead    = 44'(byte_aligned >> (8 - int'(bit_offset[2:0])));

  // comparator inputs follow the job mode one cycle late
  logic [MAX_CODE_BITS:1] compare_enable;
  logic [10:0]            compare_start [1:MAX_CODE_BITS];
  logic                   zero_length;
  logic                   compare_ready;

  always_ff @(posedge clk) begin
    for (int length = 1; length <= MAX_CODE_BITS; length++) begin
      case (current.mode)
        JOB_HUFFMAN: begin
          compare_enable[length] <= params[length].enable;
          compare_start[length]  <= params[length].start;
        end
        JOB_RAW: begin
          compare_enable[length] <= length >= 8;
          compare_start[length]  <= '0;
        end
        default: begin
          compare_enable[length] <= 1'b1;
          compare_start[length]  <= '0;
        end
      endcase
    end
  end

  // two symbols from the window; at_most bit k is set when the code length is k or less
  logic [14:0]  first_at_most, second_at_most;
  logic [10:0]  value_first, value_second;
  logic [3:0]   bits_first, bits_second;
  logic [32:0]  after_first;
  logic [21:0]  window_next;
  logic [5:0]   position_first, bit_sum;

  logic [10:0]  second_choice [16];
  logic [32:0]  after_choice [16];
  logic [21:0]  window_choice [16];
  logic [5:0]   position_choice [16];
  logic [5:0]   sum_choice [16];
  logic [3:0]   length_choice [16];

  assign value_first = window[21:11];

  always_comb begin
    first_at_most[0] = zero_length;
    for (int length = 1; length <= MAX_CODE_BITS; length++) begin
      first_at_most[length] = compare_enable[length] && value_first >= compare_start[length];
    end
    first_at_most[14:12] = '1;

    for (int length = 0; length < 16; length++) begin
      second_choice[length]   = 11'(window >> (11 - (length > 11 ? 11 : length)));
      after_choice[length]    = 33'(lookahead >> (11 - (length > 11 ? 11 : length)));
      position_choice[length] = {1'b0, bit_offset[4:0]} + 6'(length > 11 ? 11 : length);
      length_choice[length]   = 4'(length > 11 ? 11 : length);
    end
  end

  huf_pick #(.WIDTH(11)) pick_second   (.at_most(first_at_most), .choice(second_choice),   .picked(value_second));
  huf_pick #(.WIDTH(33)) pick_after    (.at_most(first_at_most), .choice(after_choice),    .picked(after_first));
  huf_pick #(.WIDTH(6))  pick_position (.at_most(first_at_most), .choice(position_choice), .picked(position_first));
  huf_pick #(.WIDTH(4))  pick_first    (.at_most(first_at_most), .choice(length_choice),   .picked(bits_first));

  always_comb begin
    second_at_most[0] = zero_length || single;
    for (int length = 1; length <= MAX_CODE_BITS; length++) begin
      second_at_most[length] = single || (compare_enable[length] && value_second >= compare_start[length]);
    end
    second_at_most[14:12] = '1;

    for (int length = 0; length < 16; length++) begin
      window_choice[length] = 22'(after_first >> (11 - (length > 11 ? 11 : length)));
      sum_choice[length]    = position_first + 6'(length > 11 ? 11 : length);
    end
  end

  huf_pick #(.WIDTH(22)) pick_window (.at_most(second_at_most), .choice(window_choice), .picked(window_next));
  huf_pick #(.WIDTH(6))  pick_sum    (.at_most(second_at_most), .choice(sum_choice),    .picked(bit_sum));
  huf_pick #(.WIDTH(4))  pick_length (.at_most(second_at_most), .choice(length_choice), .picked(bits_second));


  // decoded stage
  logic [1:0]  decoded_count;
  logic [10:0] decoded_first, decoded_second;
  logic [3:0]  decoded_bits_first, decoded_bits_second;

  // rank stage
  logic [1:0]  ranked_count;
  logic [7:0]  ranked_first, ranked_second;

  // rank queue
  logic [7:0]  rank_queue [8];
  logic [2:0]  queue_read, queue_write;
  logic [3:0]  queue_count;
  logic [1:0]  queue_pop;

  // lookup stage
  logic [1:0]  lookup_count;
  logic [7:0]  lookup_first, lookup_second;

  // row assembly; a job that ends on an overflow byte writes it as a row of its own
  logic        tail_pending;
  logic [63:0] row;
  logic [2:0]  row_fill;
  logic [14:0] bytes_left;

  // the lookahead must hold 44 valid bits before a decode, unless the stream is exhausted
  logic bits_ready;

  assign bits_ready = current.mode == JOB_FILL ||
                      (window_valid && (exhausted || {words_held, 5'd0} >= {2'b00, bit_offset} + 8'd44));

  // room in the rank queue for everything in flight, decided a cycle ahead
  logic room_ok;

  assign fire = state == RUN && symbols_left != 0 && compare_ready && bits_ready && room_ok;

  // word queue
  logic        can_load;
  logic        drop_word;
  logic [31:0] head_word;
  logic [31:0] next_words [4];

  assign can_load     = state == RUN && prefetch_count != 0;
  assign head_word    = prefetch[prefetch_read];
  assign drop_word    = bit_offset[5] && words_held != 0;
  assign words_kept   = words_held - {2'b00, drop_word};
  assign load_word    = can_load && words_kept != 3'd4;
  assign prefetch_pop = load_word;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      next_words[index] = drop_word ? (index < 3 ? words[index+1] : '0) : words[index];
      if (load_word && words_kept == 3'(index)) next_words[index] = head_word;
    end
  end

  always_ff @(posedge clk) begin
    window <= fire ? window_next : lookahead[43:22];
    if (take_job) words <= '{default: '0};
    else          words <= next_words;
  end

  // bits left in the stream, checked once the last symbol is out
  logic signed [19:0] bits_left;
  logic               empty_stream;
  logic [11:0]        top_word, bottom_word;
  fbyte_t             last_byte_offset;

  assign last_byte_offset = queued.mode == JOB_RAW ? queued.first_byte + queued.count[13:0] - 14'd1
                                                      : queued.end_byte - 14'd1;
  assign top_word         = 12'(last_byte_offset >> 2);
  assign bottom_word   = queued.first_byte[13:2];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state          <= IDLE;
      current        <= '0;
      word_index     <= '0;
      words_left     <= '0;
      inflight       <= '0;
      prefetch_read  <= '0;
      prefetch_write <= '0;
      prefetch_count <= '0;
      first_word     <= 1'b0;
      marker_error   <= 1'b0;
      words_held     <= '0;
      window_valid   <= 1'b0;
      first_loaded   <= 1'b0;
      bit_offset     <= '0;
      symbols_left   <= '0;
      one_left       <= 1'b0;
      bits_left      <= '0;
      empty_stream   <= 1'b0;
      job_done       <= 1'b0;
      job_error      <= 1'b0;
      zero_length    <= 1'b0;
      compare_ready  <= 1'b0;
    end else begin
      job_done      <= 1'b0;
      zero_length   <= current.mode == JOB_FILL;
      compare_ready <= params_ready && !take_job;

      case (state)
        IDLE: if (take_job) state <= RUN;

        RUN: if (symbols_left == 0 && (current.mode != JOB_HUFFMAN || first_loaded || exhausted)) begin
          state <= FINISH;
        end

        default: if (decoded_count == 0 && ranked_count == 0 && queue_count == 0 &&
                     lookup_count == 0 && bytes_left == 0 && !tail_pending && inflight == 0) begin
          state     <= IDLE;
          job_done  <= 1'b1;
          job_error <= current.mode == JOB_HUFFMAN &&
                       (current.error || empty_stream || marker_error || bits_left != 0);
          words_left <= '0;
        end
      endcase

      // fetch
      if (fb_req && fb_gnt) begin
        word_index <= current.mode == JOB_RAW ? word_index + 1'b1 : word_index - 1'b1;
        words_left <= words_left - 1'b1;
      end
      inflight <= inflight + {2'b00, fb_req && fb_gnt} - {2'b00, fb_rvalid && inflight != 0};

      if (accept_word) begin
        prefetch_write <= prefetch_write + 1'b1;
        first_word     <= 1'b0;
        if (first_word && current.mode == JOB_HUFFMAN && marker_zeros == 4'd8) marker_error <= 1'b1;
      end
      if (prefetch_pop) prefetch_read <= prefetch_read + 1'b1;
      prefetch_count <= prefetch_count + {2'b00, accept_word} - {2'b00, prefetch_pop};

      // window
      words_held   <= words_kept + {2'b00, load_word};
      window_valid <= fire || exhausted || {words_held, 5'd0} >= {2'b00, bit_offset} + 8'd22;
      if (load_word) first_loaded <= 1'b1;

      if (fire) begin
        symbols_left <= symbols_left - (single ? 15'd1 : 15'd2);
        one_left     <= !one_left && symbols_left == 15'd3;
      end
      if (load_word && words_kept == 3'd0) bit_offset <= first_skip;
      else if (fire)                       bit_offset <= bit_sum;
      else if (drop_word)                  bit_offset <= {1'b0, bit_offset[4:0]};

      if (current.mode == JOB_HUFFMAN) begin
        bits_left <= bits_left
                     - 20'(decoded_count != 0 ? decoded_bits_first : 4'd0)
                     - 20'(decoded_count == 2 ? decoded_bits_second : 4'd0)
                     - 20'(load_word && words_kept == 3'd0 ? first_skip : 6'd0);
      end

      // a new job overrides the updates above
      if (take_job) begin
        current        <= queued;
        symbols_left   <= queued.count;
        one_left       <= queued.count == 15'd1;
        first_word     <= 1'b1;
        marker_error   <= 1'b0;
        words_held     <= '0;
        window_valid   <= 1'b0;
        first_loaded   <= 1'b0;
        bit_offset     <= '0;
        prefetch_read  <= '0;
        prefetch_write <= '0;
        prefetch_count <= '0;
        empty_stream   <= 1'b0;
        bits_left      <= '0;
        words_left     <= '0;
        case (queued.mode)
          JOB_HUFFMAN: begin
            word_index <= top_word;
            if (queued.end_byte > queued.first_byte) begin
              words_left <= 13'(top_word - bottom_word) + 13'd1;
              bits_left  <= 20'(({8'd0, top_word - bottom_word} + 20'd1) << 5) -
                            20'({queued.first_byte[1:0], 3'b000});
            end else begin
              empty_stream <= 1'b1;
            end
          end
          JOB_RAW: begin
            word_index <= bottom_word;
            if (queued.count != 0) words_left <= 13'(top_word - bottom_word) + 13'd1;
          end
          default: word_index <= '0;
        endcase
      end
    end
  end

  // decoded and ranked stages
  logic [1:0] decoded_next;
  logic [3:0] queue_next;

  assign decoded_next = fire ? (single ? 2'd1 : 2'd2) : 2'd0;
  assign queue_next   = queue_count + 4'(ranked_count) - 4'(queue_pop);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      decoded_count <= '0;
      ranked_count  <= '0;
      room_ok       <= 1'b1;
    end else begin
      decoded_count <= decoded_next;
      ranked_count  <= decoded_count;
      room_ok       <= {1'b0, queue_next} + {3'd0, decoded_next} + {3'd0, decoded_count} <= 5'd6;
    end
  end

  logic [7:0]  offset_first, offset_second;
  logic [7:0]  code_first, code_second;

  always_comb begin
    offset_first  = '0;
    offset_second = '0;
    for (int length = 1; length <= MAX_CODE_BITS; length++) begin
      if (decoded_bits_first == 4'(length))  offset_first  = params[length].offset;
      if (decoded_bits_second == 4'(length)) offset_second = params[length].offset;
    end
    code_first  = 8'(decoded_first >> (4'd11 - decoded_bits_first));
    code_second = 8'(decoded_second >> (4'd11 - decoded_bits_second));
  end

  always_ff @(posedge clk) begin
    decoded_first       <= value_first;
    decoded_second      <= value_second;
    decoded_bits_first  <= bits_first;
    decoded_bits_second <= bits_second;

    case (current.mode)
      JOB_HUFFMAN: begin
        ranked_first  <= offset_first + code_first;
        ranked_second <= offset_second + code_second;
      end
      JOB_RAW: begin
        ranked_first  <= decoded_first[10:3];
        ranked_second <= decoded_second[10:3];
      end
      default: begin
        ranked_first  <= current.fill_byte;
        ranked_second <= current.fill_byte;
      end
    endcase
  end

  // rank queue and symbol lookup
  logic [7:0] queue_head_first, queue_head_second;

  assign queue_head_first  = rank_queue[queue_read];
  assign queue_head_second = rank_queue[queue_read + 3'd1];

  always_comb begin
    queue_pop = '0;
    if (rows_free >= 10'd4 && queue_count != 0) begin
      if (queue_count == 1 || (second_port_busy && current.mode == JOB_HUFFMAN)) queue_pop = 2'd1;
      else                                                                       queue_pop = 2'd2;
    end
  end

  assign symbol_addr_first  = {current.table_set, queue_head_first};
  assign symbol_addr_second = {current.table_set, queue_head_second};

  always_ff @(posedge clk) begin
    if (ranked_count != 0) rank_queue[queue_write] <= ranked_first;
    if (ranked_count == 2) rank_queue[queue_write + 3'd1] <= ranked_second;
    lookup_first  <= queue_head_first;
    lookup_second <= queue_head_second;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      queue_read   <= '0;
      queue_write  <= '0;
      queue_count  <= '0;
      lookup_count <= '0;
    end else begin
      queue_write  <= queue_write + 3'(ranked_count);
      queue_read   <= queue_read + 3'(queue_pop);
      queue_count  <= queue_next;
      lookup_count <= queue_pop;
    end
  end

  // row assembly
  logic [7:0]  byte_first, byte_second;
  logic [71:0] row_next;
  logic [3:0]  fill_next;
  logic        row_complete;

  assign byte_first  = current.mode == JOB_HUFFMAN ? symbol_first  : lookup_first;
  assign byte_second = current.mode == JOB_HUFFMAN ? symbol_second : lookup_second;

  always_comb begin
    row_next = {8'd0, row};
    if (lookup_count != 0) row_next[8*row_fill +: 8] = byte_first;
    if (lookup_count == 2) row_next[8*row_fill + 8 +: 8] = byte_second;
    fill_next    = {1'b0, row_fill} + {2'b00, lookup_count};
    row_complete = lookup_count != 0 && (fill_next[3] || bytes_left == 15'(lookup_count));
  end

  always_ff @(posedge clk) begin
    if (lookup_count != 0) row <= row_complete ? {56'd0, row_next[71:64]} : row_next[63:0];
    row_data <= row_next[63:0];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      row_fill     <= '0;
      bytes_left   <= '0;
      row_write    <= 1'b0;
      tail_pending <= 1'b0;
    end else begin
      row_write    <= row_complete || tail_pending;
      tail_pending <= lookup_count != 0 && fill_next > 4'd8 && bytes_left == 15'(lookup_count);
      if (take_job) begin
        bytes_left <= queued.count;
        row_fill   <= '0;
      end else if (lookup_count != 0) begin
        bytes_left <= bytes_left - 15'(lookup_count);
        row_fill   <= bytes_left == 15'(lookup_count) ? 3'd0 : fill_next[2:0];
      end
    end
  end

endmodule
