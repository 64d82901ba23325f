module huf_stream
  import zstd_pkg::*;
  import huf_pkg::*;
(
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

  output logic [8:0]    symbol_addr,
  input  logic [7:0]    symbol,

  output logic          fb_req,
  output fb_addr_t      fb_addr,
  input  logic          fb_gnt,
  input  logic          fb_rvalid,
  input  logic [31:0]   fb_rdata,

  output logic          row_write,
  output huf_row_t      row_data,
  input  logic          room,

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
  assign take_job  = state == IDLE && queued_valid && room;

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
  logic [MAX_CODE_BITS:1] enable;
  logic [10:0]            start [1:MAX_CODE_BITS];
  logic [7:0]             offsets [16];
  logic                   loaded_valid;
  logic                   loaded_set;
  logic                   params_ready;
  logic                   raw_preset;

  assign params_ready = current.mode != JOB_HUFFMAN || (loaded_valid && loaded_set == current.table_set);
  assign raw_preset   = take_job && queued.mode == JOB_RAW;

  // a raw job decodes every symbol as 8 bits, so it overwrites the comparators with that
  // code and the next Huffman job loads its table again
  always_ff @(posedge clk) begin
    for (int length = 1; length <= MAX_CODE_BITS; length++) begin
      if (raw_preset) begin
        enable[length] <= length >= 8;
        start[length]  <= '0;
      end else if (load_beat && load_select && load_length == 4'(length)) begin
        enable[length] <= load_param.enable;
        start[length]  <= load_param.start;
      end
    end
    if (load_beat && load_select) offsets[load_length] <= load_param.offset;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      loaded_valid <= 1'b0;
      loaded_set   <= 1'b0;
    end else begin
      if (raw_preset) begin
        loaded_valid <= 1'b0;
      end else if (load_beat && load_select && load_last) begin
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

  // fetch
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
  logic        accept_word;

  assign exhausted   = words_left == 0 && inflight == 0 && prefetch_count == 0;
  assign fb_req      = state == RUN && words_left != 0 && (prefetch_count + inflight) < 3'd4;
  assign accept_word = fb_rvalid && state != IDLE;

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

  assign last_byte_lane = current.last_lane;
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
    if (take_job) first_skip <= {1'b0, queued.first_lane, 3'b000};
  end

  // two words in stream order
  // A position of 32 or more moves the second word up one cycle later, which keeps the
  // word shift off the decode loop.
  logic [31:0] words [2];
  logic [1:0]  word_valid;
  logic [5:0]  position;
  logic [5:0]  position_base;
  logic [6:0]  position_sum;
  logic        move;
  logic        first_move;
  logic        load_second;
  logic [1:0]  word_valid_next;
  logic        lookahead_next;
  logic        drained_next;
  logic        window_valid_next;
  logic        window_held;

  assign move        = word_valid[1] && (!word_valid[0] || position[5]);
  assign first_move  = move && !word_valid[0];
  assign load_second = state == RUN && prefetch_count != 0 && (!word_valid[1] || move);

  assign word_valid_next = {load_second || (word_valid[1] && !move), word_valid[0] || move};
  assign lookahead_next  = !take_job && word_valid_next == 2'b11 && !position_base[5];
  assign drained_next    = !take_job && exhausted;

  // the 11 window bits lie in the words held
  assign window_held = word_valid[0] && (word_valid[1] ? position <= 6'd53 : position <= 6'd21);

  always_ff @(posedge clk) begin
    if (take_job)         words[1] <= '0;
    else if (load_second) words[1] <= prefetch[prefetch_read];
    if (move) words[0] <= words[1];
  end

  // 22 bits at the position, picked from registers off the decode loop
  logic [71:0] word_bits;
  logic [28:0] byte_aligned;
  logic [21:0] lookahead;

  assign word_bits    = {words[0], words[1], 8'd0};
  assign byte_aligned = 29'(word_bits >> (43 - 8 * int'(position[5:3])));
  assign lookahead    = 22'(byte_aligned >> (7 - int'(position[2:0])));

  // code length from the window
  // Bit k of at_most is set when the length is k or less. A cycle without a decode sets
  // every bit, so the window and position stay put.
  logic [10:0] window;
  logic        zero_length;
  logic        armed;
  logic        bits_ready;
  logic        fire;
  logic        symbols_pending;
  logic [14:0] at_most;
  logic [3:0]  length;
  logic [10:0] window_choice [16];
  logic [10:0] window_next;

  assign fire              = armed && bits_ready;
  assign window_valid_next = !take_job && word_valid[0] && (fire || exhausted || window_held);

  // lengths above max_bits start at zero and codes of length k start at a multiple of
  // 2^(11-k), so each comparator looks at the top k bits only
  always_comb begin
    at_most[0] = !fire || zero_length;
    for (int k = 1; k <= MAX_CODE_BITS; k++) begin
      at_most[k] = !fire || (enable[k] && (window >> (11 - k)) >= (start[k] >> (11 - k)));
    end
    at_most[14:12] = '1;

    for (int k = 0; k < 16; k++) begin
      window_choice[k] = 11'(lookahead >> (11 - (k > 11 ? 11 : k)));
    end
  end

  huf_pick #(.WIDTH(11)) pick_window (.at_most, .choice(window_choice), .picked(window_next));

  // at_most is a thermometer code, so each length bit is a few of its edges
  assign length[3] = !at_most[7];
  assign length[2] = at_most[7] && !at_most[3];
  assign length[1] = (at_most[3] && !at_most[1]) || (at_most[7] && !at_most[5]) || (at_most[11] && !at_most[9]);
  assign length[0] = (at_most[1] && !at_most[0]) || (at_most[3] && !at_most[2]) || (at_most[5] && !at_most[4]) ||
                     (at_most[7] && !at_most[6]) || (at_most[9] && !at_most[8]) || (at_most[11] && !at_most[10]);

  always_ff @(posedge clk) begin
    window <= window_next;
  end

  // pipeline behind the decode step
  logic        decoded_valid, ranked_valid, looked_valid;
  logic        decoded_last, ranked_last, looked_last;
  logic [10:0] decoded_value;
  logic [3:0]  decoded_length;
  logic [7:0]  ranked_byte, looked_byte;
  logic [2:0]  row_fill;
  logic [63:0] row;
  logic [3:0]  row_count;
  logic        row_last;

  // the stream is read exactly when the read position ends on its first byte
  logic        empty_stream;
  logic        last_word;
  logic [5:0]  end_position;
  logic        overrun;
  logic        wrapped;

  assign last_word    = exhausted && word_valid == 2'b01;
  assign end_position = 6'd32 - {1'b0, current.first_lane, 3'b000};

  // a new job and the start skip enter through the adder, so that no select follows it,
  // because neither cycle decodes. A sum past 63 reads beyond the last word, which only an
  // overrun can do.
  assign position_base = take_job   ? 6'd0 :
                         first_move ? first_skip : {position[5] && !move, position[4:0]};
  assign position_sum  = {1'b0, position_base} + {3'b000, length};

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
      word_valid     <= '0;
      symbols_pending <= 1'b0;
      armed          <= 1'b0;
      bits_ready     <= 1'b0;
      position       <= '0;
      symbols_left   <= '0;
      overrun        <= 1'b0;
      wrapped        <= 1'b0;
      empty_stream   <= 1'b0;
      job_done       <= 1'b0;
      job_error      <= 1'b0;
      zero_length    <= 1'b0;
    end else begin
      job_done    <= 1'b0;
      zero_length <= current.mode == JOB_FILL;

      case (state)
        IDLE: if (take_job) state <= RUN;

        RUN: if (symbols_left == 0 && (current.mode != JOB_HUFFMAN || word_valid[0] || exhausted)) begin
          state <= FINISH;
        end

        default: if (!decoded_valid && !ranked_valid && !looked_valid && !row_write && inflight == 0) begin
          state     <= IDLE;
          job_done  <= 1'b1;
          job_error <= current.mode == JOB_HUFFMAN &&
                       (current.error || empty_stream || marker_error || overrun ||
                        !last_word || position != end_position);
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
      if (load_second) prefetch_read <= prefetch_read + 1'b1;
      prefetch_count <= prefetch_count + {2'b00, accept_word} - {2'b00, load_second};

      // window
      word_valid   <= word_valid_next;

      // the decode enable is two registers, so that only the code length is decided in the
      // cycle. The table, room and end-of-stream flags can lag a cycle, the symbol count is
      // exact, and the lookahead check allows for the longest code.
      if (take_job)  symbols_pending <= queued.count != 0;
      else if (fire) symbols_pending <= symbols_left != 15'd1;
      armed      <= !take_job && state == RUN && params_ready && room &&
                    (fire ? symbols_left != 15'd1 : symbols_pending);
      bits_ready <= (take_job ? queued.mode == JOB_FILL : current.mode == JOB_FILL) ||
                    (window_valid_next && (drained_next || lookahead_next)) ||
                    (drained_next && !take_job && word_valid_next == 2'b00);

      position <= position_sum[5:0];
      wrapped  <= position_sum[6];
      if (wrapped) overrun <= 1'b1;

      if (fire) symbols_left <= symbols_left - 15'd1;

      if (last_word && position > end_position) overrun <= 1'b1;

      // a new job overrides the updates above
      if (take_job) begin
        current        <= queued;
        symbols_left   <= queued.count;
        first_word     <= 1'b1;
        marker_error   <= 1'b0;
        word_valid     <= '0;
        prefetch_read  <= '0;
        prefetch_write <= '0;
        prefetch_count <= '0;
        overrun        <= 1'b0;
        word_index     <= queued.start_word;
        words_left     <= queued.words;
        empty_stream   <= queued.words == 0;
      end
    end
  end

  // rank, symbol and row
  logic [7:0] code;

  assign code        = 8'(decoded_value >> (4'd11 - decoded_length));
  assign symbol_addr = {current.table_set, ranked_byte};

  always_ff @(posedge clk) begin
    if (fire) begin
      decoded_value  <= window;
      decoded_length <= length;
    end
    case (current.mode)
      JOB_HUFFMAN: ranked_byte <= offsets[decoded_length] + code;
      JOB_RAW:     ranked_byte <= decoded_value[10:3];
      default:     ranked_byte <= current.fill_byte;
    endcase
    looked_byte <= ranked_byte;
    for (int lane = 0; lane < 8; lane++) begin
      if (looked_valid && row_fill == 3'(lane)) row[8*lane +: 8] <= current.mode == JOB_HUFFMAN ? symbol : looked_byte;
    end
    row_count <= looked_valid ? {1'b0, row_fill} + 4'd1 : 4'd0;
    row_last  <= !looked_valid || looked_last;
  end

  // a share of no bytes still writes an empty last row, so the reader can pass over it
  assign row_data = {row_last, row_count, row};

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      decoded_valid <= 1'b0;
      ranked_valid  <= 1'b0;
      looked_valid  <= 1'b0;
      decoded_last  <= 1'b0;
      ranked_last   <= 1'b0;
      looked_last   <= 1'b0;
      row_fill      <= '0;
      row_write     <= 1'b0;
    end else begin
      decoded_valid <= fire;
      ranked_valid  <= decoded_valid;
      looked_valid  <= ranked_valid;
      decoded_last  <= fire && symbols_left == 15'd1;
      ranked_last   <= decoded_last;
      looked_last   <= ranked_last;
      row_write     <= (looked_valid && (row_fill == 3'd7 || looked_last)) ||
                       (take_job && queued.count == 0);
      if (looked_valid) row_fill <= looked_last ? 3'd0 : row_fill + 3'd1;
    end
  end

endmodule
