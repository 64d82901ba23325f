`timescale 1ns / 1ps

module tx_merge_tb;

  import zstd_pkg::*;

  logic clk = 1'b0, ctrl_clk = 1'b0, rst = 1'b1, ctrl_rst = 1'b1;

  always #4 clk = !clk;
  always #10 ctrl_clk = !ctrl_clk;

  logic [2:0]       segment_valid, segment_ready;
  logic [2:0][63:0] segment_data;
  logic [2:0][7:0]  segment_check;
  epoch_t           epoch_gray = '0, flush_release_gray = '0, flushed_epoch_gray;
  logic             pair_ready = 1'b1, gear_rst = 1'b0;
  logic [63:0]      word;
  logic             sending;
  logic             report_rd_en, report_empty;
  tag_t             report_tag;
  status_t          report_status;

  tx_merge dut (.*);

  int errors = 0;

  task automatic check(bit condition, string message);
    if (!condition) begin
      errors++;
      if (errors < 20) $display("ERROR %0.1f ns: %s", $realtime, message);
    end
  endtask

  function automatic logic [31:0] crc32_bytes(logic [63:0] words [$]);
    logic [31:0] crc = 32'hffff_ffff;
    foreach (words[index])
      for (int byte_index = 0; byte_index < 8; byte_index++) begin
        crc ^= 32'(words[index][8 * byte_index +: 8]);
        repeat (8) crc = crc[0] ? (crc >> 1) ^ 32'hedb8_8320 : crc >> 1;
      end
    return ~crc;
  endfunction

  function automatic epoch_t to_gray(int value);
    return epoch_t'(value ^ (value >> 1));
  endfunction

  // engine sources, one queue per engine because queues in arrays are not reliable here, each
  // word with its check bits as the output fifo gives them
  logic [71:0] stream0 [$], stream1 [$], stream2 [$];
  logic [63:0] issued0 [$], issued1 [$], issued2 [$];
  int          sequence_number [3] = '{0, 0, 0};
  int          stall_percent = 30;

  function automatic int stream_size(int engine);
    case (engine)
      0: return stream0.size();
      1: return stream1.size();
      default: return stream2.size();
    endcase
  endfunction

  function automatic logic [71:0] stream_front(int engine);
    case (engine)
      0: return stream0[0];
      1: return stream1[0];
      default: return stream2[0];
    endcase
  endfunction

  function automatic logic [7:0] word_check(logic [63:0] value, int index);
    logic [7:0] parity;
    for (int i = 0; i < 8; i++) parity[i] = ^value[8 * i +: 8];
    return parity ^ 8'(index % 2);
  endfunction

  task automatic stream_push(int engine, logic [71:0] value);
    case (engine)
      0: stream0.push_back(value);
      1: stream1.push_back(value);
      default: stream2.push_back(value);
    endcase
  endtask

  task automatic stream_pop(int engine);
    case (engine)
      0: void'(stream0.pop_front());
      1: void'(stream1.pop_front());
      default: void'(stream2.pop_front());
    endcase
  endtask

  // issued entries hold the serial number in [63:32] and the epoch in [31:0] beside the header
  function automatic int issued_size(int engine);
    case (engine)
      0: return issued0.size() / 2;
      1: return issued1.size() / 2;
      default: return issued2.size() / 2;
    endcase
  endfunction

  function automatic logic [63:0] issued_entry(int engine, int offset);
    case (engine)
      0: return issued0[offset];
      1: return issued1[offset];
      default: return issued2[offset];
    endcase
  endfunction

  task automatic issued_push(int engine, logic [63:0] header, int serial, int epoch);
    case (engine)
      0: begin issued0.push_back(header); issued0.push_back({32'(serial), 32'(epoch)}); end
      1: begin issued1.push_back(header); issued1.push_back({32'(serial), 32'(epoch)}); end
      default: begin issued2.push_back(header); issued2.push_back({32'(serial), 32'(epoch)}); end
    endcase
  endtask

  task automatic issued_pop(int engine);
    case (engine)
      0: begin void'(issued0.pop_front()); void'(issued0.pop_front()); end
      1: begin void'(issued1.pop_front()); void'(issued1.pop_front()); end
      default: begin void'(issued2.pop_front()); void'(issued2.pop_front()); end
    endcase
  endtask

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [63:0] content_word(int engine, int serial, int index, int epoch);
    return {8'(engine), 24'(serial), 32'(index ^ epoch)};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // planted faults: a content bit flipped after its check was formed, a header check bit
  // flipped, and a content word repeated in place of the next one
  localparam int FAULT_NONE = 0;
  localparam int FAULT_CONTENT_BIT = 1;
  localparam int FAULT_HEADER_CHECK = 2;
  localparam int FAULT_REPEAT = 3;

  int faults [int];

  task automatic queue_segment(int engine, int epoch, int length, bit last, int fault = FAULT_NONE);
    tag_t        tag = tag_t'(engine * 16 + sequence_number[engine] % 16);
    status_t     status = last ? status_t'($urandom_range(0, 9)) : ST_GOOD;
    logic [63:0] header = segment_header(tag, 11'(length), 1'b0, last, status,
                                         4'(sequence_number[engine]), epoch_t'(to_gray(epoch)));
    int          words = (length + 7) / 8;
    int          chosen = words > 1 ? $urandom_range(0, words - 2) : 0;
    logic [63:0] value;
    if (fault != FAULT_NONE) faults[engine * 65536 + sequence_number[engine]] = fault;
    issued_push(engine, header, sequence_number[engine], epoch);
    stream_push(engine, {word_check(header, 0) ^ (fault == FAULT_HEADER_CHECK ? 8'h10 : 8'h00), header});
    for (int index = 0; index < words; index++) begin
      value = content_word(engine, sequence_number[engine], index, epoch);
      if (fault == FAULT_REPEAT && index == chosen + 1)
        stream_push(engine, {word_check(content_word(engine, sequence_number[engine], chosen, epoch), chosen + 1),
                             content_word(engine, sequence_number[engine], chosen, epoch)});
      else if (fault == FAULT_CONTENT_BIT && index == chosen)
        stream_push(engine, {word_check(value, index + 1), value ^ (64'd1 << $urandom_range(0, 63))});
      else
        stream_push(engine, {word_check(value, index + 1), value});
    end
    sequence_number[engine]++;
  endtask

  task automatic queue_random(int count, int epoch);
    repeat (count) begin
      automatic int engine = $urandom_range(0, 2);
      automatic int pick   = $urandom_range(0, 9);
      automatic int length = pick == 0 ? 0 : pick == 1 ? 1024 : $urandom_range(1, 1024);
      queue_segment(engine, epoch, length, $urandom_range(0, 2) == 0);
    end
  endtask

  // sources change on the falling edge, away from the sampling edge of the merge
  logic [2:0] stalled, taken = '0;

  initial begin
    segment_valid = '0;
    segment_data  = '0;
    segment_check = '0;
  end

  always @(posedge clk) taken <= segment_valid & segment_ready;

  always @(negedge clk) begin
    for (int engine = 0; engine < 3; engine++) begin
      if (taken[engine]) stream_pop(engine);
      stalled[engine]       = $urandom_range(0, 99) < stall_percent;
      segment_valid[engine] = stream_size(engine) > 0 && !stalled[engine];
      segment_data[engine]  = stream_size(engine) > 0 ? stream_front(engine)[63:0] : '0;
      segment_check[engine] = stream_size(engine) > 0 ? stream_front(engine)[71:64] : '0;
    end
  end

  // link receiver
  typedef enum {R_IDLE, R_CONTENT, R_CRC, R_SKIP} receive_state_t;

  receive_state_t receive_state = R_IDLE;
  logic [63:0]    received [$];
  int             receive_left;
  logic           expect_idle_b = 1'b0;
  logic           idle_synced = 1'b0;
  logic           ready_history [3] = '{1'b1, 1'b1, 1'b1};
  int             data_segments = 0, flush_segments = 0, busy_words = 0, total_words = 0;
  int             flush_next_tag = 0;
  realtime        epoch_changed = 0, flush_released = 0;
  int             current_epoch = 0;
  logic [63:0]    crc_word;
  logic           refused_tags [64] = '{default: 1'b0};
  int             refused = 0;
  realtime        header_time;
  logic           flushed_at_header;
  int             cycle = 0, first_busy = -1, last_busy = 0;

  // End report of each segment, judged at E_crc+4, the edge at which the report of a last segment
  // that was not cut must be written. Edges count from the header edge E_hdr, and the CRC edge is
  // E_hdr plus the content words plus one. A gearing reset at any edge from E_hdr+1 through
  // E_crc+3 cuts the segment, and a cut segment is never reported.
  typedef struct {
    int         header_edge;
    int         crc_edge;
    logic       last;
    logic       flush;
    logic       cut;
    int         cut_edge;
    tag_t       tag;
    logic [9:0] entry;
  } window_t;

  window_t    windows [$];
  int         write_edges [$];
  logic [9:0] write_entries [$];
  logic [9:0] written [$];
  logic       gear_before = 1'b0;
  int         gear_age = 1000;
  int         final_outcome;
  int         flush_cuts = 0;

  localparam int OUTCOME_REPORTED = 0;
  localparam int OUTCOME_CUT = 1;
  localparam int OUTCOME_CUT_REPORTED = 2;
  localparam int OUTCOME_WRONG = 3;

  task automatic segment_received();
    logic [63:0] header = received[0];
    tag_t        tag    = header[55:50];
    int          engine = int'(tag) / 16;

    check(header[23:0] == 0, $sformatf("header %h carries internal bits", header));
    if (header[31:28] == ST_LINK_LOST) begin
      check(crc_word == {32'd0, crc32_bytes(received)}, $sformatf("CRC word %h of a flush segment", crc_word));
      for (int t = 0; t < 64; t++) refused_tags[t] = 1'b0;
      check(header[47:35] == {11'd0, 2'b11} && header[27:24] == 0, $sformatf("flush header %h", header));
      if (header_time < flush_released) begin
        check(header_time < epoch_changed + 64.0, "flush segment before the release");
        return;
      end
      check(int'(tag) == flush_next_tag, $sformatf("flush sent tag %0d, expected %0d", tag, flush_next_tag));
      flush_next_tag = (int'(tag) + 1) % 64;
      flush_segments++;
      return;
    end

    // the segment must be the next one of its engine that was not dropped
    check(engine < 3, $sformatf("segment for tag %0d from no engine", tag));
    if (engine >= 3) return;
    while (issued_size(engine) > 0 && issued_entry(engine, 0) != {header[63:24], issued_entry(engine, 0)[23:0]}) begin
      check(int'(issued_entry(engine, 1)[31:0]) != current_epoch,
            $sformatf("engine %0d segment %h of the current epoch was dropped", engine, issued_entry(engine, 0)));
      issued_pop(engine);
    end
    check(issued_size(engine) > 0, $sformatf("unexpected segment %h", header));
    if (issued_size(engine) == 0) return;
    begin
      automatic int serial = int'(issued_entry(engine, 1)[63:32]);
      automatic int epoch    = int'(issued_entry(engine, 1)[31:0]);
      automatic int fault    = faults.exists(engine * 65536 + serial) ? faults[engine * 65536 + serial] : FAULT_NONE;
      check(epoch == current_epoch || header_time < epoch_changed + 64.0,
            $sformatf("segment %h of an old epoch sent after the change", header));
      check(epoch != current_epoch || flushed_at_header,
            $sformatf("segment %h sent before the flush ended", header));
      check(received.size() == (int'(header[47:37]) + 7) / 8 + 1, "content length");
      if (fault == FAULT_NONE) begin
        check(crc_word == {32'd0, crc32_bytes(received)}, $sformatf("CRC word %h of %h", crc_word, header));
        for (int index = 1; index < received.size(); index++)
          check(received[index] == content_word(engine, serial, index - 1, epoch),
                $sformatf("content word %0d of %h", index - 1, header));
      end else begin
        // a failed output check sends the complement of the CRC
        check(crc_word == {32'd0, ~crc32_bytes(received)},
              $sformatf("CRC word %h of %h with fault %0d, not refused", crc_word, header, fault));
        refused_tags[tag] = 1'b1;
        refused++;
      end
    end
    if (header[35]) begin
      windows[windows.size() - 1].entry = {tag, refused_tags[tag] ? 4'(ST_PARITY) : header[31:28]};
      refused_tags[tag] = 1'b0;
    end
    issued_pop(engine);
    data_segments++;
  endtask

  task automatic segment_cut();
    logic [39:0] fields = received[0][63:24];
    int          engine = int'(fields[31:26]) / 16;
    if (fields[7:4] == ST_LINK_LOST || engine >= 3) return;
    if (issued_size(engine) > 0 && issued_entry(engine, 0)[63:24] == fields) issued_pop(engine);
  endtask

  function automatic string edge_name(int edge_index, window_t window);
    if (edge_index > window.crc_edge) return $sformatf("E_crc+%0d", edge_index - window.crc_edge);
    return $sformatf("E_hdr%s%0d", edge_index < window.header_edge ? "-" : "+",
                     edge_index < window.header_edge ? window.header_edge - edge_index : edge_index - window.header_edge);
  endfunction

  // reports written at this edge, then every window whose last edge this is
  task automatic judge_reports();
    // The fifo is full when 16 written reports are unread. Its full flag may rise earlier, so a
    // write is judged by the count alone, and a write that the fifo drops fails on the read side.
    if (dut.reports.wr_en) begin
      check(written.size() < 16, $sformatf("report %h written with 16 reports unread", dut.reports.wr_data));
      write_edges.push_back(cycle);
      write_entries.push_back(dut.reports.wr_data);
      written.push_back(dut.reports.wr_data);
    end

    while (windows.size() > 0 && windows[0].crc_edge + 4 <= cycle) begin
      automatic window_t window = windows.pop_front();
      automatic logic    expected = window.last && !window.flush && !window.cut;
      automatic int      found = 0;
      automatic string   what = window.flush ? "flush segment" : window.last ? "last segment" : "segment";
      final_outcome = window.cut ? OUTCOME_CUT : OUTCOME_REPORTED;
      if (window.cut && window.flush) flush_cuts++;
      for (int index = 0; index < write_edges.size(); index++) begin
        if (write_entries[index][9:4] != window.tag || write_edges[index] <= window.header_edge) continue;
        found++;
        if (!expected) begin
          check(0, window.cut ? $sformatf("%s of tag %0d cut by gear_rst at %s, reported at %s", what, window.tag,
                                          edge_name(window.cut_edge, window), edge_name(write_edges[index], window))
                              : $sformatf("%s of tag %0d reported at %s", what, window.tag,
                                          edge_name(write_edges[index], window)));
          final_outcome = window.cut ? OUTCOME_CUT_REPORTED : OUTCOME_WRONG;
        end else if (write_edges[index] != window.crc_edge + 4 || write_entries[index] != window.entry) begin
          check(0, $sformatf("report %h of tag %0d written at %s, expected %h at E_crc+4", write_entries[index],
                             window.tag, edge_name(write_edges[index], window), window.entry));
          final_outcome = OUTCOME_WRONG;
        end
        write_edges.delete(index);
        write_entries.delete(index);
        index--;
      end
      if (expected && found != 1) begin
        check(0, $sformatf("%0d reports of the last segment of tag %0d", found, window.tag));
        final_outcome = OUTCOME_WRONG;
      end
    end

    while (write_edges.size() > 0 && write_edges[0] + 8 < cycle) begin
      check(0, $sformatf("report %h written at edge %0d by no segment", write_entries[0], write_edges[0]));
      void'(write_edges.pop_front());
      void'(write_entries.pop_front());
    end
  endtask

  always @(posedge clk) begin
    cycle++;
    if (!rst && receive_state != R_IDLE || word[63:56] == SEGMENT_MARKER) begin
      if (first_busy < 0) first_busy = cycle;
      last_busy = cycle;
    end
    if (!rst) begin
      total_words++;

      // The merge sends IDLE_A while gear_rst is high and once more after it, so the alternation
      // is learnt again from the second word after the pulse.
      gear_age = gear_rst ? 0 : gear_age + 1;
      if (gear_age <= 2) idle_synced = 1'b0;

      case (receive_state)
        R_SKIP: begin
          if (word == TX_IDLE_A || word == TX_IDLE_B) begin
            expect_idle_b = word == TX_IDLE_A;
            idle_synced   = 1'b1;
            receive_state = R_IDLE;
          end
        end
        R_IDLE: begin
          if (word == TX_IDLE_A || word == TX_IDLE_B) begin
            check(!idle_synced || word == (expect_idle_b ? TX_IDLE_B : TX_IDLE_A), "idle words out of turn");
            expect_idle_b = word == TX_IDLE_A;
            idle_synced   = 1'b1;
          end else begin
            check(word[63:56] == SEGMENT_MARKER, $sformatf("word %h is neither idle nor a header", word));
            check(ready_history[0] || ready_history[1], "segment started during pause");
            check(sending, "header word while sending is low");
            check(!gear_before, $sformatf("header %h taken while gear_rst was high", word));
            windows.push_back('{header_edge: cycle - 1, crc_edge: cycle + (int'(word[47:37]) + 7) / 8,
                                last: word[35], flush: word[31:28] == ST_LINK_LOST, cut: 1'b0, cut_edge: 0,
                                tag: word[55:50], entry: '0});
            received     = '{word};
            header_time  = $realtime;
            flushed_at_header = flushed_epoch_gray == epoch_gray;
            receive_left = (int'(word[47:37]) + 7) / 8;
            receive_state = receive_left > 0 ? R_CONTENT : R_CRC;
            busy_words++;
          end
        end
        R_CONTENT: begin
          check(sending, "content word while sending is low");
          received.push_back(word);
          busy_words++;
          receive_left--;
          if (receive_left == 0) receive_state = R_CRC;
        end
        R_CRC: begin
          crc_word = word;
          busy_words++;
          check(windows.size() > 0 && windows[windows.size() - 1].crc_edge == cycle - 1,
                $sformatf("CRC word of %h not at E_hdr plus its content words plus one", received[0]));
          segment_received();
          expect_idle_b = 1'b0;
          idle_synced   = 1'b1;
          receive_state = R_IDLE;
        end
        default: ;
      endcase

      // gearing reset inside a window, after the header of this edge has opened its own
      foreach (windows[index]) begin
        if (gear_rst && !windows[index].cut && cycle > windows[index].header_edge
            && cycle <= windows[index].crc_edge + 3) begin
          windows[index].cut      = 1'b1;
          windows[index].cut_edge = cycle;
          if (index == windows.size() - 1 && (receive_state == R_CONTENT || receive_state == R_CRC)) begin
            segment_cut();
            receive_state = R_SKIP;
          end
        end
      end
      judge_reports();
    end
    gear_before = gear_rst;
    ready_history[2] = ready_history[1];
    ready_history[1] = ready_history[0];
    ready_history[0] = pair_ready;
  end

  // end reports
  int   reports = 0;
  logic reports_held = 1'b0;

  assign report_rd_en = !report_empty && !reports_held;

  always @(posedge ctrl_clk) begin
    if (!ctrl_rst && report_rd_en) begin
      check(written.size() > 0 && {report_tag, report_status} == written[0],
            $sformatf("report for tag %0d status %0d read, not the one written first", report_tag, report_status));
      if (written.size() > 0) void'(written.pop_front());
      reports++;
    end
  end

  task automatic drain(int limit);
    int waited = 0;
    while ((stream_size(0) + stream_size(1) + stream_size(2) > 0 || receive_state != R_IDLE
            || dut.read_pointer != dut.committed || dut.send_state != dut.S_IDLE || windows.size() > 0)
           && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    repeat (20) @(posedge clk);
  endtask

  // gearing reset pulses, high at the edges gear_from to gear_until
  int gear_from = -1, gear_until = -1;

  always @(negedge clk) gear_rst = cycle + 1 >= gear_from && cycle + 1 <= gear_until;

  // One segment at a time, held by a pause until it is staged, so its header edge is known
  // ahead. A pulse that covers that edge delays the start, and the window follows the header
  // actually sent.
  int start_latency = 0;
  int trial_engine = 0;

  task automatic gear_trial(int length, bit last, int offset, int pulse, output int outcome, output int header_offset);
    int planned, limit;
    @(negedge clk);
    pair_ready = 1'b0;
    queue_segment(trial_engine, current_epoch, length, last);
    trial_engine = (trial_engine + 1) % 3;
    while (stream_size(0) + stream_size(1) + stream_size(2) > 0) @(negedge clk);
    repeat (20) @(negedge clk);
    planned    = cycle + 4 + start_latency;
    gear_from  = pulse > 0 ? planned + offset : -1;
    gear_until = pulse > 0 ? planned + offset + pulse - 1 : -1;
    repeat (3) @(negedge clk);
    pair_ready = 1'b1;
    final_outcome = -1;
    while (windows.size() == 0) @(negedge clk);
    header_offset = windows[0].header_edge - planned;
    limit = cycle + 400;
    while ((final_outcome < 0 || receive_state != R_IDLE || dut.send_state != dut.S_IDLE || cycle <= gear_until + 4)
           && cycle < limit)
      @(negedge clk);
    check(cycle < limit, $sformatf("trial at offset %0d never ended", offset));
    outcome = final_outcome;
  endtask

  // offsets as ranges for the summary line
  function automatic string offset_ranges(int offsets [$]);
    string text = "";
    int    first;
    for (int index = 0; index < offsets.size(); index++) begin
      first = offsets[index];
      while (index + 1 < offsets.size() && offsets[index + 1] == offsets[index] + 1) index++;
      text = {text, text == "" ? "" : " ", first == offsets[index] ? $sformatf("%0d", first)
                                                                   : $sformatf("%0d..%0d", first, offsets[index])};
    end
    return text == "" ? "none" : text;
  endfunction

  task automatic gear_sweep(int length, int first, int final_offset, int pulse);
    int outcome, header_offset, cuts = 0, reports_seen = 0;
    int cut_reported [$], wrong [$];
    int window_end = (length + 7) / 8 + 1 + 3;
    for (int offset = first; offset <= final_offset; offset++) begin
      automatic int errors_before = errors;
      gear_trial(length, 1'b1, offset, pulse, outcome, header_offset);
      if (outcome == OUTCOME_CUT_REPORTED) cut_reported.push_back(offset);
      else if (outcome == OUTCOME_WRONG || errors != errors_before) wrong.push_back(offset);
      else if (outcome == OUTCOME_CUT) cuts++;
      else reports_seen++;
      check(outcome == OUTCOME_WRONG || (outcome != OUTCOME_REPORTED) == (offset >= 1 && offset <= window_end),
            $sformatf("pulse at offset %0d judged %s", offset, outcome == OUTCOME_REPORTED ? "whole" : "cut"));
      check(offset >= 1 ? header_offset == 0 : header_offset >= offset + pulse,
            $sformatf("header at offset %0d for a pulse at %0d", header_offset, offset));
    end
    $write("gear_rst of %0d cycles from E_hdr%s to E_hdr+%0d around a %0d-byte last segment: ", pulse,
           first < 0 ? $sformatf("%0d", first) : $sformatf("+%0d", first), final_offset, length);
    $display("%0d reported at E_crc+4, %0d cut and not reported; reported though cut at %s; other faults at %s",
             reports_seen, cuts, offset_ranges(cut_reported), offset_ranges(wrong));
  endtask

  task automatic lose_link(int new_epoch);
    @(negedge clk);
    current_epoch  = new_epoch;
    flush_released = 1.0e12;
    epoch_gray    = to_gray(new_epoch);
    epoch_changed = $realtime;
  endtask

  task automatic release_flush();
    @(negedge clk);
    flush_released     = $realtime;
    flush_release_gray = epoch_gray;
  endtask

  task automatic complete_flush();
    release_flush();
    wait (flushed_epoch_gray == epoch_gray);
    #40;
  endtask

  // a loss during a flush, which restarts it from tag 0
  task automatic flush_again(int new_epoch);
    lose_link(new_epoch);
    flush_next_tag = 0;
    flush_segments = 0;
    #200;
    complete_flush();
  endtask

  initial begin
    #50 rst = 1'b0;
    ctrl_rst = 1'b0;

    // traffic with stalls and pauses
    queue_random(60, 0);
    fork
      repeat (20) begin
        repeat ($urandom_range(25, 250)) @(negedge clk);
        pair_ready = 1'b0;
        repeat ($urandom_range(1, 50)) @(negedge clk);
        pair_ready = 1'b1;
      end
    join_none
    drain(200000);
    check(data_segments == 60, $sformatf("%0d of 60 segments sent", data_segments));

    // full rate: no stalls, three engines loaded
    stall_percent = 0;
    wait fork;
    busy_words = 0;
    first_busy = -1;
    for (int index = 0; index < 30; index++) queue_segment(index % 3, 0, 1024, index % 5 == 4);
    drain(100000);
    $display("occupancy %0d of %0d words", busy_words, last_busy - first_busy + 1);
    check(busy_words == last_busy - first_busy + 1, "idle words between full segments at full load");
    stall_percent = 30;

    // loss in mid-traffic: old segments dropped, flush after the release, then new ones
    queue_random(40, 0);
    repeat (300) @(posedge clk);
    lose_link(1);
    queue_random(10, 0);
    #2000;
    check(flush_segments == 0, "flush before the release");
    queue_random(10, 1);
    complete_flush();
    check(flush_segments == 64 && flush_next_tag == 0, $sformatf("%0d flush segments", flush_segments));
    drain(100000);

    // second loss in the middle of a flush restarts it from tag 0
    flush_segments = 0;
    lose_link(2);
    release_flush();
    wait (flush_segments == 20);
    flush_again(3);
    check(flush_segments == 64, $sformatf("%0d flush segments after the restart", flush_segments));

    // traffic resumes in the new epoch
    data_segments = 0;
    queue_random(20, 3);
    drain(200000);
    check(data_segments == 20, $sformatf("%0d of 20 segments after the losses", data_segments));

    // planted faults between clean segments, refused and reported as PARITY
    data_segments = 0;
    for (int index = 0; index < 60; index++)
      queue_segment($urandom_range(0, 2), 3, $urandom_range(16, 1024), $urandom_range(0, 2) == 0,
                    index % 4 == 1 ? 1 + index / 4 % 3 : FAULT_NONE);
    drain(400000);
    check(data_segments == 60, $sformatf("%0d of 60 segments with planted faults", data_segments));
    check(refused == 15, $sformatf("%0d of 15 planted faults refused", refused));

    // A flush first clears the marks that refused middle segments left on their tags, because a
    // cut last segment leaves its frame open and the mark would pass to a later frame on the tag.
    stall_percent = 0;
    flush_segments = 0;
    lose_link(4);
    complete_flush();
    check(flush_segments == 64, $sformatf("%0d flush segments before the pulses", flush_segments));

    // gearing reset pulses around single segments, after the start latency is measured
    begin
      int outcome, header_offset;
      gear_trial(64, 1'b1, 0, 0, outcome, header_offset);
      start_latency = header_offset;
      check(outcome == OUTCOME_REPORTED, "no report without a pulse");
    end
    gear_sweep(1024, -2, 135, 3);
    gear_sweep(0, -2, 6, 3);
    gear_sweep(64, -2, 15, 4);
    gear_sweep(1024, 128, 135, 40);
    begin
      int outcome, header_offset;
      gear_trial(1024, 1'b0, 60, 3, outcome, header_offset);
      check(outcome == OUTCOME_CUT, "a middle segment under a pulse not judged cut");
      gear_trial(1024, 1'b1, -38, 40, outcome, header_offset);
      check(outcome == OUTCOME_REPORTED && header_offset >= 2, "a segment held by a pulse not sent whole after it");
    end

    // a pulse inside a flush segment, with the loss that comes with it
    flush_segments = 0;
    lose_link(5);
    release_flush();
    wait (flush_segments == 10);
    @(negedge clk);
    while (!(receive_state == R_IDLE && word[63:56] == SEGMENT_MARKER && word[31:28] == ST_LINK_LOST))
      @(negedge clk);
    gear_from  = cycle + 2;
    gear_until = cycle + 4;
    flush_again(6);
    check(flush_segments == 64 && flush_next_tag == 0,
          $sformatf("%0d flush segments after a cut flush segment", flush_segments));
    check(flush_cuts >= 1, "no flush segment cut by the pulse");

    // the report fifo full, with reports still on their way
    reports_held = 1'b1;
    for (int index = 0; index < 24; index++) queue_segment(index % 3, current_epoch, index % 2 == 0 ? 0 : 8, 1'b1);
    repeat (3000) @(posedge clk);
    check(written.size() <= 16, $sformatf("%0d reports held in a fifo of 16", written.size()));
    $display("report fifo held: %0d reports written while the reads were held", written.size());
    reports_held = 1'b0;
    drain(100000);

    repeat (100) @(posedge clk);
    check(windows.size() == 0 && written.size() == 0, $sformatf("%0d segments not judged, %0d reports not read",
                                                                windows.size(), written.size()));

    if (errors == 0) $display("PASS tx_merge_tb, %0d reports, %0d segments refused", reports, refused);
    else             $display("FAIL tx_merge_tb, %0d errors", errors);
    $finish;
  end

  initial begin
    #3000000;
    $display("FAIL tx_merge_tb, time-out");
    $finish;
  end

endmodule
