module hdr_stage
  import zstd_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  frame_desc_t job,
  input  logic        job_valid,
  output logic        job_ready,

  output logic        fb_req,
  output fb_addr_t    fb_addr,
  input  logic        fb_gnt,
  input  logic        fb_rvalid,
  input  logic [31:0] fb_rdata,

  output block_desc_t desc,
  output logic        desc_valid,
  input  logic        desc_ready,

  output logic        huf_sym_we,
  output logic [7:0]  huf_sym_addr,
  output logic [7:0]  huf_sym_data,
  output logic [3:0]  huf_max_bits,
  output logic [10:0] huf_start [1:11],
  output logic [8:0]  huf_rank [1:11],
  output logic        huf_commit,
  input  logic        huf_free,

  output logic [2:0]  fse_we,
  output logic [8:0]  fse_state [3],
  output logic [5:0]  fse_symbol [3],
  output logic [3:0]  fse_bits [3],
  output logic [8:0]  fse_base [3],
  output logic [3:0]  fse_log [3],
  output logic [2:0]  fse_commit,
  input  logic [2:0]  fse_free
);

  localparam int LL = 0;
  localparam int ML = 1;
  localparam int OF = 2;

  localparam logic [1:0] MODE_PREDEFINED = 2'd0;
  localparam logic [1:0] MODE_RLE        = 2'd1;
  localparam logic [1:0] MODE_FSE        = 2'd2;

  typedef enum logic [5:0] {
    S_IDLE, S_LINK_ERROR, S_MAGIC, S_FRAME_DESCRIPTOR, S_WINDOW, S_DICTIONARY, S_SIZE_LOW,
    S_SIZE_HIGH, S_HEADER_END, S_HEADER_FAIL, S_BLOCK, S_BLOCK_TYPE, S_RLE_BLOCK, S_LITERALS,
    S_LITERALS_REST, S_LITERALS_SIZE, S_LITERALS_CHECK, S_LITERALS_RLE, S_TREE, S_TREE_SIZE, S_CAPTURE, S_JUMP_LOW,
    S_JUMP_HIGH, S_JUMP_CHECK, S_SEQUENCES, S_SEQUENCES_REST,
    S_TABLE, S_TABLE_RLE, S_TABLE_LOG, S_TABLE_COUNT, S_TABLE_ALIGN, S_SEQUENCES_END,
    S_BLOCK_CHECK, S_BLOCK_FAIL, S_BLOCK_BUILD, S_COMMIT, S_ANNOUNCE, S_NEXT_BLOCK, S_CHECKSUM,
    S_FRAME_TAIL,
    S_FRAME_END, S_PUSH
  } state_t;

  state_t state, after_push;

  // frame job
  tag_t                    job_tag;
  epoch_t                  job_epoch;
  page_t [FRAME_PAGES-1:0] job_pages;
  logic [13:0]             job_length;
  status_t                 fail;

  assign job_ready = state == S_IDLE;

  // reader, whose step and wait are registered on entry to each state
  typedef struct packed {
    logic bytes;
    logic table_log;
    logic header;
    logic word;
    logic jump;
    logic count;
  } gate_t;

  typedef struct packed {
    gate_t      gate;
    logic [5:0] step;
  } consume_t;

  consume_t    consume_plan;
  logic [5:0]  consume_step;
  logic        consume_go;
  logic        seek;
  fbyte_t      seek_byte;
  logic [31:0] window;
  logic [10:0] window_bits, window_bits_q;
  logic        consume_extra, window_extra;
  logic        have_16_q;
  logic        count_phase;
  logic [6:3]  have;
  logic [16:0] position;
  logic [13:0] next_here;
  logic [13:0] here;

  hdr_reader reader (
    .clk       (clk),
    .rst       (rst),
    .pages     (job_pages),
    .length    (job_length),
    .seek      (seek),
    .seek_byte (seek_byte),
    .step      (consume_step),
    .go        (consume_go),
    .extra     (window_extra && consume_plan.gate.count),
    .window      (window),
    .window_bits (window_bits),
    .count     (have),
    .position  (position),
    .next_byte (next_here),
    .fb_req    (fb_req),
    .fb_addr   (fb_addr),
    .fb_gnt    (fb_gnt),
    .fb_rvalid (fb_rvalid),
    .fb_rdata  (fb_rdata)
  );

  assign here = position[16:3];

  // bits ahead of the reader, as bit tests rather than comparators
  logic have_8, have_16, have_24, have_32;

  assign have_8   = have[6:3] != '0;
  assign have_16  = have[6:4] != '0;
  assign have_24  = have[6:5] != '0 || have[4:3] == 2'b11;
  assign have_32  = have[6:5] != '0;

  // frame header fields
  logic        single_segment, has_checksum;
  logic [1:0]  dictionary_flag, size_flag;
  logic [2:0]  dictionary_bytes, size_bytes;

  always_comb begin
    case (dictionary_flag)
      2'd0:    dictionary_bytes = 3'd0;
      2'd1:    dictionary_bytes = 3'd1;
      2'd2:    dictionary_bytes = 3'd2;
      default: dictionary_bytes = 3'd4;
    endcase
    case (size_flag)
      2'd0:    size_bytes = single_segment ? 3'd1 : 3'd0;
      2'd1:    size_bytes = 3'd2;
      2'd2:    size_bytes = 3'd4;
      default: size_bytes = 3'd4;
    endcase
  end

  // block and section fields
  logic        block_last;
  logic [23:1] block_header;
  logic [31:0] literals_rest;
  logic [15:0] jump_third;
  logic [14:0] block_end;
  logic [7:3]  literals_first;
  lit_mode_t   literals_mode;
  logic [1:0]  literals_format;
  logic [2:0]  literals_header_bytes;
  logic [14:0] section_end;
  logic [13:0] tree_end;
  logic [4:0]  capture_word, capture_last;
  logic [7:0]  tree_header;
  logic        tree_started;
  logic [15:0] jump_first, jump_second;
  logic [1:0]  sequences_header_bytes;
  logic [7:2]  modes;
  logic [1:0]  table_step;
  logic [1:0]  kind;
  logic        no_table, too_large;
  logic        have_huffman;
  logic [2:0]  have_table, new_table, started;
  logic        has_content_size;
  logic [14:0] content_size;

  // block size limit, the smaller of the window and 128 KB, RFC 8878 section 3.1.1.2.4
  logic [7:0]  window_byte;
  logic [17:0] block_limit, window_limit;
  logic        block_over, literals_over;

  assign window_limit = (window_byte[7:3] >= 5'd7) ? 18'h20000
                      : {14'd0, 1'b1, window_byte[2:0]} << (window_byte[7:3] + 5'd7);

  assign kind = (table_step == 2'd0) ? 2'(LL) : (table_step == 2'd1) ? 2'(OF) : 2'(ML);

  logic [1:0] kind_mode;
  logic [5:0] kind_max_symbol;
  logic [3:0] kind_log_field;

  always_comb begin
    case (kind)
      2'(LL):  begin kind_mode = modes[7:6]; kind_max_symbol = 6'd35; kind_log_field = 4'd4; end
      2'(OF):  begin kind_mode = modes[5:4]; kind_max_symbol = 6'd31; kind_log_field = 4'd3; end
      default: begin kind_mode = modes[3:2]; kind_max_symbol = 6'd52; kind_log_field = 4'd4; end
    endcase
  end

  // block data end for raw and compressed blocks, sizes of 16 KB or more are past every frame
  logic [14:0] block_data_end;
  logic        block_past;

  // literals section header
  logic [35:0] literals_bits;
  logic [19:0] regenerated;
  logic [17:0] compressed;
  logic [19:0] payload;
  logic [15:0] payload_end;
  logic        payload_big;
  logic        payload_past;

  assign literals_bits = {literals_rest, literals_first[7:4]};

  always_comb begin
    regenerated = '0;
    compressed  = '0;
    if (literals_mode == LIT_RAW || literals_mode == LIT_RLE) begin
      case (literals_header_bytes)
        3'd1:    regenerated = {15'd0, literals_first[7:3]};
        3'd2:    regenerated = {8'd0, literals_bits[11:0]};
        default: regenerated = literals_bits[19:0];
      endcase
    end else begin
      case (literals_header_bytes)
        3'd3:    begin regenerated = {10'd0, literals_bits[9:0]};  compressed = {8'd0, literals_bits[19:10]}; end
        3'd4:    begin regenerated = {6'd0, literals_bits[13:0]};  compressed = {4'd0, literals_bits[27:14]}; end
        default: begin regenerated = {2'd0, literals_bits[17:0]};  compressed = literals_bits[35:18]; end
      endcase
    end
  end


  // section size, anything of 16 KB or more runs past every block
  always_comb begin
    case (literals_mode)
      LIT_RAW: payload = regenerated;
      LIT_RLE: payload = 20'd1;
      default: payload = {2'b00, compressed};
    endcase
  end

  assign payload_past = payload_big || payload_end > {1'b0, block_end};

  // three quarters of (count + 3) / 4 exceed the count only for 1, 2 and 5 literals
  logic short_quarters;

  assign short_quarters = regenerated == 20'd1 || regenerated == 20'd2 || regenerated == 20'd5;

  // jump table
  logic [13:0] stream_end_0, stream_end_1, stream_end_2;
  logic [13:0] jump_data;
  logic [16:0] jump_left;
  logic        jump_past;

  // the room left for the last two streams is registered a cycle ahead, so the check is one
  // compare of the third size
  assign stream_end_1 = stream_end_0 + jump_second[13:0];
  assign stream_end_2 = stream_end_1 + jump_third[13:0];
  assign jump_past    = jump_first[15:14] != '0 || jump_second[15:14] != '0 ||
                        jump_third[15:14] != '0 ||
                        $signed(jump_left) < $signed({3'b000, jump_third[13:0]});

  // Huffman builder
  logic huf_start_build, huf_capture_we, huf_abort;

  assign huf_capture_we = state == S_CAPTURE && have_32;
  logic huf_busy, huf_checked, huf_error, huf_done;

  // the weight description borrows the count decoder of the sequence tables, and its decoding
  // table the offset builder
  logic weight_start, weight_pending, weight_we, for_weights;

  // tables are written only once the whole block has passed its checks
  logic [2:0] build_start, build_abort, build_busy, build_done, counts_done;
  logic [1:0] build_mode;
  logic [5:0] build_rle_symbol;

  logic [7:0] of_state, of_base;
  logic       of_we;

  logic        huf_count_start, huf_count_ready, huf_counting;
  logic [3:0]  huf_count_log;
  logic [10:0] huf_count_window;

  logic       count_start, count_we, count_low, count_done, count_error;
  logic [4:0] count_consume, count_step;
  logic       count_take;
  logic [5:0] count_symbol;
  logic [9:0] count_value;

  hdr_huf_build huffman (
    .clk          (clk),
    .rst          (rst),
    .capture_we   (huf_capture_we),
    .capture_addr (capture_word),
    .capture_data (window[31:0]),
    .start        (huf_start_build),
    .header_byte  (tree_header),
    .abort        (huf_abort),
    .count_start  (huf_count_start),
    .count_log    (huf_count_log),
    .count_window (huf_count_window),
    .count_ready  (huf_count_ready),
    .counting     (huf_counting),
    .count_consume (count_consume),
    .count_extra  (consume_extra),
    .count_done   (count_done && huf_counting),
    .count_error  (count_error),
    .busy         (huf_busy),
    .checked      (huf_checked),
    .error        (huf_error),
    .done         (huf_done),
    .table_start  (weight_start),
    .table_pending (weight_pending),
    .table_we     (weight_we),
    .table_state  (of_state[5:0]),
    .table_symbol (fse_symbol[OF][3:0]),
    .table_bits   (fse_bits[OF][2:0]),
    .table_base   (of_base[5:0]),
    .table_done   (build_done[OF] && for_weights),
    .huf_sym_we   (huf_sym_we),
    .huf_sym_addr (huf_sym_addr),
    .huf_sym_data (huf_sym_data),
    .huf_max_bits (huf_max_bits),
    .huf_start    (huf_start),
    .huf_rank     (huf_rank),
    .huf_free     (huf_free)
  );

  // sequence table descriptions
  logic [3:0] table_log;

  hdr_ncount #(.SYMBOL_BITS(6)) counts (
    .clk          (clk),
    .rst          (rst),
    .start        (count_start || huf_count_start),
    .table_log    (huf_counting ? huf_count_log : table_log),
    .max_symbol   (huf_counting ? 6'd11 : kind_max_symbol),
    .window       (window_bits_q),
    .window_next  (window_bits[9:0]),
    .second_window (huf_count_window),
    .use_second   (huf_counting),
    .window_ok    (huf_counting ? huf_count_ready : count_phase && have_16_q),
    .consume      (count_consume),
    .step         (count_step),
    .take         (count_take),
    .consume_extra (consume_extra),
    .window_extra (window_extra),
    .count_we     (count_we),
    .count_symbol (count_symbol),
    .count_value  (count_value),
    .count_low    (count_low),
    .done         (count_done),
    .error        (count_error)
  );

  // The offset builder works for the Huffman builder from the weight table start to the next
  // offset table start, and its writes then go to the weight decoding table.
  always_ff @(posedge clk or posedge rst) begin
    if (rst)                     for_weights <= 1'b0;
    else if (weight_start)       for_weights <= 1'b1;
    else if (build_start[OF])    for_weights <= 1'b0;
  end

  assign weight_we  = of_we && for_weights;
  assign fse_we[OF] = of_we && !for_weights;

  hdr_fse_build #(.MAX_LOG(9), .SYMBOL_BITS(6), .KIND(LL), .BLOCK_LIST(1'b1)) literal_length_table (
    .clk          (clk),
    .rst          (rst),
    .start        (build_start[LL]),
    .mode         (build_mode),
    .table_log    (table_log),
    .rle_symbol   (build_rle_symbol),
    .count_we     (count_we && kind == 2'(LL) && !huf_counting),
    .count_symbol (count_symbol),
    .count_value  (count_value),
    .count_low    (count_low),
    .counts_done  (counts_done[LL]),
    .abort        (build_abort[LL]),
    .out_enable   (fse_free[LL] && state == S_BLOCK_BUILD),
    .out_we       (fse_we[LL]),
    .out_state    (fse_state[LL]),
    .out_symbol   (fse_symbol[LL]),
    .out_bits     (fse_bits[LL]),
    .out_base     (fse_base[LL]),
    .out_log      (fse_log[LL]),
    .busy         (build_busy[LL]),
    .done         (build_done[LL])
  );

  hdr_fse_build #(.MAX_LOG(9), .SYMBOL_BITS(6), .KIND(ML), .BLOCK_LIST(1'b1)) match_length_table (
    .clk          (clk),
    .rst          (rst),
    .start        (build_start[ML]),
    .mode         (build_mode),
    .table_log    (table_log),
    .rle_symbol   (build_rle_symbol),
    .count_we     (count_we && kind == 2'(ML) && !huf_counting),
    .count_symbol (count_symbol),
    .count_value  (count_value),
    .count_low    (count_low),
    .counts_done  (counts_done[ML]),
    .abort        (build_abort[ML]),
    .out_enable   (fse_free[ML] && state == S_BLOCK_BUILD),
    .out_we       (fse_we[ML]),
    .out_state    (fse_state[ML]),
    .out_symbol   (fse_symbol[ML]),
    .out_bits     (fse_bits[ML]),
    .out_base     (fse_base[ML]),
    .out_log      (fse_log[ML]),
    .busy         (build_busy[ML]),
    .done         (build_done[ML])
  );

  hdr_fse_build #(.MAX_LOG(8), .SYMBOL_BITS(6), .KIND(OF), .LIST_BITS(5), .TWO_WAY(1'b0)) offset_table (
    .clk          (clk),
    .rst          (rst),
    .start        (build_start[OF] || weight_start),
    .mode         (weight_start ? MODE_FSE : build_mode),
    .table_log    (weight_start ? huf_count_log : table_log),
    .rle_symbol   (build_rle_symbol),
    .count_we     (count_we && (kind == 2'(OF) || huf_counting)),
    .count_symbol (count_symbol),
    .count_value  (count_value),
    .count_low    (count_low),
    .counts_done  (counts_done[OF] || (count_done && huf_counting && !count_error)),
    .abort        (build_abort[OF] || huf_abort || (count_done && huf_counting && count_error)),
    .out_enable   (for_weights || (fse_free[OF] && state == S_BLOCK_BUILD)),
    .out_we       (of_we),
    .out_state    (of_state),
    .out_symbol   (fse_symbol[OF]),
    .out_bits     (fse_bits[OF]),
    .out_base     (of_base),
    .out_log      (fse_log[OF]),
    .busy         (build_busy[OF]),
    .done         (build_done[OF])
  );

  assign fse_state[OF] = {1'b0, of_state};
  assign fse_base[OF]  = {1'b0, of_base};

  // table descriptions take a count every second cycle, from a registered bit view
  always_ff @(posedge clk) begin
    window_bits_q <= window_bits;
    have_16_q     <= have_16;
  end

  // Bytes left in the frame and in the block ahead of the reader, so that each position check
  // is a test of a few bits on one difference instead of a sum and a compare of its own.
  logic [15:0] frame_left, block_left;

  function automatic logic below(logic [15:0] left, logic [3:0] bound);
    return left[15] || (left[14:4] == '0 && left[3:0] < bound);
  endfunction

  assign frame_left = {2'b00, job_length} - {2'b00, here};
  assign block_left = {1'b0, block_end} - {2'b00, here};

  // The parsing states read both differences from registers, formed from the reader's next
  // position and the next frame length and block end, so no subtraction lies between the reader
  // and a state decision. The unit testbench compares them with the differences they stand for.
  logic [13:0] job_length_next;
  logic [14:0] block_end_next;
  logic [15:0] frame_left_q, block_left_q;

  always_comb begin
    job_length_next = job_length;
    if (state == S_IDLE && job_valid) job_length_next = (job.status == ST_GOOD) ? job.length : 14'd0;
    if (state == S_FRAME_END)         job_length_next = '0;
    block_end_next = block_end;
    if (state == S_BLOCK_TYPE)
      block_end_next = (block_header[2:1] == 2'd1) ? {1'b0, here} + 15'd1 : block_data_end;
  end

  always_ff @(posedge clk) begin
    frame_left_q <= {2'b00, job_length_next} - {2'b00, next_here};
    block_left_q <= {1'b0, block_end_next} - {2'b00, next_here};
  end

  // Room for the block header, the frame bytes after it and the jump table, registered from the
  // position of the cycle before, so a block header is only looked at once the reader has data
  // (never right after a seek) and the jump table not in its first cycle, when the section end may
  // have just changed, nor in the cycle after a seek, when the room still stands for the position
  // before it.
  logic        block_room, jump_room, just_entered;
  logic [15:0] block_space;

  always_ff @(posedge clk) begin
    block_room  <= !below(frame_left, 4'd3);
    block_space <= frame_left - 16'd3;
    jump_room   <= {1'b0, here} + 15'd6 <= section_end;
  end

  // The end of a table description is checked from a registered compare. The count decoder
  // reports done two cycles after its last count moved the reader, so the compare has settled
  // when the alignment state is entered, and the unit testbench checks that it has.
  logic table_past;

  always_ff @(posedge clk) begin
    table_past <= below(block_left, {3'd0, position[2:0] != 3'd0});
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) just_entered <= 1'b0;
    else     just_entered <= state != S_JUMP_LOW || seek;
  end

  // reader control
  // The amount a state consumes and what it waits for are registered when the state is entered,
  // so no decode of the state lies in front of the reader's sums. The dictionary and header rest
  // states take their size from the byte that the state before them reads, and the alignment
  // state relies on the count decoder settling the position before it reports done.
  function automatic logic [2:0] dictionary_size(logic [1:0] flag);
    return (flag == 2'd3) ? 3'd4 : {1'b0, flag};
  endfunction

  // header sizes read from the first byte, for the state that consumes them
  logic [2:0] literals_size_bytes;
  logic [1:0] sequences_size_bytes;

  assign literals_size_bytes  = (window[1] == 1'b0) ? (window[2] ? (window[3] ? 3'd3 : 3'd2) : 3'd1)
                              : 3'd3 + {2'b00, window[3:2] == 2'd3} + {2'b00, window[3]};
  assign sequences_size_bytes = !window[7] ? 2'd1 : (window[7:0] == 8'hFF) ? 2'd3 : 2'd2;

  function automatic consume_t consume_of(state_t target);
    consume_t plan;
    plan = '0;
    case (target)
      S_MAGIC, S_SIZE_HIGH, S_CAPTURE: begin
        plan.gate.word = 1'b1;
        plan.step      = 6'd32;
      end
      S_FRAME_DESCRIPTOR, S_WINDOW, S_RLE_BLOCK, S_LITERALS, S_LITERALS_RLE, S_TABLE_RLE: begin
        plan.gate.bytes = 1'b1;
        plan.step       = 6'd8;
      end
      S_DICTIONARY: begin
        plan.gate.word = 1'b1;
        plan.step      = {dictionary_size(state == S_WINDOW ? dictionary_flag : window[1:0]), 3'b000};
      end
      S_SIZE_LOW: begin
        plan.gate.word = 1'b1;
        plan.step      = {size_bytes, 3'b000};
      end
      S_BLOCK: begin
        plan.gate.header = 1'b1;
        plan.step        = 6'd24;
      end
      S_LITERALS_REST: begin
        plan.gate.word = 1'b1;
        plan.step      = {literals_size_bytes - 3'd1, 3'b000};
      end
      S_JUMP_LOW: begin
        plan.gate.jump = 1'b1;
        plan.step      = 6'd32;
      end
      S_SEQUENCES_REST: begin
        plan.gate.word = 1'b1;
        plan.step      = {{1'b0, sequences_size_bytes} + 3'd1, 3'b000};
      end
      S_TABLE_LOG: begin
        plan.gate.table_log = 1'b1;
        plan.step           = 6'd4;
      end
      S_TABLE_COUNT: plan.gate.count = 1'b1;
      S_TABLE_ALIGN: begin
        plan.gate.bytes = 1'b1;
        plan.step       = {3'd0, 3'd0 - position[2:0]};
      end
      S_CHECKSUM: begin
        plan.gate.word = has_checksum;
        plan.step      = 6'd32;
      end
      default: ;
    endcase
    return plan;
  endfunction

  task automatic enter(state_t target);
    state        <= target;
    consume_plan <= consume_of(target);
  endtask

  // the count decoder steps by its own registered amount
  assign consume_step = consume_plan.gate.count ? {1'b0, count_step} : consume_plan.step;
  assign consume_go   = (consume_plan.gate.bytes && have_8) ||
                        (consume_plan.gate.table_log && have_8 && !huf_counting) ||
                        (consume_plan.gate.header && have_24 && block_room) ||
                        (consume_plan.gate.word && have_32) ||
                        (consume_plan.gate.jump && have_32 && jump_room && !just_entered) ||
                        (consume_plan.gate.count && count_take);

  // the job fields, the block limit and the checksum go out from their own registers, the
  // checksum stays zero until the frame end
  block_desc_t record;
  logic [31:0] checksum;

  always_comb begin
    desc             = record;
    desc.tag         = job_tag;
    desc.epoch       = job_epoch;
    desc.pages       = job_pages;
    desc.block_limit = block_limit;
    desc.checksum    = checksum;
  end

  function automatic block_desc_t descriptor(desc_kind_t kind_value);
    block_desc_t value;
    value      = '0;
    value.kind = kind_value;
    return value;
  endfunction

  // Every match is at least three bytes, so a block whose literals and sequence count alone pass
  // the block size limit is rejected. The sum is two registers behind the count, which is written
  // at least five states ahead of the block check, or stays zero for an empty sequences section.
  logic [20:0] least_size;
  logic        sequences_over;

  always_ff @(posedge clk) begin
    least_size     <= {1'b0, regenerated} + {3'b000, record.seq_count, 1'b0} + {5'd0, record.seq_count};
    sequences_over <= least_size > {3'b000, block_limit};
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state                  <= S_IDLE;
      consume_plan           <= '0;
      after_push             <= S_IDLE;
      job_tag                <= '0;
      job_epoch              <= '0;
      job_pages              <= '0;
      job_length             <= '0;
      fail                   <= ST_GOOD;
      seek                   <= 1'b0;
      seek_byte              <= '0;
      record                 <= '0;
      checksum               <= '0;
      desc_valid             <= 1'b0;
      single_segment         <= 1'b0;
      has_checksum           <= 1'b0;
      dictionary_flag        <= '0;
      size_flag              <= '0;
      block_last             <= 1'b0;
      block_end              <= '0;
      block_header           <= '0;
      block_data_end         <= '0;
      block_over             <= 1'b0;
      block_past             <= 1'b0;
      payload_end            <= '0;
      payload_big            <= 1'b0;
      literals_rest          <= '0;
      jump_third             <= '0;
      jump_data              <= '0;
      stream_end_0           <= '0;
      jump_left              <= '0;
      literals_first         <= '0;
      literals_mode          <= LIT_RAW;
      literals_format        <= '0;
      literals_header_bytes  <= '0;
      section_end            <= '0;
      tree_end               <= '0;
      capture_word           <= '0;
      capture_last           <= '0;
      tree_header            <= '0;
      tree_started           <= 1'b0;
      jump_first             <= '0;
      jump_second            <= '0;
      sequences_header_bytes <= '0;
      modes                  <= '0;
      table_step             <= '0;
      table_log              <= '0;
      no_table               <= 1'b0;
      too_large              <= 1'b0;
      have_huffman           <= 1'b0;
      have_table             <= '0;
      new_table              <= '0;
      started                <= '0;
      huf_start_build        <= 1'b0;
      huf_abort              <= 1'b0;
      has_content_size       <= 1'b0;
      content_size           <= '0;
      window_byte            <= '0;
      block_limit            <= '0;
      literals_over          <= 1'b0;
      huf_commit             <= 1'b0;
      count_start            <= 1'b0;
      count_phase            <= 1'b0;
      build_start            <= '0;
      build_abort            <= '0;
      build_mode             <= '0;
      build_rle_symbol       <= '0;
      counts_done            <= '0;
      fse_commit             <= '0;
    end else begin
      seek            <= 1'b0;
      huf_start_build <= 1'b0;
      huf_abort       <= 1'b0;
      huf_commit      <= 1'b0;
      count_start     <= 1'b0;
      build_start     <= '0;
      build_abort     <= '0;
      counts_done     <= '0;
      fse_commit      <= '0;

      case (state)
        S_IDLE: begin
          if (job_valid) begin
            job_tag      <= job.tag;
            job_epoch    <= job.epoch;
            job_pages    <= job.pages;
            job_length   <= (job.status == ST_GOOD) ? job.length : 14'd0;
            fail         <= job.status;
            have_huffman     <= 1'b0;
            have_table       <= '0;
            has_checksum     <= 1'b0;
            has_content_size <= 1'b0;
            content_size     <= '0;
            record       <= '0;
            checksum     <= '0;
            if (job.status != ST_GOOD) begin
              enter(S_LINK_ERROR);
            end else begin
              seek      <= 1'b1;
              seek_byte <= '0;
              enter(S_MAGIC);
            end
          end
        end

        S_LINK_ERROR: begin
          record       <= descriptor(D_FRAME_START);
          desc_valid <= 1'b1;
          after_push <= S_FRAME_END;
          enter(S_PUSH);
        end

        // frame header, RFC 8878 section 3.1.1.1
        S_MAGIC: begin
          if (job_length[13:2] == '0) begin
            fail  <= ST_FORMAT;
            enter(S_HEADER_FAIL);
          end else if (have_32) begin
            if (window[31:0] == 32'hFD2F_B528) begin
              enter(S_FRAME_DESCRIPTOR);
            end else begin
              fail  <= (window[31:4] == 28'h184D_2A5) ? ST_UNSUPPORTED : ST_FORMAT;
              enter(S_HEADER_FAIL);
            end
          end
        end

        S_FRAME_DESCRIPTOR: begin
          if (job_length[13:3] == '0 && job_length[2:0] < 3'd5) begin
            fail  <= ST_FORMAT;
            enter(S_HEADER_FAIL);
          end else if (have_8) begin
            size_flag       <= window[7:6];
            single_segment  <= window[5];
            has_checksum    <= window[2];
            dictionary_flag <= window[1:0];
            if (window[3]) begin
              fail  <= ST_FORMAT;
              enter(S_HEADER_FAIL);
            end else begin
              enter(window[5] ? S_DICTIONARY : S_WINDOW);
            end
          end
        end

        S_WINDOW: begin
          if (job_length[13:3] == '0 && job_length[2:0] < 3'd6) begin
            fail  <= ST_FORMAT;
            enter(S_HEADER_FAIL);
          end else if (have_8) begin
            window_byte <= window[7:0];
            enter(S_DICTIONARY);
          end
        end

        S_DICTIONARY: begin
          if (below(frame_left_q, {1'b0, dictionary_bytes})) begin
            fail  <= ST_FORMAT;
            enter(S_HEADER_FAIL);
          end else if (have_32) begin
            if ((dictionary_bytes == 3'd1 && window[7:0] != '0) ||
                (dictionary_bytes == 3'd2 && window[15:0] != '0) ||
                (dictionary_bytes == 3'd4 && window[31:0] != '0)) begin
              fail  <= ST_UNSUPPORTED;
              enter(S_HEADER_FAIL);
            end else begin
              enter(S_SIZE_LOW);
            end
          end
        end

        S_SIZE_LOW: begin
          if (below(frame_left_q, (size_flag == 2'd3) ? 4'd8 : {1'b0, size_bytes})) begin
            fail  <= ST_FORMAT;
            enter(S_HEADER_FAIL);
          end else if (have_32) begin
            case (size_bytes)
              3'd0: content_size <= '0;
              3'd1: content_size <= {7'd0, window[7:0]};
              3'd2: content_size <= 15'(window[15:0] + 16'd256);
              default: content_size <= window[14:0];
            endcase
            has_content_size <= size_bytes != 3'd0;
            // content size over 16,384, tested bit by bit to keep carry chains off the window
            if ((size_bytes == 3'd2 && (window[15:14] != '0 || (window[13:8] == 6'h3F && window[7:0] != '0))) ||
                (size_bytes == 3'd4 && (window[31:15] != '0 || (window[14] && window[13:0] != '0)))) begin
              content_size <= '0;
              fail         <= ST_CONTENT_SIZE;
              enter(S_HEADER_FAIL);
            end else begin
              enter((size_flag == 2'd3) ? S_SIZE_HIGH : S_HEADER_END);
            end
          end
        end

        S_SIZE_HIGH: begin
          if (have_32) begin
            if (window[31:0] != '0) begin
              content_size <= '0;
              fail         <= ST_CONTENT_SIZE;
              enter(S_HEADER_FAIL);
            end else begin
              enter(S_HEADER_END);
            end
          end
        end

        S_HEADER_END: begin
          if (frame_left_q[15]) begin
            fail  <= ST_FORMAT;
            enter(S_HEADER_FAIL);
          end else begin
            record                  <= descriptor(D_FRAME_START);
            record.has_checksum     <= has_checksum;
            record.has_content_size <= has_content_size;
            record.content_size     <= content_size;
            block_limit             <= single_segment ? {3'd0, content_size} : window_limit;
            desc_valid            <= 1'b1;
            after_push            <= S_BLOCK;
            enter(S_PUSH);
          end
        end

        // the flags are reported only once every field up to the size has been read
        S_HEADER_FAIL: begin
          record                  <= descriptor(D_FRAME_START);
          record.has_checksum     <= has_checksum && fail == ST_CONTENT_SIZE;
          record.has_content_size <= has_content_size && fail == ST_CONTENT_SIZE;
          record.content_size     <= '0;
          desc_valid            <= 1'b1;
          after_push            <= S_FRAME_END;
          enter(S_PUSH);
        end

        // block header, RFC 8878 section 3.1.1.2
        S_BLOCK: begin
          no_table     <= 1'b0;
          too_large    <= 1'b0;
          new_table    <= '0;
          started      <= '0;
          tree_started <= 1'b0;
          if (have_24 && !block_room) begin
            fail  <= ST_FORMAT;
            enter(S_BLOCK_FAIL);
          end else if (have_24) begin
            block_header   <= window[23:1];
            block_data_end <= {1'b0, here} + 15'd3 + {1'b0, window[16:3]};
            block_over     <= window[23:21] != '0 || window[20:3] > block_limit;
            block_past     <= {2'b00, window[16:3]} > block_space;
            block_last     <= window[0];
            record           <= descriptor(D_BLOCK);
            record.last      <= window[0];
            enter(S_BLOCK_TYPE);
          end
        end

        S_BLOCK_TYPE: begin
          if (block_header[2:1] == 2'd3 || block_over ||
              (block_header[2:1] == 2'd1 && below(frame_left_q, 4'd1)) ||
              (block_header[2:1] != 2'd1 && (block_header[23:17] != '0 || block_past))) begin
            fail  <= ST_FORMAT;
            enter(S_BLOCK_FAIL);
          end else if (block_header[2:1] == 2'd0) begin
            record.lit_mode        <= LIT_RAW;
            record.lit_count       <= block_header[17:3];
            record.stream_start[0] <= here;
            record.stream_end[0]   <= block_data_end[13:0];
            block_end            <= block_data_end;
            desc_valid           <= 1'b1;
            after_push           <= S_NEXT_BLOCK;
            enter(S_PUSH);
          end else if (block_header[2:1] == 2'd1) begin
            record.lit_mode  <= LIT_RLE;
            record.lit_count <= block_header[17:3];
            block_end      <= {1'b0, here} + 15'd1;
            too_large      <= block_header[23:17] != '0 && block_header[23:3] != 21'd16384;
            enter(S_RLE_BLOCK);
          end else begin
            block_end <= block_data_end;
            enter(S_LITERALS);
          end
        end

        S_RLE_BLOCK: begin
          if (have_8) begin
            record.rle_byte <= window[7:0];
            if (too_large) begin
              fail  <= ST_CONTENT_SIZE;
              enter(S_BLOCK_FAIL);
            end else begin
              desc_valid <= 1'b1;
              after_push <= S_NEXT_BLOCK;
              enter(S_PUSH);
            end
          end
        end

        // literals section header, RFC 8878 section 3.1.1.3.1.1
        S_LITERALS: begin
          if (below(block_left_q, 4'd1)) begin
            fail  <= ST_FORMAT;
            enter(S_BLOCK_FAIL);
          end else if (have_8) begin
            literals_first  <= window[7:3];
            literals_mode   <= lit_mode_t'(window[1:0]);
            literals_format <= window[3:2];
            literals_header_bytes <= literals_size_bytes;
            enter(S_LITERALS_REST);
          end
        end

        S_LITERALS_REST: begin
          if (have_32) begin
            literals_rest <= window;
            enter(S_LITERALS_SIZE);
          end
        end

        S_LITERALS_SIZE: begin
          payload_end <= {2'b00, here} + {2'b00, payload[13:0]};
          payload_big <= payload[19:14] != '0;
          literals_over <= regenerated > {2'b00, block_limit};
          enter(S_LITERALS_CHECK);
        end

        S_LITERALS_CHECK: begin
          record.lit_mode     <= literals_mode;
          record.lit_count    <= regenerated[14:0];
          record.four_streams <= literals_mode[1] && literals_format != 2'd0;
          too_large         <= regenerated[19:15] != '0 || (regenerated[14] && regenerated[13:0] != '0);
          section_end       <= payload_end[14:0];
          if (payload_past || literals_over ||
              (literals_mode[1] && literals_format != 2'd0 && short_quarters)) begin
            fail  <= ST_FORMAT;
            enter(S_BLOCK_FAIL);
          end else begin
            case (literals_mode)
              LIT_RAW: begin
                record.stream_start[0] <= here;
                record.stream_end[0]   <= payload_end[13:0];
                seek                 <= 1'b1;
                seek_byte            <= payload_end[13:0];
                enter(S_SEQUENCES);
              end
              LIT_RLE: enter(S_LITERALS_RLE);
              LIT_HUF: begin
                record.huf_new <= 1'b1;
                enter(S_TREE);
              end
              default: begin
                no_table <= !have_huffman;
                if (literals_format == 2'd0) begin
                  record.stream_start[0] <= here;
                  record.stream_end[0]   <= payload_end[13:0];
                  seek                 <= 1'b1;
                  seek_byte            <= payload_end[13:0];
                  enter(S_SEQUENCES);
                end else begin
                  enter(S_JUMP_LOW);
                end
              end
            endcase
          end
        end

        S_LITERALS_RLE: begin
          if (have_8) begin
            record.rle_byte <= window[7:0];
            enter(S_SEQUENCES);
          end
        end

        // Huffman tree description, RFC 8878 section 4.2.1
        S_TREE: begin
          if (!huf_busy && have_8) begin
            tree_header  <= window[7:0];
            capture_word <= '0;
            if (window[7]) begin
              tree_end     <= here + {7'd0, window[7:1]} - 14'd62;
              capture_last <= 5'(({1'b0, window[7:0]} - 9'd126) >> 3);
            end else begin
              tree_end     <= here + 14'd1 + {6'd0, window[7:0]};
              capture_last <= window[6:2];
            end
            enter(S_TREE_SIZE);
          end
        end

        S_TREE_SIZE: begin
          if (tree_header == 8'd0 || {1'b0, tree_end} > section_end) begin
            fail  <= ST_FORMAT;
            enter(S_BLOCK_FAIL);
          end else begin
            enter(S_CAPTURE);
          end
        end

        S_CAPTURE: begin
          if (have_32) begin
            capture_word <= capture_word + 1'b1;
            if (capture_word == capture_last) begin
              huf_start_build <= 1'b1;
              tree_started    <= 1'b1;
              seek            <= 1'b1;
              seek_byte       <= tree_end;
              if (literals_format == 2'd0) begin
                record.stream_start[0] <= tree_end;
                record.stream_end[0]   <= section_end[13:0];
                seek_byte            <= section_end[13:0];
                enter(S_SEQUENCES);
              end else begin
                enter(S_JUMP_LOW);
              end
            end
          end
        end

        // jump table of four streams
        S_JUMP_LOW: begin
          if (!just_entered && !jump_room) begin
            fail  <= ST_FORMAT;
            enter(S_BLOCK_FAIL);
          end else if (!just_entered && have_32) begin
            jump_first  <= window[15:0];
            jump_second <= window[31:16];
            enter(S_JUMP_HIGH);
          end
        end

        S_JUMP_HIGH: begin
          if (have_16) begin
            jump_third   <= window[15:0];
            jump_data    <= here + 14'd2;
            stream_end_0 <= here + 14'd2 + jump_first[13:0];
            jump_left    <= {2'b00, section_end} - {3'b000, here} - 17'd2 -
                            {3'b000, jump_first[13:0]} - {3'b000, jump_second[13:0]};
            enter(S_JUMP_CHECK);
          end
        end

        S_JUMP_CHECK: begin
          record.stream_start[0] <= jump_data;
          record.stream_start[1] <= stream_end_0;
          record.stream_start[2] <= stream_end_1;
          record.stream_start[3] <= stream_end_2;
          record.stream_end[0]   <= stream_end_0;
          record.stream_end[1]   <= stream_end_1;
          record.stream_end[2]   <= stream_end_2;
          record.stream_end[3]   <= section_end[13:0];
          if (jump_past) begin
            fail  <= ST_FORMAT;
            enter(S_BLOCK_FAIL);
          end else begin
            seek      <= 1'b1;
            seek_byte <= section_end[13:0];
            enter(S_SEQUENCES);
          end
        end

        // sequences section header, RFC 8878 section 3.1.1.3.2.1
        // The room is not tested in the seek cycle, because block_left_q then still holds the
        // position before the seek, which after a tree capture can lie past the block end.
        S_SEQUENCES: begin
          if (!seek && below(block_left_q, 4'd1)) begin
            fail  <= ST_FORMAT;
            enter(S_BLOCK_FAIL);
          end else if (have_8) begin
            if (window[7:0] == 8'd0) begin
              record.seq_count <= '0;
              record.seq_start <= block_end[13:0];
              record.seq_end   <= block_end[13:0];
              if (block_left_q != 16'd1) begin
                fail  <= ST_FORMAT;
                enter(S_BLOCK_FAIL);
              end else begin
                enter(S_BLOCK_CHECK);
              end
            end else begin
              sequences_header_bytes <= sequences_size_bytes;
              enter(S_SEQUENCES_REST);
            end
          end
        end

        S_SEQUENCES_REST: begin
          if (have_32) begin
            case (sequences_header_bytes)
              2'd1: begin
                record.seq_count <= {8'd0, window[7:0]};
                modes          <= window[15:10];
              end
              2'd2: begin
                record.seq_count <= {1'b0, window[6:0], window[15:8]};
                modes          <= window[23:18];
              end
              default: begin
                record.seq_count <= window[23:8] + 16'h7F00;
                modes          <= window[31:26];
              end
            endcase
            table_step <= '0;
            if (sequences_header_bytes == 2'd2 && window[6:0] == '0 && window[15:8] == '0) begin
              record.seq_start <= block_end[13:0];
              record.seq_end   <= block_end[13:0];
              if (block_left_q != 16'd2) begin
                fail  <= ST_FORMAT;
                enter(S_BLOCK_FAIL);
              end else begin
                enter(S_BLOCK_CHECK);
              end
            end else if (below(block_left_q, {2'b00, sequences_header_bytes} + 4'd1) ||
                (sequences_header_bytes == 2'd1 && window[9:8] != '0) ||
                (sequences_header_bytes == 2'd2 && window[17:16] != '0) ||
                (sequences_header_bytes == 2'd3 && (window[25:24] != '0 || (window[23] && window[22:16] != '0)))) begin
              fail  <= ST_FORMAT;
              enter(S_BLOCK_FAIL);
            end else begin
              enter(S_TABLE);
            end
          end
        end

        // table descriptions in stream order: literal length, offset, match length
        // the offset table waits for a weight table in its builder
        S_TABLE: begin
          if (!build_busy[kind] && !(kind == 2'(OF) && (weight_pending || huf_start_build))) begin
            case (kind_mode)
              MODE_PREDEFINED: begin
                have_table[kind]  <= 1'b1;
                build_start[kind] <= 1'b1;
                build_mode        <= MODE_PREDEFINED;
                started[kind]     <= 1'b1;
                new_table[kind]   <= 1'b1;
                table_step <= table_step + 1'b1;
                enter((table_step == 2'd2) ? S_SEQUENCES_END : S_TABLE);
              end
              MODE_RLE: enter(S_TABLE_RLE);
              MODE_FSE: enter(S_TABLE_LOG);
              default: begin
                if (!have_table[kind]) no_table <= 1'b1;
                table_step <= table_step + 1'b1;
                enter((table_step == 2'd2) ? S_SEQUENCES_END : S_TABLE);
              end
            endcase
          end
        end

        S_TABLE_RLE: begin
          if (below(block_left_q, 4'd1) || (have_8 && window[7:0] > {2'b00, kind_max_symbol})) begin
            fail  <= ST_FORMAT;
            enter(S_BLOCK_FAIL);
          end else if (have_8) begin
            have_table[kind]  <= 1'b1;
            build_start[kind] <= 1'b1;
            build_mode        <= MODE_RLE;
            build_rle_symbol  <= window[5:0];
            started[kind]     <= 1'b1;
            new_table[kind]   <= 1'b1;
            table_step <= table_step + 1'b1;
            enter((table_step == 2'd2) ? S_SEQUENCES_END : S_TABLE);
          end
        end

        S_TABLE_LOG: begin
          if (have_8 && !huf_counting) begin
            table_log <= window[3:0] + 4'd5;
            if (window[3:0] > kind_log_field) begin
              fail  <= ST_FORMAT;
              enter(S_BLOCK_FAIL);
            end else begin
              have_table[kind]  <= 1'b1;
              build_start[kind] <= 1'b1;
              build_mode        <= MODE_FSE;
              started[kind]     <= 1'b1;
              new_table[kind]   <= 1'b1;
              count_start       <= 1'b1;
              count_phase       <= 1'b0;
              enter(S_TABLE_COUNT);
            end
          end
        end

        S_TABLE_COUNT: begin
          count_phase <= !count_phase;
          if (count_done) begin
            if (count_error) begin
              fail  <= ST_FORMAT;
              enter(S_BLOCK_FAIL);
            end else begin
              counts_done[kind] <= 1'b1;
              enter(S_TABLE_ALIGN);
            end
          end
        end

        S_TABLE_ALIGN: begin
          if (table_past) begin
            fail  <= ST_FORMAT;
            enter(S_BLOCK_FAIL);
          end else if (have_8) begin
            table_step <= table_step + 1'b1;
            enter((table_step == 2'd2) ? S_SEQUENCES_END : S_TABLE);
          end
        end

        S_SEQUENCES_END: begin
          record.seq_start <= here;
          record.seq_end   <= block_end[13:0];
          if (below(block_left_q, 4'd1)) begin
            fail  <= ST_FORMAT;
            enter(S_BLOCK_FAIL);
          end else begin
            enter(S_BLOCK_CHECK);
          end
        end

        // late checks, in the error order of the link and engine formats
        S_BLOCK_CHECK: begin
          if (!tree_started || huf_checked) begin
            if (tree_started && huf_error) begin
              fail  <= ST_FORMAT;
              enter(S_BLOCK_FAIL);
            end else if (no_table || sequences_over) begin
              fail  <= ST_FORMAT;
              enter(S_BLOCK_FAIL);
            end else if (too_large) begin
              fail  <= ST_CONTENT_SIZE;
              enter(S_BLOCK_FAIL);
            end else begin
              enter(S_BLOCK_BUILD);
            end
          end
        end

        S_BLOCK_FAIL: begin
          if (!tree_started || huf_checked) begin
            huf_abort   <= tree_started;
            build_abort <= started;
            record        <= descriptor(D_BLOCK);
            record.last   <= 1'b1;
            record.error  <= (tree_started && huf_error) ? ST_FORMAT : fail;
            fail        <= ST_GOOD;
            desc_valid  <= 1'b1;
            after_push  <= S_FRAME_END;
            enter(S_PUSH);
          end
        end

        S_BLOCK_BUILD: begin
          if ((!tree_started || huf_done) && (build_done | ~started) == 3'b111) enter(S_COMMIT);
        end

        S_COMMIT: begin
          huf_commit   <= tree_started;
          fse_commit   <= started;
          have_huffman <= have_huffman || tree_started;
          record.ll_new <= new_table[LL];
          record.ml_new <= new_table[ML];
          record.of_new <= new_table[OF];
          enter(S_ANNOUNCE);
        end

        S_ANNOUNCE: begin
          desc_valid <= 1'b1;
          after_push <= S_NEXT_BLOCK;
          enter(S_PUSH);
        end

        S_NEXT_BLOCK: begin
          seek      <= 1'b1;
          seek_byte <= block_end[13:0];
          enter(block_last ? S_CHECKSUM : S_BLOCK);
        end

        // frame end
        S_CHECKSUM: begin
          if (!has_checksum) begin
            enter(S_FRAME_TAIL);
          end else if (have_32) begin
            checksum <= window[31:0];
            enter(S_FRAME_TAIL);
          end
        end

        // the checksum is read past the frame end as zero bytes, then counted as missing
        S_FRAME_TAIL: begin
          if (here != job_length) fail <= ST_FORMAT;
          enter(S_FRAME_END);
        end

        // a zero length stops the reader's prefetch until the next job
        S_FRAME_END: begin
          job_length    <= '0;
          record          <= descriptor(D_FRAME_END);
          record.error    <= fail;
          desc_valid    <= 1'b1;
          after_push    <= S_IDLE;
          enter(S_PUSH);
        end

        S_PUSH: begin
          if (desc_ready) begin
            desc_valid <= 1'b0;
            enter(after_push);
          end
        end

        default: enter(S_IDLE);
      endcase
    end
  end

endmodule
