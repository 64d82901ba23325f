module engine_control #(
  parameter int WATCHDOG_CYCLES = 65536,
  parameter int RESET_CYCLES    = 4,
  parameter int RECORD_LOG      = 4,
  // registered copies of the pipeline reset, one for each unit of the engine
  parameter int UNIT_RESETS     = 1
) (
  input  logic                    clk,
  input  logic                    rst,

  // descriptor FIFO write side
  input  logic                    rx_clk,
  input  logic                    rx_rst,
  input  logic                    desc_wr_en,
  input  zstd_pkg::frame_desc_t   desc_wr_data,
  output logic                    desc_wr_full,

  input  zstd_pkg::epoch_t        epoch_gray,
  output zstd_pkg::epoch_t        engine_epoch_gray,

  // watchdog limit from the register port, held from its toggle until the next write
  input  logic                    limit_toggle,
  input  logic [16:0]             limit_cycles,
  output logic [zstd_pkg::PAGES-1:0] page_free,

  // decode pipeline
  output logic                    pipe_rst,
  output logic [UNIT_RESETS-1:0]  unit_rst,
  output logic                    drop_segment,
  output zstd_pkg::frame_desc_t   job,
  output logic                    job_valid,
  input  logic                    job_ready,
  input  logic                    block_desc_taken,
  input  logic                    content_taken,
  input  logic                    content_end,
  input  logic                    out_room,
  input  logic                    segment_closed,
  input  logic                    frame_closed,
  input  zstd_pkg::tag_t          frame_closed_tag,
  input  zstd_pkg::status_t       frame_closed_status,

  output logic [3:0]              first_index,

  output logic                    frame_done,
  output zstd_pkg::tag_t          frame_done_tag,
  output zstd_pkg::status_t       frame_done_status,
  output logic                    watchdog_expired,
  output logic                    busy
);

  import zstd_pkg::*;

  function automatic logic [PAGES-1:0] page_mask(page_t [FRAME_PAGES-1:0] pages);
    logic [PAGES-1:0] mask = '0;
    for (int i = 0; i < FRAME_PAGES; i++) begin
      if (pages[i] < page_t'(PAGES)) mask[pages[i]] = 1'b1;
    end
    return mask;
  endfunction

  // descriptor FIFO
  frame_desc_t queued;
  logic        queue_empty, queue_pop, queue_full;

  async_fifo #(.WIDTH($bits(frame_desc_t)), .DEPTH_LOG(4)) desc_fifo (
    .wr_clk(rx_clk), .wr_rst(rx_rst), .wr_en(desc_wr_en), .wr_data(desc_wr_data),
    .wr_full(queue_full),
    .rd_clk(clk), .rd_rst(rst), .rd_en(queue_pop), .rd_data(queued), .rd_empty(queue_empty)
  );

  // A write during the pin reset would land in storage without moving the
  // pointer, so the port shows full until the reset ends.
  assign desc_wr_full = queue_full | rx_rst;

  // loss epoch
  epoch_t epoch_now, engine_epoch;

  sync_bits #(.WIDTH(EPOCH_BITS)) epoch_sync (
    .clk, .rst, .in(epoch_gray), .out(epoch_now)
  );

  assign engine_epoch_gray = engine_epoch;

  // frame record, oldest frame at the head
  localparam int RECORD_DEPTH = 2**RECORD_LOG;

  (* ram_style = "distributed" *) frame_desc_t record [RECORD_DEPTH];

  logic [RECORD_LOG:0] head, tail, issue;
  logic                record_empty, record_full;
  frame_desc_t         head_frame, issue_frame;

  assign record_empty = head == tail;
  assign record_full  = tail == {~head[RECORD_LOG], head[RECORD_LOG-1:0]};
  assign head_frame   = record[head[RECORD_LOG-1:0]];
  assign issue_frame  = record[issue[RECORD_LOG-1:0]];

  // control
  localparam int RESET_BITS = $clog2(RESET_CYCLES + 1);
  localparam logic [RESET_BITS-1:0] RESET_LAST = RESET_BITS'(RESET_CYCLES - 1);

  typedef enum logic [2:0] {S_RUN, S_RESET, S_DROP, S_DRAIN, S_REISSUE} state_t;

  state_t                state;
  logic                  for_epoch;
  logic [RESET_BITS-1:0] reset_count;
  logic                  epoch_moved, expired, restart;
  logic                  job_taken, head_done, head_drop, queue_drop;
  logic                  mark_failed;

  assign epoch_moved = epoch_now != engine_epoch;
  assign restart     = (state == S_RUN || state == S_REISSUE) && (epoch_moved || expired);
  assign mark_failed = state == S_RESET && reset_count == '0 && !for_epoch && !record_empty;

  always_comb begin
    job        = queued;
    job_valid  = 1'b0;
    queue_pop  = 1'b0;
    queue_drop = 1'b0;
    head_drop  = 1'b0;

    case (state)
      S_RUN: if (!restart && !queue_empty) begin
        if (queued.epoch != engine_epoch) begin
          queue_pop  = 1'b1;
          queue_drop = 1'b1;
        end else begin
          job_valid = !record_full;
          queue_pop = job_valid && job_ready;
        end
      end
      S_REISSUE: if (!restart && issue != tail) begin
        job       = issue_frame;
        job_valid = 1'b1;
      end
      S_DROP:  head_drop = !record_empty;
      S_DRAIN: if (!queue_empty && queued.epoch != epoch_now) begin
        queue_pop  = 1'b1;
        queue_drop = 1'b1;
      end
      default: ;
    endcase
  end

  assign job_taken = job_valid && job_ready;
  assign head_done = content_end && state != S_RESET && !record_empty;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state        <= S_RUN;
      for_epoch    <= 1'b0;
      reset_count  <= '0;
      engine_epoch <= '0;
    end else begin
      case (state)
        S_RUN, S_REISSUE: begin
          if (restart) begin
            state       <= S_RESET;
            for_epoch   <= epoch_moved;
            reset_count <= '0;
          end else if (state == S_REISSUE && issue == tail) begin
            state <= S_RUN;
          end
        end
        S_RESET: begin
          reset_count <= reset_count + 1'b1;
          if (reset_count == RESET_LAST) begin
            if (for_epoch) state <= S_DROP;
            else           state <= S_REISSUE;
          end
        end
        S_DROP: if (record_empty) state <= S_DRAIN;
        S_DRAIN: if (!queue_drop) begin
          engine_epoch <= epoch_now;
          state        <= S_RUN;
        end
        default: state <= S_RUN;
      endcase
    end
  end

  // Preset by the pin reset, so the pipeline reset is one flop output that
  // asserts with it and releases a cycle later. Each unit takes its own copy, a flop of its own
  // that the synthesis keeps, so no one reset net reaches every unit of the engine.
  logic pipe_rst_next;

  assign pipe_rst_next = restart || (state == S_RESET && reset_count != RESET_LAST);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) pipe_rst <= 1'b1;
    else     pipe_rst <= pipe_rst_next;
  end

  for (genvar u = 0; u < UNIT_RESETS; u++) begin : g_unit_rst
    logic copy;

    // keep on the process stops the synthesis from merging the copies into one flop
    (* keep *) always_ff @(posedge clk or posedge rst) begin
      if (rst) copy <= 1'b1;
      else     copy <= pipe_rst_next;
    end

    assign unit_rst[u] = copy;
  end

  // The segmenter loses its own abort output while it is held in reset, so
  // the open segment is dropped from here. The flop is high exactly in the cycles of S_RESET.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) drop_segment <= 1'b0;
    else     drop_segment <= pipe_rst_next;
  end

  // record pointers and contents
  logic                  record_we;
  logic [RECORD_LOG-1:0] record_waddr;
  frame_desc_t           record_wdata, failed_frame;

  always_comb begin
    failed_frame        = head_frame;
    failed_frame.length = '0;
    failed_frame.pages  = '1;
    failed_frame.status = ST_WATCHDOG;
  end

  assign record_we    = mark_failed || (state == S_RUN && job_taken);
  assign record_waddr = mark_failed ? head[RECORD_LOG-1:0] : tail[RECORD_LOG-1:0];
  assign record_wdata = mark_failed ? failed_frame : queued;

  always_ff @(posedge clk) begin
    if (record_we) record[record_waddr] <= record_wdata;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      head  <= '0;
      tail  <= '0;
      issue <= '0;
    end else begin
      if (head_done || head_drop) head <= head + 1'b1;

      if (state == S_RUN && job_taken) begin
        tail  <= tail + 1'b1;
        issue <= tail + 1'b1;
      end else if (state == S_RESET) begin
        issue <= head;
      end else if (state == S_REISSUE && job_taken) begin
        issue <= issue + 1'b1;
      end
    end
  end

  // page hand-back
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      page_free <= '0;
    end else begin
      page_free <= page_free
                 ^ ((head_done || head_drop || mark_failed) ? page_mask(head_frame.pages) : '0)
                 ^ (queue_drop ? page_mask(queued.pages) : '0);
    end
  end

  // watchdog limit
  // The register holds the limit stable from its toggle on, and a new write is at least one SPI
  // access (4 us) later, so the bus is taken two synchronizer cycles after the toggle is seen.
  localparam int WATCH_BITS = 17;

  logic                  limit_now, limit_seen;
  logic [WATCH_BITS-1:0] limit;

  sync_bits limit_sync (.clk, .rst, .in(limit_toggle), .out(limit_now));

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      limit_seen <= 1'b0;
      limit      <= WATCH_BITS'(WATCHDOG_CYCLES);
    end else if (limit_now != limit_seen) begin
      limit_seen <= limit_now;
      limit      <= limit_cycles;
    end
  end

`ifndef SYNTHESIS
  logic [WATCH_BITS-1:0] limit_before;

  always_ff @(posedge clk) begin
    limit_before <= limit_cycles;
    if (limit_now != limit_seen && limit_cycles != limit_before)
      $error("engine_control: watchdog limit changed while it was taken");
  end
`endif

  // watchdog
  logic [WATCH_BITS-1:0] watch_count;
  logic                  watching, progress;

  assign watching = (state == S_RUN || state == S_REISSUE) && !record_empty && out_room;
  assign progress = job_taken || block_desc_taken || content_taken;
  // A frame already ended by the watchdog is held to the reset limit, because a short register
  // limit could otherwise expire it again on every issue and never let its last segment out.
  // The choice is registered off the record read, and the count restarts whenever the head
  // moves, so a choice one cycle late never decides an expiry.
  logic [WATCH_BITS-1:0] head_limit;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) head_limit <= WATCH_BITS'(WATCHDOG_CYCLES);
    else     head_limit <= head_frame.status == ST_WATCHDOG ? WATCH_BITS'(WATCHDOG_CYCLES) : limit;
  end

  assign expired = watching && watch_count >= head_limit && !block_desc_taken && !content_taken;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)                      watch_count <= '0;
    else if (progress || restart) watch_count <= '0;
    else if (watching)            watch_count <= watch_count + 1'b1;
  end

  // segments of the head frame already committed
  // A watchdog frame ends with a last segment whose index follows these, so the controller sees
  // an unbroken sequence. Every segment but the last closes before the frame's content end.
  logic [3:0] head_segments;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      head_segments <= '0;
      first_index   <= '0;
    end else begin
      if (head_done || head_drop || state == S_RESET)
        head_segments <= '0;
      else if (segment_closed && !frame_closed)
        head_segments <= head_segments + 1'b1;

      // a segment that closed as the reset began is counted too, since its close reaches
      // the control a cycle late in the engine
      if (mark_failed && head_frame.status != ST_WATCHDOG)
        first_index <= head_segments + 4'(segment_closed && !frame_closed);
      else if (head_done || head_drop || (state == S_RESET && for_epoch))
        first_index <= '0;
    end
  end

  // events
  logic [3:0] closing;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      frame_done       <= 1'b0;
      watchdog_expired <= 1'b0;
      closing          <= '0;
    end else begin
      frame_done       <= frame_closed && state != S_RESET;
      watchdog_expired <= restart && !epoch_moved;
      if (state == S_RESET)
        closing <= '0;
      else
        closing <= closing + 4'(head_done) - 4'(frame_closed);
    end
  end

  always_ff @(posedge clk) begin
    frame_done_tag    <= frame_closed_tag;
    frame_done_status <= frame_closed_status;
  end

  // STATUS samples busy in ctrl_clk, and the OR can glitch low as head_done empties the record
  // and raises closing at the same edge, so busy leaves from a flop.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) busy <= 1'b0;
    else     busy <= !record_empty || !queue_empty || state != S_RUN || closing != '0;
  end

endmodule
