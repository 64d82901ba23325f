module ctrl_inflight (
  input  logic                                   clk,
  input  logic                                   rst,

  // transfer events from the dispatcher
  input  logic                                   rx_clk,
  input  logic                                   rx_rst,
  input  logic                                   event_valid,
  input  ctrl_pkg::transfer_event_t              event_data,
  output logic                                   event_full,

  // last segments sent, from the merge
  input  logic                                   report_empty,
  output logic                                   report_rd_en,
  input  zstd_pkg::tag_t                         report_tag,
  input  zstd_pkg::status_t                      report_status,

  // engine watchdogs
  input  logic                                   core_clk,
  input  logic                                   core_rst,
  input  logic [zstd_pkg::ENGINES-1:0]           watchdog_expired,

  // link monitor
  input  zstd_pkg::epoch_t                       epoch_gray,
  input  logic                                   flushing,
  input  logic                                   loss,

  // registers
  input  logic                                   snapshot,
  output logic [63:0]                            open_tags,
  output logic [ctrl_pkg::COUNTERS-1:0][31:0]    counters,
  output logic [4:0]                             log_count,
  output ctrl_pkg::log_entry_t                   log_head,
  output logic [4:0]                             log_head_index,
  input  logic                                   log_pop,
  input  logic [4:0]                             log_pop_index,

  // refused flash commands
  input  logic                                   flash_refused,
  input  logic [5:0]                             flash_refused_command
);

  import zstd_pkg::*;
  import ctrl_pkg::*;

  // transfer events
  transfer_event_t rx_event;
  logic            rx_empty, rx_take;

  async_fifo #(.WIDTH($bits(transfer_event_t)), .DEPTH_LOG(4)) events (
    .wr_clk(rx_clk), .wr_rst(rx_rst), .wr_en(event_valid), .wr_data(event_data), .wr_full(event_full),
    .rd_clk(clk), .rd_rst(rst), .rd_en(rx_take), .rd_data(rx_event), .rd_empty(rx_empty)
  );

  // watchdog pulses cross as toggles
  logic [ENGINES-1:0] watchdog_toggle, watchdog_now, watchdog_seen;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) watchdog_toggle <= '0;
    else          watchdog_toggle <= watchdog_toggle ^ watchdog_expired;
  end

  sync_bits #(.WIDTH(ENGINES)) watchdog_sync (.clk, .rst, .in(watchdog_toggle), .out(watchdog_now));

  always_ff @(posedge clk or posedge rst) begin
    if (rst) watchdog_seen <= '0;
    else     watchdog_seen <= watchdog_now;
  end

  // sweep of tags left open by an older epoch, started when a flush completes
  logic       flushing_seen, sweeping;
  logic [5:0] sweep_tag;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) flushing_seen <= 1'b0;
    else     flushing_seen <= flushing;
  end

  // one table operation per cycle: transfer event, else report, else sweep
  // Accept returns while the sweep runs, so a start can find its tag still open from an older
  // epoch. That frame has had its LINK_LOST segment, and it is ended in the same cycle.
  logic       open [64];
  logic [1:0] engine_of [64];
  epoch_t     epoch_of [64];

  logic    start_take, report_take, sweep_take, closing, close_open;
  tag_t    close_tag;
  epoch_t  close_epoch;
  status_t close_status;

  assign rx_take      = !rx_empty;
  assign start_take   = rx_take && rx_event.start;
  assign report_take  = rx_empty && !report_empty;
  assign sweep_take   = rx_empty && report_empty && sweeping;
  assign report_rd_en = report_take;

  assign close_tag   = rx_take ? rx_event.tag : report_take ? report_tag : sweep_tag;
  assign close_epoch = rx_take ? rx_event.epoch : epoch_gray;

  always_comb begin
    if (report_take) close_status = report_status;
    else             close_status = ST_LINK_LOST;
  end

  assign close_open = open[close_tag] && (report_take || epoch_of[close_tag] != close_epoch);
  assign closing    = (start_take || report_take || sweep_take) && close_open;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int t = 0; t < 64; t++) open[t] <= 1'b0;
      sweeping  <= 1'b0;
      sweep_tag <= '0;
    end else begin
      if (closing)    open[close_tag]    <= 1'b0;
      if (start_take) open[rx_event.tag] <= 1'b1;

      if (flushing_seen && !flushing) begin
        sweeping  <= 1'b1;
        sweep_tag <= '0;
      end else if (sweep_take) begin
        sweep_tag <= sweep_tag + 1'b1;
        if (sweep_tag == 6'd63) sweeping <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_take) begin
      engine_of[rx_event.tag] <= rx_event.engine;
      epoch_of[rx_event.tag]  <= rx_event.epoch;
    end
  end

  always_comb begin
    for (int t = 0; t < 64; t++) open_tags[t] = open[t];
  end

  // counters and snapshots
  logic [COUNTERS-1:0]       count_up;
  logic [COUNTERS-1:0][31:0] running;

  always_comb begin
    count_up                   = '0;
    count_up[COUNT_FRAMES_IN]  = start_take;
    count_up[COUNT_CRC_ERRORS] = rx_take && !rx_event.start && rx_event.status == ST_LINK_CRC;
    count_up[COUNT_GOOD]       = closing && close_status == ST_GOOD;
    count_up[COUNT_UNCHECKED]  = closing && close_status == ST_UNCHECKED;
    count_up[COUNT_ERROR]      = closing && close_status != ST_GOOD && close_status != ST_UNCHECKED;
    count_up[COUNT_LOSSES]     = loss;
  end

  // two engines can expire in one cycle
  logic [1:0] expiries;

  always_comb begin
    expiries = '0;
    for (int e = 0; e < ENGINES; e++) expiries = expiries + 2'(watchdog_now[e] ^ watchdog_seen[e]);
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      running  <= '0;
      counters <= '0;
    end else begin
      for (int c = 0; c < COUNTERS; c++) running[c] <= running[c] + 32'(count_up[c]);
      running[COUNT_WATCHDOGS] <= running[COUNT_WATCHDOGS] + 32'(expiries);
      if (snapshot) counters <= running;
    end
  end

  // error log, the oldest entry is replaced when full
  log_entry_t       log_entries [LOG_DEPTH];
  logic [4:0]       log_tail;
  logic             log_push, log_full, log_pop_ok, frame_push;
  log_entry_t       log_new;

  // A refused flash command waits for a cycle without a frame entry. Refusals come at most one
  // per register write, so one waiting entry is enough.
  localparam status_t FLASH_REFUSED = status_t'(4'hF);

  logic       flash_waiting;
  logic [5:0] flash_command;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      flash_waiting <= 1'b0;
      flash_command <= '0;
    end else if (flash_refused) begin
      flash_waiting <= 1'b1;
      flash_command <= flash_refused_command;
    end else if (!frame_push) begin
      flash_waiting <= 1'b0;
    end
  end

  assign frame_push = closing && count_up[COUNT_ERROR];
  assign log_push   = frame_push || flash_waiting;
  assign log_count  = log_tail - log_head_index;
  assign log_full   = log_count == 5'(LOG_DEPTH);
  assign log_pop_ok = log_pop && log_pop_index == log_head_index && log_count != '0;
  assign log_head   = log_entries[log_head_index[3:0]];

  always_comb begin
    log_new.tag    = close_tag;
    log_new.status = close_status;
    log_new.engine = engine_of[close_tag];
    if (!frame_push) begin
      log_new.tag    = flash_command;
      log_new.status = FLASH_REFUSED;
      log_new.engine = 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (log_push) log_entries[log_tail[3:0]] <= log_new;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      log_tail       <= '0;
      log_head_index <= '0;
    end else begin
      if (log_push) log_tail <= log_tail + 1'b1;
      if ((log_push && log_full) || log_pop_ok) log_head_index <= log_head_index + 1'b1;
    end
  end

endmodule
