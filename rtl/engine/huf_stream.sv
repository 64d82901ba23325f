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

  output logic [11:0]   table_address,
  output logic [11:0]   second_address,
  output logic          table_enable,
  output logic          table_clear,
  input  logic [3:0]    table_length,
  input  logic [3:0]    table_second,
  output logic [10:0]   symbol_address,
  input  table_symbols_t [1:0][1:0] table_symbols,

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

  logic [14:0] symbols_left;
  logic        decoded_valid;
  logic        decoded_one_left, decoded_two_left;
  logic        resolved_valid, resolved_pair;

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
  // The read position is the first stream bit not yet in the look register. At 32 or more
  // it moves the second word up one cycle later, which keeps the word shift off the loop.
  logic [31:0] words [2];
  logic [1:0]  word_valid;
  logic [5:0]  position;
  logic [5:0]  position_base;
  logic [6:0]  position_sum;
  logic        move;
  logic        first_move;
  logic        load_second;
  logic [1:0]  word_valid_next;
  logic        tail_next;
  logic        drained_next;

  assign move        = word_valid[1] && (!word_valid[0] || position[5]);
  assign first_move  = move && !word_valid[0];
  assign load_second = state == RUN && prefetch_count != 0 && (!word_valid[1] || move);

  assign word_valid_next = {load_second || (word_valid[1] && !move), word_valid[0] || move};
  assign tail_next       = !take_job && word_valid_next == 2'b11 && !position_base[5];
  assign drained_next    = !take_job && exhausted;

  always_ff @(posedge clk) begin
    if (move) words[0] <= words[1];
    if (take_job)         words[1] <= '0;
    else if (load_second) words[1] <= prefetch[prefetch_read];
  end

  // index width of the job's table
  // A raw job runs as an 8-bit index, so its byte sits where an index would and every
  // step is the same fixed shift.
  logic [3:0]  queued_bits;
  logic [3:0]  index_bits;
  logic [10:4] index_mask;

  assign queued_bits = queued.mode == JOB_HUFFMAN ? queued.index_bits : 4'd8;

  always_ff @(posedge clk) begin
    if (take_job) begin
      index_bits <= queued_bits;
      index_mask <= 7'(11'h7FF >> (4'd11 - queued_bits) >> 4);
    end
  end

  // tail bits at the read position, from registers only
  logic [73:0] word_bits;
  logic [17:0] tail_bytes;
  logic [10:0] tail;

  assign word_bits = {words[0], words[1], 10'd0};

  for (genvar i = 0; i < 18; i++) begin : byte_pick
    logic [7:0] choices;

    for (genvar b = 0; b < 8; b++) begin : choice
      assign choices[b] = word_bits[56 - 8 * b + i];
    end

    huf_pick8 pick (.data(choices), .select(position[5:3]), .picked(tail_bytes[i]));
  end

  for (genvar i = 0; i < 11; i++) begin : bit_pick
    logic [7:0] choices;

    for (genvar r = 0; r < 8; r++) begin : choice
      assign choices[r] = tail_bytes[7 - r + i];
    end

    huf_pick8 pick (.data(choices), .select(position[2:0]), .picked(tail[i]));
  end

  // look register
  // The look register holds the stream from K + 10 bits above the decode position down, so
  // that the K index bits at the position end at bit 11. A decode shifts it by the entry's
  // length and takes the tail in below, so the step RAM output only drives the last
  // select, and the address is the top 11 bits of the shifted register with the bits above
  // the index cleared. A job first takes two fixed shifts, K and 11, which line the first
  // bit up at bit K + 10. A length of zero never comes from a table entry, only from the
  // cleared RAM output, so its choice carries the fixed shifts of priming and raw steps and
  // no select follows the length select.
  logic [21:0] look;
  logic [32:0] extended;
  logic [21:0] shifted [12];
  logic [21:0] index_shifted;
  logic [1:0]  primed;
  logic        priming;

  assign extended = {look, tail};

  logic [21:0] fixed_shift;

  always_comb begin
    case (index_bits)
      4'd4:    index_shifted = 22'(extended >> 7);
      4'd6:    index_shifted = 22'(extended >> 5);
      4'd8:    index_shifted = 22'(extended >> 3);
      4'd10:   index_shifted = 22'(extended >> 1);
      default: index_shifted = 22'(extended);
    endcase
    if (primed == 2'd1)                                  fixed_shift = 22'(extended);
    else if (current.mode == JOB_RAW || primed == 2'd0)  fixed_shift = index_shifted;
    else                                                 fixed_shift = look;
  end

  always_comb begin
    shifted[0] = fixed_shift;
    for (int k = 1; k < 12; k++) shifted[k] = 22'(extended >> (11 - k));
  end

  // table lookup
  // The step RAM's address register holds the index at the decode position, so the loop
  // runs from the RAM output through the length select back to the address pins. The RAM
  // read is enabled only by a decode, so a stalled stream keeps its entry. Both sets lie
  // in one RAM, the set taken from the job, so no select of sets lies in the loop. Before
  // the first decode of a job the output is held at zero, which selects the index at the
  // position. The symbols of an entry are read one cycle later with the same address.
  logic         armed;
  logic         bits_ready;
  logic         fire;
  logic         loaded;
  logic         load;
  logic         half;
  logic [3:0]   length;
  logic         two;
  table_symbols_t looked;
  logic         one_left, two_left;
  logic         go;
  logic         pair;
  logic         decoded_last;
  logic [21:0]  decoded_look;

  assign fire     = armed && bits_ready && go;
  assign priming  = state == RUN && current.mode != JOB_FILL && primed != 2'd2 && bits_ready && !take_job;

  logic [10:0][11:0] address_choices;
  logic [10:0][11:0] low_choices;
  logic [10:0]       index;

  assign length = table_length;
  assign two    = table_second != 4'd0;


  always_comb begin
    for (int j = 0; j < 11; j++) begin
      for (int k = 0; k < 12; k++) begin
        address_choices[j][k] = shifted[k][11 + j];
        low_choices[j][k]     = shifted[k][j];
      end
    end
  end

  huf_length_select length_select (
    .length       (length),
    .mask         ({index_mask, 4'hF}),
    .choices      (address_choices),
    .address      (index),
    .bits         (decoded_look[21:11])
  );

  // the low half feeds only the look register
  /* verilator lint_off PINCONNECTEMPTY */
  huf_length_select #(.MASKED(1'b0)) low_select (
    .length       (length),
    .mask         ('0),
    .choices      (low_choices),
    .address      (),
    .bits         (decoded_look[10:0])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign table_address       = {current.table_set, index};
  assign second_address      = {current.table_set, symbol_address};
  assign load          = !loaded && !take_job && primed == 2'd2 && current.mode == JOB_HUFFMAN;
  assign table_enable  = fire || !loaded;
  assign table_clear   = take_job || (!loaded && !load);

  always_ff @(posedge clk) begin
    if (fire || priming) look <= decoded_look;
  end

  always_ff @(posedge clk) begin
    if (table_enable) symbol_address <= table_address[10:0];
    half <= symbol_address[0];
  end

  assign looked = table_symbols[current.table_set][half];

  // a pair with one symbol left takes only its first code
  // The second-code length is read with the symbols, a cycle after the decode, so the pair
  // flag is known only then and reaches the count a cycle later again. A stream decodes at
  // full rate while at least three symbols are left after every decode in flight, and
  // otherwise waits until the count is exact.
  // Both flags are registered from a lower bound of the next count, which takes the decode
  // stage as two symbols.
  logic [14:0] settled;
  logic [15:0] settled_low;
  logic [2:0]  pending;
  logic        fast;

  assign pending     = {1'b0, resolved_valid && resolved_pair, resolved_valid && !resolved_pair} +
                       {1'b0, decoded_valid, 1'b0};
  assign settled     = symbols_left - (resolved_valid ? (resolved_pair ? 15'd2 : 15'd1) : 15'd0);
  assign settled_low = {1'b0, symbols_left} - 16'(pending);
  assign one_left    = !fast && settled == 15'd1;
  assign two_left    = !fast && settled == 15'd2;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      fast <= 1'b0;
      go   <= 1'b0;
    end else if (take_job) begin
      fast <= queued.count >= 15'd3;
      go   <= queued.count != 15'd0;
    end else begin
      fast <= !settled_low[15] && (fire ? settled_low[14:0] >= 15'd5 : settled_low[14:0] >= 15'd3);
      go   <= !settled_low[15] && (fire ? settled_low[14:0] >= 15'd5 : settled_low[14:0] >= 15'd3) ||
              !fire && (decoded_valid ? !settled_low[15] && settled_low[14:0] != 15'd0 : settled != 15'd0);
    end
  end

  assign pair         = !decoded_one_left && (current.mode == JOB_FILL || (current.mode == JOB_HUFFMAN && two));
  assign decoded_last = decoded_one_left || (decoded_two_left && pair);

  // advance of the read position
  // Only a table decode takes the length. Every other advance comes from registers.
  logic       take_length;
  logic [3:0] fixed_advance;

  assign take_length = fire && !priming && current.mode == JOB_HUFFMAN;

  always_comb begin
    fixed_advance = 4'd0;
    if (priming)                              fixed_advance = primed == 2'd1 ? 4'd11 : index_bits;
    else if (fire && current.mode == JOB_RAW) fixed_advance = 4'd8;
  end

  // pipeline behind the decode step
  logic        decoded_table;
  logic [7:0]  decoded_byte;
  logic [7:0]  decoded_first, decoded_second;
  logic        symbol_valid;
  logic        symbol_pair;
  logic        symbol_last;
  logic [7:0]  symbol_first, symbol_second;
  logic [2:0]  row_fill;
  logic [63:0] row;
  logic [3:0]  row_count;
  logic        row_last;
  logic        carry_valid;
  logic        carry_last;
  logic [7:0]  carry;

  // the stream is read exactly when the decode position ends on its first byte
  // The read position runs K + 11 bits ahead of the decode position once a job is primed.
  // A pair looked up with one symbol left moves the position by both codes, so the end is
  // moved by the second code's length instead, which keeps the first length off the loop.
  // The end moves a cycle after that decode, so the overrun check skips decode stage cycles.
  logic        empty_stream;
  logic        last_word;
  logic [5:0]  end_position;
  logic [3:0]  excess;
  logic [5:0]  end_moved;
  logic        overrun;
  logic        wrapped;
  logic        last_decode;

  assign last_word = exhausted && word_valid == 2'b01;
  assign end_moved = end_position + 6'(excess);

  always_ff @(posedge clk) begin
    if (take_job) end_position <= 6'd43 - {1'b0, queued.first_lane, 3'b000} + 6'(queued_bits);
    if (take_job) excess <= '0;
    else if (decoded_valid && decoded_one_left && current.mode == JOB_HUFFMAN) excess <= table_second;
  end

  // a new job and the start skip enter through the adder, so that no select follows it,
  // because neither cycle decodes
  assign position_base = take_job   ? 6'd0 :
                         first_move ? first_skip : {position[5] && !move, position[4:0]};

`ifdef SYNTHESIS
  // position adder mapped by hand
  // Each carry cell half selects its advance bit itself, with the length on D, its fastest
  // input, because the LUT mapper put two LUT levels between the step RAM output and the
  // carry chain. The generate term is the base bit, which is the carry out whenever the two
  // operand bits are equal.
  logic [7:0] adder_base, adder_take, adder_fixed, adder_length, adder_sum;
  logic [4:0] adder_carry;

  assign adder_base   = {2'b00, position_base};
  assign adder_take   = {4'h0, {4{take_length}}};
  assign adder_fixed  = {4'h0, fixed_advance};
  assign adder_length = {4'h0, length};
  assign adder_carry[0] = 1'b0;

  for (genvar c = 0; c < 4; c++) begin : adder
    (* keep *) CCU2C #(.INIT0(16'h569A), .INIT1(16'h569A), .INJECT1_0("NO"), .INJECT1_1("NO")) carry (
      .CIN (adder_carry[c]),
      .A0  (adder_base[2*c]),   .B0(adder_take[2*c]),   .C0(adder_fixed[2*c]),   .D0(adder_length[2*c]),
      .A1  (adder_base[2*c+1]), .B1(adder_take[2*c+1]), .C1(adder_fixed[2*c+1]), .D1(adder_length[2*c+1]),
      .S0  (adder_sum[2*c]),
      .S1  (adder_sum[2*c+1]),
      .COUT(adder_carry[c+1])
    );
  end

  assign position_sum = adder_sum[6:0];
`else
  assign position_sum = {1'b0, position_base} + {3'b000, take_length ? length : fixed_advance};
`endif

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
      armed          <= 1'b0;
      resolved_valid <= 1'b0;
      bits_ready     <= 1'b0;
      loaded         <= 1'b0;
      primed         <= '0;
      position       <= '0;
      symbols_left   <= '0;
      overrun        <= 1'b0;
      wrapped        <= 1'b0;
      last_decode    <= 1'b0;
      empty_stream   <= 1'b0;
      job_done       <= 1'b0;
      job_error      <= 1'b0;
    end else begin
      job_done <= 1'b0;

      case (state)
        IDLE: if (take_job) state <= RUN;

        RUN: if (settled == 0 && !decoded_valid && (current.mode != JOB_HUFFMAN ||
                                       (primed == 2'd2 && (word_valid[0] || exhausted)))) begin
          state <= FINISH;
        end

        default: if (!decoded_valid && !symbol_valid && !carry_valid && !row_write && inflight == 0) begin
          state     <= IDLE;
          job_done  <= 1'b1;
          job_error <= current.mode == JOB_HUFFMAN &&
                       (current.error || empty_stream || marker_error || overrun ||
                        !last_word || position != end_moved);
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
      word_valid <= word_valid_next;
      if (priming) primed <= primed + 2'd1;

      // The decode enable is two registers and the count, so that only the table entry is
      // decided in the cycle. The room and end-of-stream flags can lag a cycle, and the tail
      // check allows for the longest entry.
      loaded     <= !take_job && (loaded || load);
      armed      <= !take_job && state == RUN && room &&
                    (current.mode == JOB_FILL || (current.mode == JOB_RAW ? primed == 2'd2 || (priming && primed == 2'd1)
                                                                          : loaded || load));
      bits_ready <= (take_job ? queued.mode == JOB_FILL : current.mode == JOB_FILL) ||
                    (!take_job && word_valid_next[0] && (drained_next || tail_next)) ||
                    (drained_next && word_valid_next == 2'b00);

      // A sum past 63 reads beyond the last word, which is an overrun except on the decode
      // with one symbol left. Its second code moves the end as well, and with an 11-bit index
      // and a first byte in lane 0 the end can pass 63 too, so that wrap is left to the final
      // compare, which works modulo 64.
      position    <= position_sum[5:0];
      wrapped     <= position_sum[6];
      last_decode <= fire && one_left;
      if (wrapped && !last_decode) overrun <= 1'b1;

      symbols_left   <= settled;
      resolved_valid <= decoded_valid;
      resolved_pair  <= pair;

      if (last_word && position > end_moved && !decoded_valid) overrun <= 1'b1;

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
        primed         <= '0;
        word_index     <= queued.start_word;
        words_left     <= queued.words;
        empty_stream   <= queued.words == 0;
      end
    end
  end

  // symbols and rows
  logic [3:0] filled;

  assign filled         = {1'b0, row_fill} + (symbol_pair ? 4'd2 : 4'd1);
  assign decoded_first  = decoded_table ? looked.first : decoded_byte;
  assign decoded_second = decoded_table ? looked.second : decoded_byte;

  // symbol stage
  // The symbols are registered at the table RAM output before they are placed in the row.
  always_ff @(posedge clk) begin
    symbol_pair   <= pair;
    symbol_last   <= decoded_last;
    symbol_first  <= decoded_first;
    symbol_second <= decoded_second;
  end

  // the first symbol goes to the lane at row_fill and the second to the next, so a lane
  // takes the first symbol when its parity is that of row_fill
  logic [7:0] even_symbol, odd_symbol;
  logic [7:0] lane_write;

  assign even_symbol = row_fill[0] ? symbol_second : symbol_first;
  assign odd_symbol  = row_fill[0] ? symbol_first : symbol_second;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      lane_write[lane] = symbol_valid && (row_fill == 3'(lane) ||
                                          (symbol_pair && lane != 0 && row_fill == 3'(lane - 1)));
    end
  end

  // A pair that fills the last byte of a row carries its second symbol into byte 0 of the
  // next row one cycle later, after the full row has gone to the FIFO.
  always_ff @(posedge clk) begin
    if (fire) begin
      decoded_one_left <= one_left;
      decoded_two_left <= two_left;
      decoded_table <= current.mode == JOB_HUFFMAN;
      decoded_byte  <= current.mode == JOB_RAW ? look[18:11] : current.fill_byte;
    end

    if (carry_valid)       row[7:0] <= carry;
    else if (lane_write[0]) row[7:0] <= even_symbol;
    for (int lane = 1; lane < 8; lane++) begin
      if (lane_write[lane]) row[8*lane +: 8] <= lane % 2 == 1 ? odd_symbol : even_symbol;
    end
    carry      <= symbol_second;
    carry_last <= symbol_last;

    row_count <= 4'd0;
    row_last  <= 1'b1;
    if (symbol_valid) begin
      row_count <= filled[3] ? 4'd8 : filled;
      row_last  <= symbol_last && filled != 4'd9;
    end else if (carry_valid) begin
      row_count <= 4'd1;
    end
  end

  // a share of no bytes still writes an empty last row, so the reader can pass over it
  assign row_data = {row_last, row_count, row};

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      decoded_valid <= 1'b0;
      symbol_valid  <= 1'b0;
      carry_valid   <= 1'b0;
      row_fill      <= '0;
      row_write     <= 1'b0;
    end else begin
      decoded_valid <= fire;
      symbol_valid  <= decoded_valid;
      carry_valid   <= symbol_valid && filled == 4'd9;
      row_write     <= (symbol_valid && (filled[3] || symbol_last)) ||
                       (carry_valid && carry_last) ||
                       (take_job && queued.count == 0);
      if (symbol_valid) begin
        if (filled == 4'd9)                 row_fill <= 3'd1;
        else if (filled[3] || symbol_last) row_fill <= 3'd0;
        else                                row_fill <= filled[2:0];
      end else if (carry_valid && carry_last) begin
        row_fill <= 3'd0;
      end
    end
  end

endmodule

`ifdef SYNTHESIS
// Device cell for the hand-mapped position adder, replaced by the Yosys cell library like
// the cells of the length select.
(* blackbox *)
module CCU2C #(
  parameter logic [15:0] INIT0     = 16'h0000,
  parameter logic [15:0] INIT1     = 16'h0000,
  parameter string       INJECT1_0 = "YES",
  parameter string       INJECT1_1 = "YES"
) (
  input  logic CIN,
  input  logic A0, B0, C0, D0, A1, B1, C1, D1,
  output logic S0, S1, COUT
);
endmodule
`endif
