module fse_decoder
  import zstd_pkg::*;
#(
  parameter int OF_REACH = 5
) (
  input  logic              clk,
  input  logic              rst,

  // the literal and frame fields of a descriptor belong to other units
  /* verilator lint_off UNUSEDSIGNAL */
  input  block_desc_t       desc,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic              desc_valid,
  output logic              desc_ready,

  output logic              fb_req,
  output fb_addr_t          fb_addr,
  input  logic              fb_gnt,
  input  logic              fb_rvalid,
  input  logic [31:0]       fb_rdata,

  input  logic [2:0]        fse_we,
  input  logic [8:0]        fse_state [3],
  input  logic [5:0]        fse_symbol [3],
  input  logic [3:0]        fse_bits [3],
  input  logic [8:0]        fse_base [3],
  input  logic [3:0]        fse_log [3],
  input  logic [2:0]        fse_commit,
  output logic [2:0]        fse_free,

  output logic [1:0]        seq_valid,
  input  logic              seq_ready,
  output logic [16:0]       seq_ll [2],
  output logic [16:0]       seq_ml [2],
  output logic [16:0]       seq_of [2],
  output logic              seq_block_done,
  output logic              seq_error
);

  localparam int CANDIDATES = 2**OF_REACH;
  localparam int OUT_DEPTH_LOG = 4;

  typedef struct packed {
    logic [4:0] code;
    logic       bad;
    logic [3:0] bits;
    logic [7:0] base;
    logic [4:0] rest;
  } of_entry_t;

  typedef enum logic [3:0] {
    S_IDLE, S_SETUP, S_EMPTY, S_WAIT, S_MARK, S_INIT, S_RUN, S_DRAIN, S_QUIET
  } phase_t;

  // code tables of RFC 8878, section 3.1.1.3.2.1
  function automatic logic [4:0] ll_extra(logic [5:0] code);
    case (code)
      6'd16, 6'd17, 6'd18, 6'd19: return 5'd1;
      6'd20, 6'd21:               return 5'd2;
      6'd22, 6'd23:               return 5'd3;
      6'd24:                      return 5'd4;
      default: return (code >= 6'd25 && code <= 6'd35) ? 5'(code - 6'd19) : 5'd0;
    endcase
  endfunction

  function automatic logic [16:0] ll_baseline(logic [5:0] code);
    case (code)
      6'd16: return 17'd16;
      6'd17: return 17'd18;
      6'd18: return 17'd20;
      6'd19: return 17'd22;
      6'd20: return 17'd24;
      6'd21: return 17'd28;
      6'd22: return 17'd32;
      6'd23: return 17'd40;
      6'd24: return 17'd48;
      default: begin
        if (code < 6'd16) return 17'(code);
        if (code <= 6'd35) return 17'd1 << (code - 6'd19);
        return 17'd0;
      end
    endcase
  endfunction

  function automatic logic [4:0] ml_extra(logic [5:0] code);
    case (code)
      6'd32, 6'd33, 6'd34, 6'd35: return 5'd1;
      6'd36, 6'd37:               return 5'd2;
      6'd38, 6'd39:               return 5'd3;
      6'd40, 6'd41:               return 5'd4;
      6'd42:                      return 5'd5;
      default: return (code >= 6'd43 && code <= 6'd52) ? 5'(code - 6'd36) : 5'd0;
    endcase
  endfunction

  function automatic logic [16:0] ml_baseline(logic [5:0] code);
    case (code)
      6'd32: return 17'd35;
      6'd33: return 17'd37;
      6'd34: return 17'd39;
      6'd35: return 17'd41;
      6'd36: return 17'd43;
      6'd37: return 17'd47;
      6'd38: return 17'd51;
      6'd39: return 17'd59;
      6'd40: return 17'd67;
      6'd41: return 17'd83;
      6'd42: return 17'd99;
      default: begin
        if (code < 6'd32) return 17'(code) + 17'd3;
        if (code <= 6'd52) return (17'd1 << (code - 6'd36)) + 17'd3;
        return 17'd0;
      end
    endcase
  endfunction

  function automatic logic [8:0] low_mask(logic [3:0] width);
    return 9'((10'd1 << width) - 10'd1);
  endfunction

  phase_t phase;

  // table sets
  logic [2:0] active_set;
  logic [2:0] pending;
  logic [3:0] log_of_set [3][2];

  assign fse_free = ~pending;

  always_ff @(posedge clk) begin
    for (int kind = 0; kind < 3; kind++)
      if (fse_commit[kind]) log_of_set[kind][!active_set[kind]] <= fse_log[kind];
  end

  // literal length and match length rows, extra-bit counts added at write time
  typedef struct packed {
    logic [5:0] code;
    logic [3:0] bits;
    logic [8:0] base;
    logic [4:0] extra;
  } row_t;

  row_t ll_rows [1024];
  row_t ml_rows [1024];
  row_t ll_row, ml_row;
  logic [8:0] ll_state, ml_state, ll_state_next, ml_state_next;

  always_ff @(posedge clk) begin
    if (fse_we[0])
      ll_rows[{!active_set[0], fse_state[0]}] <= {fse_symbol[0], fse_bits[0], fse_base[0], ll_extra(fse_symbol[0])};
    ll_row <= ll_rows[{active_set[0], ll_state_next}];
  end

  always_ff @(posedge clk) begin
    if (fse_we[1])
      ml_rows[{!active_set[1], fse_state[1]}] <= {fse_symbol[1], fse_bits[1], fse_base[1], ml_extra(fse_symbol[1])};
    ml_row <= ml_rows[{active_set[1], ml_state_next}];
  end

  // offset banks
  of_entry_t of_write;
  of_entry_t first;
  of_entry_t [CANDIDATES-1:0] candidate;
  logic [7:0] of_state, of_state_next;

  always_comb begin
    logic [3:0] width;
    width = fse_bits[2] > 4'd8 ? 4'd8 : fse_bits[2];
    of_write.bad  = fse_symbol[2] > 6'd16;
    of_write.code = of_write.bad ? 5'd16 : fse_symbol[2][4:0];
    of_write.bits = width;
    of_write.base = fse_base[2][7:0];
    of_write.rest = 5'd24 - of_write.code - 5'(width);
  end

  fse_of_table #(.REACH(OF_REACH), .WIDTH($bits(of_entry_t))) of_table (
    .clk,
    .write       (fse_we[2]),
    .write_set   (!active_set[2]),
    .write_state (fse_state[2][7:0]),
    .write_data  (of_write),
    .read_set    (active_set[2]),
    .state       (of_state),
    .group       (first.base[7:OF_REACH]),
    .entry       (first),
    .candidate   (candidate)
  );

  // block fields
  page_t [FRAME_PAGES-1:0] pages;
  logic [15:0] remaining;
  logic [1:0]  top_lane;
  logic [17:0] expected_bits;
  logic        empty_stream;
  logic        start_fetch;
  logic        stop_fetch;
  logic [11:0] desc_top_word;
  logic [12:0] desc_word_count;
  logic [1:0]  desc_low_bytes;
  fbyte_t      seq_start_held, seq_end_held;
  logic [15:0] count_held;
  logic [2:0]  new_held;

  assign desc_top_word   = 12'((seq_end_held - 14'd1) >> 2);
  assign desc_word_count = seq_end_held == seq_start_held ? 13'd0
                         : 13'(desc_top_word) - 13'(seq_start_held >> 2) + 13'd1;
  assign desc_low_bytes  = seq_start_held[1:0];

  // six-word bit buffer and the 96-bit window after its pointer
  logic [31:0] buffer [6];
  logic [2:0]  words;
  logic [4:0]  pointer;
  logic [95:0] window;
  logic [12:0] dropped;
  logic [1:0]  dropped_step;
  logic        stream_bad, zero_bits;
  logic [6:0]  advance;

  logic        fetch_valid, fetch_done, fetch_quiet;
  logic [31:0] fetch_head;
  logic        pull;

  fse_fetch fetch (
    .clk, .rst,
    .start      (start_fetch),
    .stop       (stop_fetch),
    .pages,
    .top_word   (desc_top_word),
    .word_count (desc_word_count),
    .low_bytes  (desc_low_bytes),
    .fb_req, .fb_addr, .fb_gnt, .fb_rvalid, .fb_rdata,
    .pop        (pull),
    .head_valid (fetch_valid),
    .head       (fetch_head),
    .done       (fetch_done),
    .quiet      (fetch_quiet)
  );

  assign pull = fetch_valid && words < 3'd6;

  logic bits_ready;
  assign bits_ready = words >= 3'd4 || fetch_done;

  logic [31:0]  extended [7];
  logic [223:0] extended_bits;
  logic [3:0]   filled;

  always_comb begin
    for (int slot = 0; slot < 7; slot++) begin
      if (zero_bits)                        extended[slot] = '0;
      else if (slot < 32'(words))           extended[slot] = buffer[slot < 6 ? slot : 0];
      else if (slot == 32'(words) && pull)  extended[slot] = fetch_head;
      else                                  extended[slot] = '0;
    end
    extended_bits = {extended[0], extended[1], extended[2], extended[3], extended[4],
                     extended[5], extended[6]};
    filled = 4'(words) + 4'(pull);
    filled = filled > 4'(advance[6:5]) ? filled - 4'(advance[6:5]) : 4'd0;
  end

  // shifts below keep only their top bits
  /* verilator lint_off UNUSEDSIGNAL */
  logic [223:0] advanced_bits;
  /* verilator lint_on UNUSEDSIGNAL */
  assign advanced_bits = extended_bits << advance;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 6; slot++)
      buffer[slot] <= start_fetch ? '0 : extended[slot + 32'(advance[6:5])];
    window <= start_fetch ? '0 : advanced_bits[223:128];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      words        <= '0;
      pointer      <= '0;
      dropped      <= '0;
      dropped_step <= '0;
    end else if (start_fetch) begin
      words        <= '0;
      pointer      <= '0;
      dropped      <= '0;
      dropped_step <= '0;
    end else begin
      pointer      <= advance[4:0];
      words        <= 3'(filled);
      dropped_step <= advance[6:5];
      dropped      <= dropped + 13'(dropped_step);
    end
  end

  // literal length and match length entries
  logic [5:0] ll_code, ml_code;
  logic [3:0] ll_bits, ml_bits;
  logic [8:0] ll_base, ml_base;
  logic [4:0] ll_x, ml_x;
  logic       ll_stay, ml_stay, ll_ok, ml_ok;
  logic       ll_change, ml_change;
  logic [5:0] extra_sum;
  logic [6:0] skip_to_of;
  logic [6:0] pair_lead;
  logic [6:0] pair_limit;
  logic [4:0] ll_shift, ml_shift;
  logic [6:0] to_of_top;
  logic       codes_bad;

  always_ff @(posedge clk) begin
    row_t ll_now, ml_now;
    ll_now = ll_ok ? {ll_code, ll_bits, ll_base, ll_x} : ll_row;
    ml_now = ml_ok ? {ml_code, ml_bits, ml_base, ml_x} : ml_row;
    {ll_code, ll_bits, ll_base, ll_x} <= ll_now;
    {ml_code, ml_bits, ml_base, ml_x} <= ml_now;
    if (!ll_ok) ll_stay <= ll_row.bits == 0 && ll_row.base == ll_state;
    if (!ml_ok) ml_stay <= ml_row.bits == 0 && ml_row.base == ml_state;
    extra_sum  <= 6'(ll_now.extra) + 6'(ml_now.extra);
    skip_to_of <= 7'(ll_now.extra) + 7'(ml_now.extra) + 7'(ll_now.bits) + 7'(ml_now.bits);
    pair_lead  <= 7'({ll_now.extra, 1'b0}) + 7'({ml_now.extra, 1'b0});
    pair_limit <= 7'({ll_now.extra, 1'b0}) + 7'({ml_now.extra, 1'b0}) - 7'd16;
    ll_shift   <= 5'd18 - 5'(ll_now.bits);
    ml_shift   <= 5'd18 - 5'(ll_now.bits) - 5'(ml_now.bits);
    to_of_top  <= 7'd95 - 7'(ll_now.extra) - 7'(ml_now.extra) - 7'(ll_now.bits) - 7'(ml_now.bits);
    codes_bad  <= ll_now.code > 6'd35 || ml_now.code > 6'd52;
  end

  // first sequence of the pair
  logic [23:0] first_top;
  logic [7:0]  first_field;
  logic [7:0]  single_of;
  logic [OF_REACH-1:0] pick;
  logic [4:0]  first_end;

  assign first_top   = window[to_of_top -: 24];
  assign first_field = 8'(first_top >> first.rest) & low_mask(first.bits)[7:0];
  assign single_of   = first.base | first_field;
  assign pick        = first.base[OF_REACH-1:0] | first_field[OF_REACH-1:0];
  assign first_end   = 5'd24 - first.rest;

  // second sequence, its state bits found after the candidate is chosen
  /* verilator lint_off UNUSEDSIGNAL */
  logic [95:0] window_pair;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [47:0] pair_top;
  logic [23:0] second_top;
  logic [7:0]  second_field;
  logic [7:0]  pair_of;
  of_entry_t   second;
  logic [6:0]  pair_start, pair_origin, single_origin, last_origin;

  // pointer sums, ready before the offset entry
  assign pair_origin   = 7'(pointer) + pair_lead + 7'd48;
  assign single_origin = 7'(pointer) + skip_to_of + 7'd24;
  assign last_origin   = 7'(pointer) + 7'(extra_sum);
  logic [6:0]  candidate_end [CANDIDATES];

  assign window_pair  = window << pair_lead;
  assign pair_top     = window_pair[95:48];
  assign second_top   = 24'(pair_top >> first.rest);
  assign second       = candidate[pick];
  assign second_field = 8'(second_top >> second.rest) & low_mask(second.bits)[7:0];
  assign pair_of      = second.base | second_field;
  assign pair_start   = pair_origin - 7'(first.rest);

  for (genvar index = 0; index < CANDIDATES; index++) begin : g_candidate
    assign candidate_end[index] = pair_start - 7'(candidate[index].rest);
  end

  // state bits of the single path follow the offset and length extra bits
  logic [33:0] lengths_window;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [33:0] lengths_shifted;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [17:0] lengths_top;
  logic [8:0]  ll_field, ml_field;

  assign lengths_window  = window[95 - extra_sum -: 34];
  assign lengths_shifted = lengths_window << first.code;
  assign lengths_top     = lengths_shifted[33:16];
  assign ll_field        = 9'(lengths_top >> ll_shift) & low_mask(ll_bits);
  assign ml_field        = 9'(lengths_top >> ml_shift) & low_mask(ml_bits);

  logic      last, pair, go;
  logic [6:0] single_end, last_end, first_length;
  logic [OUT_DEPTH_LOG:0] occupancy;
  logic      room;

  assign last         = remaining == 16'd1;
  assign room         = occupancy < (OUT_DEPTH_LOG+1)'(2**OUT_DEPTH_LOG);
  assign go           = phase == S_RUN && bits_ready && ll_ok && ml_ok && room && remaining != 0;
  assign pair         = ll_stay && ml_stay && first.bits <= 4'(OF_REACH)
                     && (pair_limit[6] || 7'(first.rest) >= pair_limit) && remaining > 16'd2;
  assign first_length = skip_to_of + 7'(first_end);
  assign single_end   = single_origin - 7'(first.rest);
  assign last_end     = last_origin + 7'(first.code);

  assign ll_change = go && !pair && !last && !ll_stay;
  assign ml_change = go && !pair && !last && !ml_stay;

  // initial states, read in the order literal length, offset, match length
  logic [3:0]  ll_log, ml_log, of_log;
  logic [25:0] init_top;
  logic [8:0]  init_ll, init_ml;
  logic [7:0]  init_of;
  logic [6:0]  init_end;

  assign ll_log   = log_of_set[0][active_set[0]];
  assign ml_log   = log_of_set[1][active_set[1]];
  assign of_log   = log_of_set[2][active_set[2]];
  assign init_top = window[95 -: 26];
  assign init_ll  = 9'(init_top >> (5'd26 - 5'(ll_log)));
  assign init_of  = 8'((init_top << ll_log) >> (5'd26 - 5'(of_log)));
  assign init_ml  = 9'((init_top << (5'(ll_log) + 5'(of_log))) >> (5'd26 - 5'(ml_log)));
  assign init_end = 7'(pointer) + 7'(ll_log) + 7'(of_log) + 7'(ml_log);

  // stream marker
  logic [7:0] last_byte;
  logic [3:0] marker_skip;
  logic [5:0] mark_end;

  always_comb begin
    last_byte   = buffer[0][8*top_lane +: 8];
    marker_skip = 4'd8;
    for (int bit_index = 0; bit_index < 8; bit_index++)
      if (last_byte[bit_index]) marker_skip = 4'(8 - bit_index);
    mark_end = {3'd3 - {1'b0, top_lane}, 3'd0} + 6'(marker_skip);
  end

  assign zero_bits = phase == S_MARK ? empty_stream || last_byte == 8'h00 : stream_bad;

  // next states, with the pair result muxed in last because it arrives last
  logic [7:0] of_state_other;
  logic [6:0] advance_other;
  logic       take_pair;

  assign take_pair = go && pair;

  always_comb begin
    ll_state_next  = ll_state;
    ml_state_next  = ml_state;
    of_state_other = of_state;
    advance_other  = 7'(pointer);
    if (phase == S_MARK) begin
      advance_other = 7'(pointer) + 7'(mark_end);
    end else if (phase == S_INIT && bits_ready) begin
      ll_state_next  = init_ll;
      ml_state_next  = init_ml;
      of_state_other = init_of;
      advance_other  = init_end;
    end else if (go) begin
      advance_other = last ? last_end : single_end;
      if (!last) begin
        of_state_other = single_of;
        if (!ll_stay) ll_state_next = ll_base | ll_field;
        if (!ml_stay) ml_state_next = ml_base | ml_field;
      end
    end
    of_state_next = take_pair ? pair_of : of_state_other;
    advance       = take_pair ? candidate_end[pick] : advance_other;
  end

  always_ff @(posedge clk) begin
    ll_state <= ll_state_next;
    ml_state <= ml_state_next;
    of_state <= of_state_next;
  end

  // control
  logic drain_empty;
  logic inject_empty;
  logic switch_ok;
  logic [2:0] wants_new;

  assign wants_new    = {desc.of_new, desc.ml_new, desc.ll_new};
  assign switch_ok    = (new_held & ~pending) == 3'b000;
  assign desc_ready   = phase == S_IDLE;
  assign start_fetch  = phase == S_SETUP && switch_ok && count_held != 0;
  assign stop_fetch   = phase == S_DRAIN;
  assign inject_empty = phase == S_EMPTY && room;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      phase          <= S_IDLE;
      active_set     <= '0;
      pending        <= '0;
      remaining      <= '0;
      ll_ok          <= 1'b0;
      ml_ok          <= 1'b0;
      stream_bad     <= 1'b0;
      seq_start_held <= '0;
      seq_end_held   <= '0;
      count_held     <= '0;
      new_held       <= '0;
      pages          <= '0;
      top_lane       <= '0;
      expected_bits  <= '0;
      empty_stream   <= 1'b0;
    end else begin
      pending <= pending | fse_commit;
      ll_ok   <= ll_ok ? !ll_change : 1'b1;
      ml_ok   <= ml_ok ? !ml_change : 1'b1;

      case (phase)
        S_IDLE: begin
          if (desc_valid && desc.kind == D_FRAME_START) pages <= desc.pages;
          if (desc_valid && desc.kind == D_BLOCK) begin
            if (desc.error != ST_GOOD) begin
              active_set <= active_set ^ (wants_new & pending);
              pending    <= (pending & ~wants_new) | fse_commit;
            end else begin
              phase          <= S_SETUP;
              seq_start_held <= desc.seq_start;
              seq_end_held   <= desc.seq_end;
              count_held     <= desc.seq_count;
              new_held       <= wants_new;
            end
          end
        end

        // a block waits here for the tables that it names as new
        S_SETUP: begin
          if (switch_ok) begin
            active_set    <= active_set ^ new_held;
            pending       <= (pending & ~new_held) | fse_commit;
            remaining     <= count_held;
            top_lane      <= 2'(seq_end_held - 14'd1);
            expected_bits <= {desc_word_count, 5'd0} - {13'd0, desc_low_bytes, 3'd0};
            empty_stream  <= seq_end_held == seq_start_held;
            stream_bad    <= 1'b0;
            phase         <= count_held == 0 ? S_EMPTY : S_WAIT;
          end
        end

        S_EMPTY: if (inject_empty) phase <= S_QUIET;

        S_WAIT: if (bits_ready) phase <= S_MARK;

        S_MARK: begin
          stream_bad <= zero_bits;
          phase      <= S_INIT;
        end

        S_INIT: begin
          if (bits_ready) begin
            ll_ok <= 1'b0;
            ml_ok <= 1'b0;
            phase <= S_RUN;
          end
        end

        S_RUN: begin
          if (go) begin
            remaining <= remaining - (pair ? 16'd2 : 16'd1);
            if (last) phase <= S_DRAIN;
          end
        end

        S_DRAIN: if (drain_empty) phase <= S_QUIET;

        S_QUIET: if (fetch_quiet && drain_empty) phase <= S_IDLE;

        default: phase <= S_IDLE;
      endcase
    end
  end

  // output pipeline: lane windows, raw fields, values
  typedef struct packed {
    logic        empty;
    logic        pair;
    logic        done;
    logic        bad;
    logic [4:0]  of_code_0, of_code_1;
    logic [5:0]  ll_code, ml_code;
    logic [4:0]  ll_x, ml_x;
  } lane_info_t;

  logic        valid_1, valid_2, valid_3;
  lane_info_t  info_1, info_2;
  // the extra-bit counts are spent by the last stage
  /* verilator lint_off UNUSEDSIGNAL */
  lane_info_t  info_3;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [95:0] snapshot;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [95:0] snapshot_shifted;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [6:0]  snapshot_start;
  logic [47:0] lane_window_2 [2];
  logic [15:0] of_bits_3 [2], ml_bits_3 [2], ll_bits_3 [2];
  logic [15:0] of_bits_2 [2], ml_bits_2 [2], ll_bits_2 [2];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
    end else begin
      valid_1 <= go || inject_empty;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
    end
  end

  assign snapshot_shifted = snapshot << snapshot_start;

  // each field is the top bits of its lane window, taken by a left shift
  /* verilator lint_off UNUSEDSIGNAL */
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      logic [4:0]  code;
      logic [47:0] after_of, after_ml;
      logic [31:0] of_part, ml_part, ll_part;
      code            = lane == 0 ? info_2.of_code_0 : info_2.of_code_1;
      after_of        = lane_window_2[lane] << code;
      after_ml        = after_of << info_2.ml_x;
      of_part         = {16'd0, lane_window_2[lane][47:32]} << code;
      ml_part         = {16'd0, after_of[47:32]} << info_2.ml_x;
      ll_part         = {16'd0, after_ml[47:32]} << info_2.ll_x;
      of_bits_2[lane] = of_part[31:16];
      ml_bits_2[lane] = ml_part[31:16];
      ll_bits_2[lane] = ll_part[31:16];
    end
  end
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    info_1.empty     <= inject_empty;
    info_1.pair      <= go && pair;
    info_1.done      <= inject_empty || go && last;
    info_1.bad       <= go && (first.bad || pair && second.bad || codes_bad);
    info_1.of_code_0 <= first.code;
    info_1.of_code_1 <= second.code;
    info_1.ll_code   <= ll_code;
    info_1.ml_code   <= ml_code;
    info_1.ll_x      <= ll_x;
    info_1.ml_x      <= ml_x;
    snapshot         <= window;
    snapshot_start   <= first_length;

    info_2           <= info_1;
    lane_window_2[0] <= snapshot[95 -: 48];
    lane_window_2[1] <= snapshot_shifted[95:48];

    info_3           <= info_2;
    of_bits_3        <= of_bits_2;
    ml_bits_3        <= ml_bits_2;
    ll_bits_3        <= ll_bits_2;
  end

  // block status
  logic sticky_bad;
  logic consumed_wrong;
  logic done_bad;

  assign consumed_wrong = {dropped, 5'd0} + 18'(pointer) != expected_bits;
  assign done_bad = sticky_bad || info_3.bad || stream_bad || consumed_wrong;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)                         sticky_bad <= 1'b0;
    else if (start_fetch)            sticky_bad <= 1'b0;
    else if (valid_3 && info_3.bad) sticky_bad <= 1'b1;
  end

  assign drain_empty = !valid_1 && !valid_2 && !valid_3;

  // output queue
  typedef struct packed {
    logic [1:0]  lanes;
    logic        done;
    logic        bad;
    logic [16:0] ll_0, ml_0, of_0, ll_1, ml_1, of_1;
  } out_entry_t;

  out_entry_t out_queue [2**OUT_DEPTH_LOG];
  out_entry_t pushed, head;
  logic [OUT_DEPTH_LOG-1:0] out_write, out_read;
  logic [OUT_DEPTH_LOG:0]   out_count;
  logic push, pop;

  always_comb begin
    logic [17:0] ml_sum [2];
    logic [16:0] ll_value [2], ml_value [2], of_value [2];
    for (int lane = 0; lane < 2; lane++) begin
      logic [4:0] code;
      code = lane == 0 ? info_3.of_code_0 : info_3.of_code_1;
      of_value[lane] = (17'd1 << code) | 17'(of_bits_3[lane]);
      ll_value[lane] = ll_baseline(info_3.ll_code) + 17'(ll_bits_3[lane]);
      ml_sum[lane]   = 18'(ml_baseline(info_3.ml_code)) + 18'(ml_bits_3[lane]);
      ml_value[lane] = ml_sum[lane][17] ? 17'h1FFFF : ml_sum[lane][16:0];
    end
    pushed.lanes = info_3.empty ? 2'b00 : {info_3.pair, 1'b1};
    pushed.done  = info_3.done;
    pushed.bad   = info_3.done && !info_3.empty && done_bad;
    pushed.ll_0  = ll_value[0];
    pushed.ml_0  = ml_value[0];
    pushed.of_0  = of_value[0];
    pushed.ll_1  = ll_value[1];
    pushed.ml_1  = ml_value[1];
    pushed.of_1  = of_value[1];
  end

  assign push = valid_3;
  assign pop  = out_count != 0 && seq_ready;

  always_ff @(posedge clk) begin
    if (push) out_queue[out_write] <= pushed;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      out_write <= '0;
      out_read  <= '0;
      out_count <= '0;
      occupancy <= '0;
    end else begin
      if (push) out_write <= out_write + 1'b1;
      if (pop)  out_read  <= out_read + 1'b1;
      out_count <= out_count + (OUT_DEPTH_LOG+1)'(push) - (OUT_DEPTH_LOG+1)'(pop);
      occupancy <= occupancy + (OUT_DEPTH_LOG+1)'(go || inject_empty) - (OUT_DEPTH_LOG+1)'(pop);
    end
  end

  assign head           = out_queue[out_read];
  assign seq_valid      = out_count != 0 ? head.lanes : 2'b00;
  assign seq_block_done = out_count != 0 && head.done;
  assign seq_error      = head.bad;
  assign seq_ll[0]      = head.ll_0;
  assign seq_ml[0]      = head.ml_0;
  assign seq_of[0]      = head.of_0;
  assign seq_ll[1]      = head.ll_1;
  assign seq_ml[1]      = head.ml_1;
  assign seq_of[1]      = head.of_1;

endmodule
