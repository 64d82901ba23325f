module tx_merge (
  input  logic                clk,
  input  logic                rst,

  // engine output FIFOs, through pipeline slices
  input  logic [2:0]          segment_valid,
  output logic [2:0]          segment_ready,
  input  logic [2:0][63:0]    segment_data,
  input  logic [2:0][7:0]     segment_check,

  // loss epoch and flush release from the link monitor, Gray coded in ctrl_clk
  input  zstd_pkg::epoch_t    epoch_gray,
  input  zstd_pkg::epoch_t    flush_release_gray,
  output zstd_pkg::epoch_t    flushed_epoch_gray,

  // TX pair and gearing
  input  logic                pair_ready,
  input  logic                gear_rst,
  output logic [63:0]         word,
  output logic                sending,

  // end reports, read in ctrl_clk
  input  logic                ctrl_clk,
  input  logic                ctrl_rst,
  input  logic                report_rd_en,
  output logic                report_empty,
  output zstd_pkg::tag_t      report_tag,
  output zstd_pkg::status_t   report_status
);

  import zstd_pkg::*;
  import tx_crc_pkg::*;

  localparam int SEGMENT_WORDS = 1 + SEGMENT_BYTES / 8;

  function automatic logic [7:0] content_words(logic [10:0] length);
    return 8'((length + 11'd7) >> 3);
  endfunction

  // epoch and flush release
  epoch_t epoch, release_epoch;

  sync_bits #(.WIDTH(EPOCH_BITS)) epoch_sync (.clk, .rst, .in(epoch_gray), .out(epoch));
  sync_bits #(.WIDTH(EPOCH_BITS)) release_sync (.clk, .rst, .in(flush_release_gray), .out(release_epoch));

  logic flush_pending;

  assign flush_pending = flushed_epoch_gray != epoch;

  // staging buffer, whole segments only
  // Check bit 2 of a staged word carries the lap of its staging position, as bit 1 did in the
  // output fifo. The lap stays with the word through the read queue and is removed at the check.
  logic [71:0] staging [512];
  logic [8:0]  write_pointer, committed, committed_seen;
  logic [8:0]  fetch_pointer, read_pointer;
  logic [71:0] fetched;
  logic        write_enable;
  logic [63:0] write_word;
  logic [7:0]  write_check;
  logic        write_lap, fetch_lap, fetched_lap;

  always_ff @(posedge clk) begin
    if (write_enable) staging[write_pointer] <= {write_check ^ {5'd0, write_lap, 2'd0}, write_word};
  end

  always_ff @(posedge clk) begin
    fetched     <= staging[fetch_pointer];
    fetched_lap <= fetch_lap;
  end

  // read queue
  // The staging buffer is read ahead into a queue of four words, and the sender sees only the
  // queue front. No block RAM output then reaches the send decisions, and no send decision
  // reaches the block RAM address. Reads are issued on the registered fill alone, which keeps
  // one word a cycle flowing through a segment.
  logic [72:0] queue [4];
  logic [1:0]  queue_write, queue_read;
  logic [2:0]  queued;
  logic        arriving, fetch, take;
  logic [72:0] head;

  assign fetch = fetch_pointer != committed_seen && 3'(queued + 3'(arriving)) < 3'd4;

  always_ff @(posedge clk) begin
    if (arriving) queue[queue_write] <= {fetched_lap, fetched};
  end

  // The queue front is a register of its own that always holds queue[queue_read] while the queue
  // holds a word, so no LUT RAM read lies in front of the send decisions. After a take it loads
  // the next entry, or the arriving word when that is the next; otherwise it keeps its word, or
  // takes the arriving word into an empty queue. Only the last select depends on the take.
  logic [1:0]  queue_after;
  logic [72:0] head_after, head_fill;

  assign queue_after = queue_read + 1'b1;
  assign head_after  = queued >= 3'd2 ? queue[queue_after] : {fetched_lap, fetched};
  assign head_fill   = queued == 3'd0 ? {fetched_lap, fetched} : head;

  always_ff @(posedge clk) head <= take ? head_after : head_fill;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      fetch_pointer <= '0;
      fetch_lap     <= 1'b0;
      read_pointer  <= '0;
      arriving      <= 1'b0;
      queue_write   <= '0;
      queue_read    <= '0;
      queued        <= '0;
    end else begin
      arriving <= fetch;
      if (fetch)    fetch_pointer <= fetch_pointer + 1'b1;
      if (fetch && &fetch_pointer) fetch_lap <= !fetch_lap;
      if (arriving) queue_write   <= queue_write + 1'b1;
      if (take)     queue_read    <= queue_read + 1'b1;
      if (take)     read_pointer  <= read_pointer + 1'b1;
      queued <= queued + 3'(arriving) - 3'(take);
    end
  end

  // collector
  typedef enum logic [1:0] {C_PICK, C_CONTENT} collect_state_t;

  collect_state_t collect_state;
  logic [1:0]     engine, last_engine;
  logic [7:0]     collect_left;
  logic           discard;
  logic [1:0]     offer;
  logic           offer_valid;
  logic           has_room;

  // The room is judged a cycle late, so it asks for one word more than a segment to cover a
  // write in that cycle.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) has_room <= 1'b0;
    else     has_room <= 9'(read_pointer - write_pointer - 9'd1) >= 9'(SEGMENT_WORDS + 1);
  end

  always_comb begin
    offer_valid = 1'b0;
    offer       = '0;
    for (int step = 3; step >= 1; step--) begin
      automatic logic [1:0] candidate = 2'((int'(last_engine) + step) % 3);
      if (segment_valid[candidate]) begin
        offer_valid = 1'b1;
        offer       = candidate;
      end
    end
  end

  always_comb begin
    segment_ready = '0;
    write_enable  = 1'b0;
    write_word    = segment_data[engine];
    write_check   = segment_check[engine];
    case (collect_state)
      C_PICK: begin
        if (offer_valid && has_room) begin
          segment_ready[offer] = 1'b1;
          write_word           = segment_data[offer];
          write_check          = segment_check[offer];
          write_enable         = segment_data[offer][23:21] == epoch;
        end
      end
      C_CONTENT: begin
        segment_ready[engine] = 1'b1;
        write_enable          = segment_valid[engine] && !discard;
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      collect_state  <= C_PICK;
      engine         <= '0;
      last_engine    <= 2'd2;
      collect_left   <= '0;
      discard        <= 1'b0;
      write_pointer  <= '0;
      write_lap      <= 1'b0;
      committed      <= '0;
      committed_seen <= '0;
    end else begin
      committed_seen <= committed;
      if (write_enable && &write_pointer) write_lap <= !write_lap;
      case (collect_state)
        C_PICK: begin
          if (offer_valid && has_room) begin
            engine       <= offer;
            last_engine  <= offer;
            collect_left <= content_words(segment_data[offer][47:37]);
            discard      <= segment_data[offer][23:21] != epoch;
            if (write_enable) write_pointer <= write_pointer + 1'b1;
            if (content_words(segment_data[offer][47:37]) != 0) collect_state <= C_CONTENT;
            else if (write_enable)                       committed     <= write_pointer + 1'b1;
          end
        end
        C_CONTENT: begin
          if (segment_valid[engine]) begin
            collect_left <= collect_left - 1'b1;
            if (write_enable) write_pointer <= write_pointer + 1'b1;
            if (collect_left == 8'd1) begin
              collect_state <= C_PICK;
              if (!discard) committed <= write_pointer + 1'b1;
            end
          end
        end
        default: collect_state <= C_PICK;
      endcase
    end
  end

  // sender
  // A segment that is ready when the CRC word leaves follows it directly, so back-to-back
  // segments carry no idle word between them.
  typedef enum logic [2:0] {S_IDLE, S_HEADER, S_CONTENT, S_CRC, S_FLUSH_CRC} send_state_t;

  send_state_t send_state;
  logic [7:0]  send_left;
  logic [31:0] crc, crc_next;
  logic        crc_take;
  logic        idle_b;
  tag_t        flush_tag;
  epoch_t      flush_epoch;
  logic        last_segment;
  logic [63:0] link_header, flush_header, held_header;
  logic        head_ready, can_start, stale_head;
  logic        report_full, report_write, segment_end, cut;
  logic [9:0]  report_word, report_data;
  logic [7:0]  skip_left;
  logic [2:0]  report_line;

  assign head_ready   = queued != 0 && skip_left == 0;
  assign link_header  = {head[63:24], 24'd0};
  assign flush_header = segment_header(flush_tag, 11'd0, 1'b1, 1'b1, ST_LINK_LOST, 4'd0, 3'd0);
  assign stale_head   = head_ready && head[23:21] != epoch && !gear_rst;
  assign sending      = send_state != S_IDLE || segment_end || report_line != '0;
  assign can_start    = head_ready && head[23:21] == epoch && !flush_pending && pair_ready
                        && !gear_rst && !(head[35] && report_full);

  // segment CRC
  // The CRC takes each segment word from the output register a cycle after it was sent, and the
  // CRC word folds in the last segment word itself. A header presets the CRC in the cycle it is
  // sent, so no start select sits in front of the trees.
  function automatic logic [3071:0] crc_rows();
    logic [3071:0] rows = '0;
    logic [31:0]   result;
    for (int b = 0; b < 96; b++) begin
      result = b < 32 ? crc32_word(32'd1 << b, 64'd0) : crc32_word(32'd0, 64'd1 << (b - 32));
      for (int j = 0; j < 32; j++) rows[96 * j + b] = result[j];
    end
    return rows;
  endfunction

  localparam logic [3071:0] CRC_ROWS = crc_rows();

  function automatic logic [31:0] crc_parity(logic [95:0] inputs);
    logic [31:0] result;
    for (int j = 0; j < 32; j++) result[j] = ^(inputs & CRC_ROWS[96 * j +: 96]);
    return result;
  endfunction

  assign crc_next = crc_parity({word, crc});

  // output check
  // The syndrome of each word taken from the queue is registered, and a segment with any failed
  // word leaves with the complement of its CRC, which the controller refuses. A header's index
  // is 0 and the n-th content word's is n, so bit 0 expects the index parity while the word is
  // sent from S_CONTENT.
  logic [7:0] syndrome;
  logic       content_odd, taken, segment_failed, failed_now, segment_refused;

  always_ff @(posedge clk) begin
    syndrome <= byte_parity(head[63:0]) ^ head[71:64]
                ^ {5'd0, head[72], 1'b0, send_state == S_CONTENT && content_odd};
  end

  assign failed_now = segment_failed || (taken && syndrome != 0);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      content_odd     <= 1'b1;
      taken           <= 1'b0;
      segment_failed  <= 1'b0;
      segment_refused <= 1'b0;
    end else begin
      content_odd     <= send_state == S_CONTENT ? !content_odd : 1'b1;
      taken           <= take;
      segment_refused <= send_state == S_CRC && failed_now;
      if (send_state == S_IDLE || send_state == S_CRC) segment_failed <= 1'b0;
      else                                             segment_failed <= failed_now;
    end
  end

  // A stale segment leaves the queue one word a cycle, behind idle words.
  always_comb begin
    take = skip_left != 0 && queued != 0;
    case (send_state)
      S_IDLE:    if (stale_head || can_start) take = 1'b1;
      S_CRC:     if (can_start) take = 1'b1;
      S_CONTENT: take = 1'b1;
      default: ;
    endcase
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst)                                     skip_left <= '0;
    else if (send_state == S_IDLE && stale_head) skip_left <= content_words(head[47:37]);
    else if (take && skip_left != 0)             skip_left <= skip_left - 1'b1;
  end

  // The segment's own registers load the queue front in every cycle that could start a segment,
  // not only in the one that does, so their enables are decoded from the send state alone and
  // the start decision reaches no enable. A register is read only in the states that follow the
  // start that loaded it, and the first of those cycles (S_CRC for a segment of no content)
  // reads it before the next load.
  logic start_window;

  assign start_window = send_state == S_IDLE || send_state == S_CRC;

  always_ff @(posedge clk) begin
    if (start_window) begin
      held_header <= link_header;
      report_word <= {head[55:50], head[31:28]};
    end
    if (send_state == S_CRC) report_data <= report_word;
  end

  // The flushed epoch can move by more than one Gray step after repeated losses. The monitor
  // only tests it for equality with its own epoch, so a torn sample never matches early.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      send_state         <= S_IDLE;
      send_left          <= '0;
      crc                <= '0;
      idle_b             <= 1'b0;
      flush_tag          <= '0;
      flush_epoch        <= '0;
      flushed_epoch_gray <= '0;
      last_segment       <= 1'b0;
      word               <= TX_IDLE_B;
      segment_end        <= 1'b0;
      cut                <= 1'b0;
      crc_take           <= 1'b0;
    end else begin
      segment_end <= 1'b0;
      crc_take    <= 1'b0;

      if (send_state != S_IDLE && gear_rst) cut <= 1'b1;

      if (crc_take) crc <= crc_next;

      // a new loss restarts the flush from tag 0
      if (flush_epoch != epoch) begin
        flush_epoch <= epoch;
        flush_tag   <= '0;
      end

      if (start_window) begin
        send_left    <= content_words(head[47:37]);
        last_segment <= head[35];
      end

      case (send_state)
        S_IDLE: begin
          word   <= idle_b ? TX_IDLE_B : TX_IDLE_A;
          idle_b <= !idle_b;
          if (gear_rst) begin
            idle_b <= 1'b0;
          end else if (flush_pending) begin
            if (release_epoch == epoch && flush_epoch == epoch && pair_ready) begin
              word       <= flush_header;
              crc        <= 32'hffff_ffff;
              crc_take   <= 1'b1;
              send_state <= S_FLUSH_CRC;
            end
          end else if (can_start) begin
            word       <= link_header;
            crc        <= 32'hffff_ffff;
            crc_take   <= 1'b1;
            cut        <= 1'b0;
            send_state <= content_words(head[47:37]) != 0 ? S_CONTENT : S_CRC;
          end
        end
        S_HEADER: begin
          word       <= held_header;
          crc        <= 32'hffff_ffff;
          crc_take   <= 1'b1;
          send_state <= send_left != 0 ? S_CONTENT : S_CRC;
        end
        S_CONTENT: begin
          word      <= head[63:0];
          crc_take  <= 1'b1;
          send_left <= send_left - 1'b1;
          if (send_left == 8'd1) send_state <= S_CRC;
        end
        S_CRC: begin
          word        <= {32'd0, crc_next ^ {32{!failed_now}}};
          idle_b      <= 1'b0;
          segment_end <= last_segment && !cut && !gear_rst;
          cut         <= 1'b0;
          send_state  <= can_start ? S_HEADER : S_IDLE;
        end
        S_FLUSH_CRC: begin
          word       <= {32'd0, ~crc_next};
          idle_b     <= 1'b0;
          send_state <= S_IDLE;
          if (flush_epoch == epoch) begin
            flush_tag <= flush_tag + 1'b1;
            if (flush_tag == tag_t'('1)) flushed_epoch_gray <= epoch;
          end
        end
        default: send_state <= S_IDLE;
      endcase
    end
  end

  // end reports
  // A frame with a refused segment reports PARITY, so it is counted and logged as an error. The
  // mark is kept per tag until the frame's last segment, and a loss flush clears it.
  logic [63:0] refused_tags;
  logic [9:0]  report_read, report_entry;
  logic [9:0]  report_held;
  tag_t        finished_tag;
  logic        refused_before, ended_whole;

  assign finished_tag = report_data[9:4];
  assign report_entry = {finished_tag, segment_refused || refused_before ? ST_PARITY : status_t'(report_data[3:0])};

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      refused_tags   <= '0;
      refused_before <= 1'b0;
    end else begin
      if (send_state == S_CRC) refused_before <= refused_tags[report_word[9:4]];

      if (segment_end)          refused_tags[finished_tag] <= 1'b0;
      else if (segment_refused) refused_tags[finished_tag] <= 1'b1;
      if (send_state == S_FLUSH_CRC) refused_tags[flush_tag] <= 1'b0;
    end
  end

  // A gearing reset clears tx_phy's output register and the serializers, so a segment counts as
  // sent only if none is seen from the cycle after its header leaves until the third cycle after
  // its CRC word leaves the merge. A cut segment is never reported, and the loss that comes with
  // every TX PLL unlock ends its frame LINK_LOST. The word's last two bits on each lane leave the
  // serializers in the half cycle after that edge; the specification's interface chapter, row
  // "Outbound gearing reset during a segment", states the outcome of an unlock there.
  assign ended_whole = segment_end && !gear_rst;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)           report_line <= '0;
    else if (gear_rst) report_line <= '0;
    else               report_line <= {report_line[1:0], ended_whole};
  end

  pipe_delay #(.WIDTH(10), .STAGES(3)) report_held_line (
    .clk(clk), .in(report_entry), .out(report_held)
  );

  assign report_write = report_line[2];

  // Up to five reports need room when a last segment starts: three in the line and the pipe
  // ahead of it (last segments end at least two cycles apart), one written while the registered
  // full flag lags, and the starting segment's own.
  async_fifo #(.WIDTH(10), .DEPTH_LOG(4), .SPARE(4)) reports (
    .wr_clk(clk), .wr_rst(rst), .wr_en(report_write), .wr_data(report_held), .wr_full(report_full),
    .rd_clk(ctrl_clk), .rd_rst(ctrl_rst), .rd_en(report_rd_en), .rd_data(report_read),
    .rd_empty(report_empty)
  );

  assign report_tag    = report_read[9:4];
  assign report_status = status_t'(report_read[3:0]);

endmodule
