module zstd_offload_top #(
  parameter logic [31:0] VERSION = 32'h0001_0000
) (
  input  logic        ref_clk,
  input  logic        reset_n,

  input  logic        rx_fwd_clk,
  input  logic [7:0]  rx_data,
  output logic        rx_flow,

  output logic        tx_fwd_clk,
  output logic [15:0] tx_data,
  input  logic        tx_flow,

  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso,
  output logic        reboot_n
);

  import zstd_pkg::*;

  // clocks
  logic core_clk, ctrl_clk, sys_locked;
  logic tx_eclk, tx_clk, tx_locked, tx_clocks_ready;
  logic rx_eclk, rx_clk, rx_locked, rx_phase_dir, rx_phase_step;

  clocks clocks (
    .ref_clk, .rx_fwd_clk,
    .core_clk, .ctrl_clk, .sys_locked,
    .tx_pll_clk(tx_eclk), .tx_locked,
    .rx_pll_clk(rx_eclk), .rx_locked, .rx_phase_dir, .rx_phase_step
  );

  // resets
  // The pin is sampled by two flops in ctrl_clk, so it must be held low for 40 ns to be seen.
  logic pin_reset, device_rst;
  logic ctrl_rst, core_rst, tx_rst, tx_gear_rst, rx_rst;
  logic retrain_start;

  sync_bits #(.RESET_VALUE(1'b1)) pin_sync (
    .clk(ctrl_clk), .rst(!sys_locked), .in(!reset_n), .out(pin_reset)
  );

  assign device_rst = pin_reset || !sys_locked;

  reset_sync ctrl_reset    (.clk(ctrl_clk), .rst_in(device_rst), .rst_out(ctrl_rst));
  reset_sync core_reset    (.clk(core_clk), .rst_in(device_rst), .rst_out(core_rst));
  reset_sync rx_reset      (.clk(rx_clk), .rst_in(device_rst), .rst_out(rx_rst));

  // A TX PLL unlock after the first lock is a link loss, not a reset: the merge and the output
  // FIFO read pointers keep their state, only the gearing restarts, and the epoch step discards
  // the segments of the frames in flight.
  logic tx_started, tx_lost, tx_lost_seen, tx_lost_pulse;

  always_ff @(posedge ctrl_clk or posedge device_rst) begin
    if (device_rst) begin
      tx_started   <= 1'b0;
      tx_lost_seen <= 1'b0;
    end else begin
      if (tx_clocks_ready) tx_started <= 1'b1;
      tx_lost_seen <= tx_lost;
    end
  end

  assign tx_lost       = tx_started && !tx_clocks_ready;
  assign tx_lost_pulse = tx_lost && !tx_lost_seen;

  reset_sync tx_reset      (.clk(tx_clk), .rst_in(device_rst || !tx_started), .rst_out(tx_rst));
  reset_sync tx_gear_reset (.clk(tx_clk), .rst_in(tx_rst || retrain_start || !tx_clocks_ready),
                            .rst_out(tx_gear_rst));

  // inbound link
  logic                        rx_clocks_ready, rx_link_reset, rx_hold;
  logic [31:0]                 rx_nibbles, rx_word;
  logic                        rx_aligned, rx_realign, framing_realign;

  rx_phy rx_phy (
    .pll_clk(rx_eclk), .pll_locked(rx_locked), .sync_clk(ctrl_clk), .sync_rst(ctrl_rst),
    .hold(rx_hold), .clocks_ready(rx_clocks_ready), .rx_clk, .rx_rst, .link_reset(rx_link_reset),
    .rx_data, .nibbles(rx_nibbles)
  );

  rx_align rx_align (
    .clk(rx_clk), .rst(rx_rst), .link_reset(rx_link_reset), .nibbles(rx_nibbles),
    .realign(rx_realign), .word(rx_word), .aligned(rx_aligned),
    .phase_step(rx_phase_step), .phase_direction(rx_phase_dir)
  );

  logic        frame_start, frame_data_valid, frame_finish, frame_crc_good, frame_cancel, no_slot;
  tag_t        frame_tag;
  logic [13:0] frame_length;
  logic [11:0] frame_data_index;
  logic [31:0] frame_data_word;

  rx_framer rx_framer (
    .clk(rx_clk), .rst(rx_rst), .link_reset(rx_link_reset), .aligned(rx_aligned), .word(rx_word),
    .realign(framing_realign),
    .start(frame_start), .start_tag(frame_tag), .start_length(frame_length),
    .data_valid(frame_data_valid), .data_index(frame_data_index), .data_word(frame_data_word),
    .finish(frame_finish), .crc_good(frame_crc_good), .cancel(frame_cancel)
  );

  logic                              accept_request, accept_acknowledge, dispatch_ready;
  logic [EPOCH_BITS:0]               accept_word;
  logic [ENGINES-1:0]                fb_wr_en, desc_wr_en, desc_wr_full;
  fb_addr_t                          fb_wr_addr;
  logic [31:0]                       fb_wr_data;
  frame_desc_t                       desc_wr_data;
  logic [ENGINES-1:0][PAGES-1:0]     page_free;
  logic                              event_valid, event_full;
  ctrl_pkg::transfer_event_t         event_data;

  // receive bus stages, out to the engines and back with their full flags
  localparam int RX_BUS_STAGES  = 2;
  localparam int RX_FULL_STAGES = 2;

  rx_dispatch #(.FULL_LAG(RX_BUS_STAGES + 1 + RX_FULL_STAGES)) rx_dispatch (
    .clk(rx_clk), .rst(rx_rst), .link_reset(rx_link_reset), .aligned(rx_aligned),
    .start(frame_start), .start_tag(frame_tag), .start_length(frame_length),
    .data_valid(frame_data_valid), .data_index(frame_data_index), .data_word(frame_data_word),
    .finish(frame_finish), .crc_good(frame_crc_good), .cancel(frame_cancel), .no_slot,
    .accept_request, .accept_word, .accept_acknowledge,
    .fb_wr_en, .fb_wr_addr, .fb_wr_data, .desc_wr_en, .desc_wr_data, .desc_wr_full, .page_free,
    .ready(dispatch_ready),
    .event_valid, .event_data, .event_full
  );

  // receive bus across the die
  // A push shows in the dispatcher's full flags only after the bus, the queue's write pointer and
  // the return stages, so the dispatcher counts a descriptor on its way as taking a slot.
  localparam int RX_BUS_BITS = ENGINES + $bits(fb_addr_t) + 32 + ENGINES + $bits(frame_desc_t);

  logic [ENGINES-1:0] engine_fb_wr_en, engine_desc_wr_en, engine_desc_wr_full;
  fb_addr_t           engine_fb_wr_addr;
  logic [31:0]        engine_fb_wr_data;
  frame_desc_t        engine_desc_wr_data;

  pipe_delay #(.WIDTH(RX_BUS_BITS), .STAGES(RX_BUS_STAGES)) rx_bus (
    .clk(rx_clk),
    .in({fb_wr_en, fb_wr_addr, fb_wr_data, desc_wr_en, desc_wr_data}),
    .out({engine_fb_wr_en, engine_fb_wr_addr, engine_fb_wr_data, engine_desc_wr_en, engine_desc_wr_data})
  );

  pipe_delay #(.WIDTH(ENGINES), .STAGES(RX_FULL_STAGES)) rx_full (
    .clk(rx_clk), .in(engine_desc_wr_full), .out(desc_wr_full)
  );

  // a queue ignores a push while it is full, and the frame would never end
`ifndef SYNTHESIS
  always_ff @(posedge rx_clk or posedge rx_rst) begin
    if (rx_rst) begin
    end else if (|(engine_desc_wr_en & engine_desc_wr_full)) begin
      $error("zstd_offload_top: a descriptor was pushed into a full queue and is lost");
    end
  end
`endif

  // engines
  epoch_t                              epoch_gray, flush_release_gray, flushed_epoch_gray;
  logic [ENGINES-1:0][EPOCH_BITS-1:0]  engine_epoch_gray;
  logic [ENGINES-1:0]                  watchdog_expired, engine_busy;
  logic [ENGINES-1:0]                  segment_valid, segment_ready;
  logic [ENGINES-1:0][63:0]            segment_data;
  logic [ENGINES-1:0][7:0]             segment_check;
  logic                                watchdog_limit_toggle;
  logic [16:0]                         watchdog_limit;

  for (genvar index = 0; index < ENGINES; index++) begin : gen_engine
    logic        out_avail, out_rd_en, middle_valid, middle_ready, out_ready;
    logic [63:0] out_rd_data;
    logic [7:0]  out_rd_check;
    logic [71:0] middle_data;
    logic        frame_done;
    tag_t        frame_done_tag;
    status_t     frame_done_status;

    engine engine (
      .core_clk, .core_rst, .rx_clk, .rx_rst, .tx_clk, .tx_rst,
      .fb_wr_en(engine_fb_wr_en[index]), .fb_wr_addr(engine_fb_wr_addr),
      .fb_wr_data(engine_fb_wr_data),
      .desc_wr_en(engine_desc_wr_en[index]), .desc_wr_data(engine_desc_wr_data),
      .desc_wr_full(engine_desc_wr_full[index]),
      .page_free(page_free[index]),
      .epoch_gray, .engine_epoch_gray(engine_epoch_gray[index]),
      .watchdog_limit_toggle, .watchdog_limit,
      .out_avail, .out_rd_en, .out_rd_data, .out_rd_check,
      .frame_done, .frame_done_tag, .frame_done_status,
      .watchdog_expired(watchdog_expired[index]), .busy(engine_busy[index])
    );

    // transmit bus across the die, two registered slices per engine
    assign out_rd_en = out_avail && out_ready;

    pipe_slice #(.WIDTH(72)) near (
      .clk(tx_clk), .rst(tx_rst),
      .in_valid(out_avail), .in_ready(out_ready), .in_data({out_rd_check, out_rd_data}),
      .out_valid(middle_valid), .out_ready(middle_ready), .out_data(middle_data)
    );

    pipe_slice #(.WIDTH(72)) far (
      .clk(tx_clk), .rst(tx_rst),
      .in_valid(middle_valid), .in_ready(middle_ready), .in_data(middle_data),
      .out_valid(segment_valid[index]), .out_ready(segment_ready[index]),
      .out_data({segment_check[index], segment_data[index]})
    );

    // frames end in the in-flight table when their last segment leaves
    wire unused = &{1'b0, frame_done, frame_done_tag, frame_done_status};
  end

  // outbound link
  logic        pair_ready, pair_retrain;
  logic [1:0]  pair_state;
  logic [63:0] tx_word;
  logic        report_empty, report_rd_en;
  tag_t        report_tag;
  status_t     report_status;

  tx_flow tx_pair (
    .clk(tx_clk), .rst(tx_rst), .line(tx_flow),
    .ready(pair_ready), .retrain(pair_retrain), .state(pair_state)
  );

  // A retrain resets the gearing once, between segments, so the segment in flight leaves whole.
  // The merge sees the pair as not ready until then, and the reset waits for eight cycles without
  // a segment word, longer than the last CRC word takes through tx_phy and the serializers.
  logic       retrain_seen, retrain_pending, merge_sending;
  logic [2:0] quiet_count;

  always_ff @(posedge tx_clk or posedge tx_rst) begin
    if (tx_rst) begin
      retrain_seen    <= 1'b0;
      retrain_pending <= 1'b0;
      retrain_start   <= 1'b0;
      quiet_count     <= '0;
    end else begin
      retrain_seen  <= pair_retrain;
      retrain_start <= retrain_pending && !retrain_start && !merge_sending && quiet_count == 3'd7;

      if (retrain_start)                      retrain_pending <= 1'b0;
      else if (pair_retrain && !retrain_seen) retrain_pending <= 1'b1;

      if (merge_sending)            quiet_count <= '0;
      else if (quiet_count != 3'd7) quiet_count <= quiet_count + 1'b1;
    end
  end

  // After every gearing reset the merge starts nothing until 40 idle words in a row (320 ns) have
  // left. After a TX PLL unlock the controller must align on the restarted lanes, which first
  // carry the rest of the segment that the unlock cut, and a flush sent at once would leave it
  // no idle words to align on.
  localparam int SETTLE_CYCLES = 40;

  logic [5:0] settle_count;
  logic       merge_pair_ready;

  always_ff @(posedge tx_clk or posedge tx_gear_rst) begin
    if (tx_gear_rst)
      settle_count <= '0;
    else if (settle_count != 6'(SETTLE_CYCLES))
      settle_count <= tx_word == TX_IDLE_A || tx_word == TX_IDLE_B ? settle_count + 1'b1 : '0;
  end

  // The pair state crosses to the merge through a flop on the merge side, so no logic of the
  // flow-control pair shares a path with the merge's send decisions. The pause then reaches the
  // merge one tx_clk cycle (8 ns) later than the pair's two synchronizer flops alone.
  always_ff @(posedge tx_clk or posedge tx_gear_rst) begin
    if (tx_gear_rst) merge_pair_ready <= 1'b0;
    else             merge_pair_ready <= pair_ready && settle_count == 6'(SETTLE_CYCLES) && !retrain_pending;
  end

  tx_merge tx_merge (
    .clk(tx_clk), .rst(tx_rst),
    .segment_valid, .segment_ready, .segment_data, .segment_check,
    .epoch_gray, .flush_release_gray, .flushed_epoch_gray,
    .pair_ready(merge_pair_ready), .gear_rst(tx_gear_rst), .word(tx_word), .sending(merge_sending),
    .ctrl_clk, .ctrl_rst, .report_rd_en, .report_empty, .report_tag, .report_status
  );

  tx_phy tx_phy (
    .pll_clk(tx_eclk), .pll_locked(tx_locked), .sync_clk(ctrl_clk), .sync_rst(ctrl_rst),
    .clocks_ready(tx_clocks_ready), .tx_clk, .gear_rst(tx_gear_rst), .word(tx_word),
    .tx_data, .tx_fwd_clk
  );

  // control
  logic                                  retrain_request, loss, status_locked, status_aligned;
  logic                                  accept, flushing, snapshot;
  logic [1:0]                            status_tx_pair;
  logic [63:0]                           open_tags;
  logic [ctrl_pkg::COUNTERS-1:0][31:0]   counters;
  logic [4:0]                            log_count, log_head_index, log_pop_index;
  ctrl_pkg::log_entry_t                  log_head;
  logic                                  log_pop;
  logic                                  flash_refused;
  logic [5:0]                            flash_refused_command;

  ctrl_link_monitor link_monitor (
    .clk(ctrl_clk), .rst(ctrl_rst),
    .rx_clk, .rx_rst, .rx_pll_locked(rx_locked), .rx_aligned, .rx_ready(dispatch_ready),
    .rx_hold, .rx_flow,
    .accept_request, .accept_word, .accept_acknowledge,
    .epoch_gray, .engine_epoch_gray, .flush_release_gray, .flushed_epoch_gray,
    .tx_flow,
    .retrain_request(retrain_request || tx_lost_pulse), .loss, .status_locked, .status_aligned, .accept,
    .status_tx_pair, .flushing
  );

  ctrl_inflight inflight (
    .clk(ctrl_clk), .rst(ctrl_rst),
    .rx_clk, .rx_rst, .event_valid, .event_data, .event_full,
    .report_empty, .report_rd_en, .report_tag, .report_status,
    .core_clk, .core_rst, .watchdog_expired,
    .epoch_gray, .flushing, .loss,
    .snapshot, .open_tags, .counters, .log_count, .log_head, .log_head_index, .log_pop,
    .log_pop_index, .flash_refused, .flash_refused_command
  );

  logic        spi_read_start, spi_read_done, spi_write;
  logic [6:0]  spi_address;
  logic [31:0] spi_write_data, spi_read_data, port_read_data;

  ctrl_spi spi (
    .clk(ctrl_clk), .rst(ctrl_rst), .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso,
    .read_start(spi_read_start), .read_done(spi_read_done), .write(spi_write),
    .address(spi_address), .write_data(spi_write_data), .read_data(port_read_data)
  );

  ctrl_registers #(.VERSION(VERSION)) registers (
    .clk(ctrl_clk), .rst(ctrl_rst),
    .read_start(spi_read_start), .read_done(spi_read_done), .write(spi_write),
    .address(spi_address), .write_data(spi_write_data), .read_data(spi_read_data),
    .rx_pll_locked(status_locked), .aligned(status_aligned), .accept, .tx_pair(status_tx_pair),
    .flushing, .engine_busy, .epoch_gray, .tx_pll_locked(tx_locked), .sys_pll_locked(sys_locked),
    .open_tags, .counters, .log_count, .log_head, .log_head_index, .log_pop, .log_pop_index,
    .retrain_request, .snapshot, .watchdog_limit_toggle, .watchdog_limit
  );

  // configuration flash
  logic [31:0] flash_read_data;
  logic        flash_clock_out;

  ctrl_flash flash (
    .clk(ctrl_clk), .rst(ctrl_rst),
    .read_start(spi_read_start), .read_done(spi_read_done), .write(spi_write),
    .address(spi_address), .write_data(spi_write_data), .read_data(flash_read_data),
    .flash_clock(flash_clock_out), .flash_cs_n, .flash_mosi, .flash_miso, .reboot_n,
    .refused(flash_refused), .refused_command(flash_refused_command)
  );

  assign port_read_data = spi_address inside {[7'h18:7'h1F]} ? flash_read_data : spi_read_data;

  // the configuration clock pin is released while ctrl_clk is in reset
  USRMCLK flash_clock (.USRMCLKI(flash_clock_out), .USRMCLKTS(ctrl_rst));

  // a start word that finds no descriptor slot takes the alignment-loss path, so its tag ends
  // with the LINK_LOST flush instead of waiting for the next loss
  assign rx_realign = framing_realign || no_slot;

  wire unused = &{1'b0, rx_clocks_ready, pair_state};

endmodule
