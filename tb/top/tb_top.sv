module tb_top;

  import zstd_pkg::*;

  localparam int KIND_FRAMING = 1;
  localparam int KIND_PREFIX = 2;
  localparam int KIND_REFUSED = 3;
  localparam int TX_READY = 0;
  localparam int TX_HELD = 1;
  localparam int TX_RANDOM = 2;
  localparam int TX_DRIP = 3;
  localparam real BOARD_NS = 10.0;
  localparam real PAUSE_BOUND_NS = 600.0;
  // longer than the engine watchdog (874 us), which bounds a frame that makes no progress
  localparam real QUIET_LIMIT_NS = 1000000.0;
  localparam real SPI_HALF_NS = 50.0;

  logic        ref_clk = 1'b0;
  logic        reset_n = 1'b0;
  logic        rx_fwd_clk = 1'b0;
  logic [7:0]  rx_data;
  logic        rx_flow;
  logic        tx_fwd_clk;
  logic [15:0] tx_data;
  logic        tx_flow = 1'b1;
  logic        spi_sck = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        spi_miso;
  logic        flash_cs_n;
  logic        flash_mosi;
  logic        flash_miso;
  logic        reboot_n;

  zstd_offload_top dut (
    .ref_clk, .reset_n, .rx_fwd_clk, .rx_data, .rx_flow, .tx_fwd_clk, .tx_data, .tx_flow,
    .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso, .flash_cs_n, .flash_mosi, .flash_miso, .reboot_n
  );

  // frames and their expected segments
  /* verilator lint_off DECLFILENAME */
  class frame_record;
    string       name;
    int          tag;
    int          status;
    int          kind;
    logic [31:0] words [$];
    int          segment_start [$];
    int          segment_size [$];
    logic [63:0] segment_words [$];
  endclass
  /* verilator lint_on DECLFILENAME */

  frame_record frames [$];

  // tag state seen by the controller
  logic tag_open [64];
  int   tag_frame [64];
  int   tag_next [64];
  logic tag_lost [64];
  logic tag_doomed [64];
  logic tag_refused [64];
  int   open_count = 0;
  string       scenario = "-";
  string       inject = "";

  function automatic string case_of_tag(int tag);
    if (tag < 0 || tag > 63 || tag_frame[tag] < 0) return "-";
    return frames[tag_frame[tag]].name;
  endfunction

  function automatic string status_name(int status);
    status_t value = status_t'(status);
    return value.name();
  endfunction

  string coverage_file = "";
  logic  show_segments = 1'b0;

  // counts and figures reported by the bound monitors
  int    notes [string];
  int    figures [string];
  logic  window_fault = 1'b0;

  // the framer's link error count, kept by link_error_monitor
  int    link_errors;

  initial link_errors = -1;

  // stored bits to flip in the output fifos (output_fault_hook), in a header or a content word
  int    output_faults_left;
  logic  output_fault_header = 1'b0;
  int    output_fault_bit = 0;
  int    refused_segments = 0;

  // No valid frame reaches the minimum watchdog limit, so the expiry is tested below it with
  // the register's clamp forced off (limit_floor_hook).
  logic  limit_floor_off = 1'b0;

  function automatic void note(string name);
    if (notes.exists(name)) notes[name]++;
    else notes[name] = 1;
  endfunction

  function automatic void record(string name, int value);
    figures[name] = value;
    $display("tb_top: %s = %0d at %0.1f us", name, value, $realtime / 1000.0);
  endfunction

  function automatic void record_maximum(string name, int value);
    if (!figures.exists(name) || value > figures[name]) figures[name] = value;
  endfunction

  function automatic void fail(string name, string message);
`ifdef TBTOP_COVERAGE
    // $fatal aborts before Verilator saves the coverage, so a failing run saves it here
    if (coverage_file != "") $c("Verilated::threadContextp()->coveragep()->write(", coverage_file, ".c_str());");
`endif
    $fatal(1, "FAIL tb_top %s %s: %s", scenario, name, message);
  endfunction

  // drifting clocks
  real ref_ppm = 0.0;
  real link_ppm = 0.0;

  function automatic real wander(real ppm);
    real step = (real'($urandom_range(2000)) - 1000.0) / 100.0;
    ppm = ppm + step;
    if (ppm > 100.0) ppm = 100.0;
    if (ppm < -100.0) ppm = -100.0;
    return ppm;
  endfunction

  initial begin
    ref_ppm = wander(0.0) * 5.0;
    link_ppm = wander(0.0) * 5.0;
    forever begin
      #1000;
      ref_ppm = wander(ref_ppm);
      link_ppm = wander(link_ppm);
    end
  end

  // A reference phase step of 3 ns unlocks the TX PLL model and not the system PLL model,
  // whose phase detector compares half as often. Steps 1 us apart keep the TX PLL unlocked.
  real ref_shift = 0.0;
  int  ref_steps_left = 0;

  initial begin
    forever begin
      #1000;
      if (ref_steps_left > 0) begin
        ref_shift = 3.0;
        ref_steps_left--;
      end
    end
  end

  // edges are placed on an absolute grid so the rounding to picoseconds never accumulates
  initial begin
    real edge_time;
    edge_time = 0.0;
    forever begin
      edge_time = edge_time + 5.0 * (1.0 + ref_ppm * 1.0e-6) + ref_shift;
      ref_shift = 0.0;
      #(edge_time - $realtime);
      ref_clk = ~ref_clk;
    end
  end


  int transfers_started = 0;
  int segments_received = 0;
  int own_segments = 0;
  int frames_ended = 0;
  int lost_ended = 0;
  int lost_ignored = 0;
  int losses = 0;
  int held_words = 0;
  int tx_pauses = 0;
  realtime last_progress = 0.0;

  // rate and latency measurement
  int      measure_skip = -1;
  longint  line_words = 0;
  longint  busy_words = 0;
  longint  end_line [$];
  longint  end_busy [$];
  realtime transfer_end [64];
  realtime first_word_time [64];
  int      rx_paused_words = 0;
  int      start_paused [$];
  int      end_paused [$];

  initial begin
    for (int t = 0; t < 64; t++) begin
      tag_open[t] = 1'b0;
      tag_frame[t] = -1;
      tag_next[t] = 0;
      tag_lost[t] = 1'b0;
      tag_doomed[t] = 1'b0;
      tag_refused[t] = 1'b0;
    end
  end

  // link loss bookkeeping
  logic    window_open = 1'b0;
  logic    window_busy = 1'b0;
  realtime window_start = 0.0;
  logic    window_strict = 1'b0;
  logic    flush_pending = 1'b0;

  // the first ready sample after a loss, once the rx pair has left ready
  typedef enum int {REUSE_IDLE, REUSE_WAIT_PAUSE, REUSE_WAIT_READY} reuse_watch_t;

  reuse_watch_t reuse_watch = REUSE_IDLE;

  function automatic void loss_event(logic strict = 1'b1);
    for (int t = 0; t < 64; t++) if (tag_open[t]) tag_lost[t] = 1'b1;
    reuse_watch = REUSE_WAIT_PAUSE;
    window_open = 1'b1;
    window_busy = 1'b0;
    window_start = $realtime;
    window_strict = strict;
    flush_pending = 1'b1;
    losses++;
  endfunction

  // Frame ends at the pins since the device reset, which check_record compares with the
  // counters and the error log. A transfer that the device may discard leaves no record there.
  int   starts_counted = 0;
  int   starts_uncounted = 0;
  int   ended_good = 0;
  int   ended_unchecked = 0;
  int   error_tags [$];
  int   error_statuses [$];

  function automatic void close_tag(int tag, int status);
    tag_open[tag] = 1'b0;
    open_count--;
    frames_ended++;
    last_progress = $realtime;
    if (status == int'(ST_GOOD)) begin
      ended_good++;
    end else if (status == int'(ST_UNCHECKED)) begin
      ended_unchecked++;
    end else begin
      error_tags.push_back(tag);
      error_statuses.push_back(status);
    end
  endfunction

  // rx pair as the controller sees it
  typedef enum int {PAIR_PAUSE, PAIR_READY, PAIR_RETRAIN} pair_t;

  logic    rx_flow_seen;
  realtime flow_edge [3];
  int      pause_seen = 0;
  logic    in_reset = 1'b1;
  realtime reset_start = 0.0;

  initial for (int i = 0; i < 3; i++) flow_edge[i] = -1.0e9;

  always @(posedge rx_flow or negedge rx_flow) rx_flow_seen <= #(BOARD_NS) rx_flow;

  realtime rx_pause_time = -1.0e9;

  function automatic void flow_transition();
    flow_edge[2] = flow_edge[1];
    flow_edge[1] = flow_edge[0];
    flow_edge[0] = $realtime;
    if (!rx_flow_seen && $realtime - flow_edge[1] >= 320.0) rx_pause_time = $realtime;
  endfunction

  always @(posedge rx_flow_seen or negedge rx_flow_seen) flow_transition();

  function automatic pair_t rx_pair();
    if ($realtime - flow_edge[2] < 1000.0) return PAIR_RETRAIN;
    if (!rx_flow_seen) return PAIR_PAUSE;
    if ($realtime - flow_edge[0] >= 320.0) return PAIR_READY;
    return PAIR_PAUSE;
  endfunction

  // configuration flash, clocked from the USRMCLK model
  localparam logic [6:0] FLASH_STATUS = 7'h1B;
  localparam realtime    REBOOT_MIN_NS = 1000.0;

  logic flash_clock;

  assign flash_clock = dut.flash_clock.mclk;

  flash_model flash (.clock(flash_clock), .select_n(flash_cs_n), .data_in(flash_mosi), .data_out(flash_miso));

  always @(posedge flash.faulted) fail("flash", flash.fault);

  // PROGRAMN pulses are counted, and one without a reboot request fails
  int      reboots = 0;
  logic    reboot_expected = 1'b0;
  realtime reboot_fall = 0.0;
  realtime reboot_width = 0.0;

  function automatic void reboot_falls();
    if (!in_reset && !reboot_expected) fail("flash", "reboot_n fell without a reboot request");
    reboot_fall = $realtime;
  endfunction

  function automatic void reboot_rises();
    if (!reboot_expected) return;
    reboot_width = $realtime - reboot_fall;
    if (reboot_width < REBOOT_MIN_NS)
      fail("flash", $sformatf("reboot_n low for %0.0f ns, below %0.0f ns", reboot_width, REBOOT_MIN_NS));
    reboots++;
  endfunction

  always @(negedge reboot_n) reboot_falls();
  always @(posedge reboot_n) reboot_rises();

  task automatic flash_step(string step);
    int          address, value, count, limit;
    logic [31:0] status;
    realtime     start;
    case (step)
      "flash_idle": begin
        limit = read_number();
        start = $realtime;
        spi_access({1'b1, FLASH_STATUS}, 32'd0, 48, status);
        while (status[0]) begin
          if ($realtime - start > real'(limit) * 1000.0)
            fail("flash", $sformatf("flash controller still busy after %0d us", limit));
          spi_access({1'b1, FLASH_STATUS}, 32'd0, 48, status);
        end
        if (flash.busy()) fail("flash", "the flash controller shows idle while the flash is busy");
        $display("tb_top: flash status %h after %0.1f us", status, ($realtime - start) / 1000.0);
      end
      "flash_byte": begin
        address = read_number();
        value = read_number();
        if (flash.content(address) != 8'(value))
          fail("flash", $sformatf("flash byte %06h is %02h, expected %02h", address, flash.content(address), value));
      end
      "flash_preset": begin
        address = read_number();
        count = read_number();
        for (int i = 0; i < count; i++)
          if (flash.content(address + i) != flash.preset(address + i))
            fail("flash", $sformatf("flash byte %06h changed to %02h", address + i, flash.content(address + i)));
      end
      "flash_counts": begin
        value = read_number();
        count = read_number();
        if (flash.programs != value || flash.erases != count)
          fail("flash", $sformatf("flash saw %0d programs and %0d erases, expected %0d and %0d", flash.programs,
                                  flash.erases, value, count));
      end
      "expect_reboot": reboot_expected = 1'b1;
      "wait_reboot": begin
        limit = read_number();
        start = $realtime;
        while (reboots == 0) begin
          if ($realtime - start > real'(limit) * 1000.0) fail("flash", $sformatf("no reboot pulse within %0d us", limit));
          #100;
        end
        reboot_expected = 1'b0;
        $display("tb_top: reboot_n pulse of %0.0f ns", reboot_width);
      end
      default: fail("-", $sformatf("unknown flash step %s", step));
    endcase
  endtask

  // tx pair state
  int      tx_mode = TX_READY;
  logic    retraining = 1'b0;
  realtime retrain_start = -1.0e9;

  // transfer queue
  typedef enum int {ENTRY_SEND, ENTRY_CUT, ENTRY_STOP, ENTRY_LATE} entry_kind_t;

  // a late entry starts at a fixed offset after the rx pair leaves ready (reference 0) or after
  // the third retrain edge (reference 1), whatever the rx pair shows then
  typedef struct {
    entry_kind_t kind;
    int          frame;
    int          words;
    int          hold_ns;
    int          reference;
    int          idle;
    realtime     queued;
  } entry_t;

  entry_t  send_queue [$];
  logic    sending = 1'b0;
  int      send_frame = 0;
  int      send_position = 0;
  int      send_limit = 0;
  int      cut_hold_ns = 0;
  int      hold_ns = 0;
  int      idles_sent = 0;
  int      idle_words = 1;
  logic    idle_b = 1'b0;
  logic    idle_b_after = 1'b0;

  function automatic void start_transfer(entry_t entry);
    int tag = frames[entry.frame].tag;
    tag_open[tag] = 1'b1;
    tag_frame[tag] = entry.frame;
    tag_next[tag] = 0;
    tag_lost[tag] = window_open;
    tag_doomed[tag] = 1'b0;
    tag_refused[tag] = 1'b0;
    open_count++;
    if (frames[entry.frame].kind == KIND_FRAMING) loss_event();
    if (entry.kind == ENTRY_SEND && frames[entry.frame].kind != KIND_FRAMING) starts_counted++;
    else starts_uncounted++;
    start_paused.push_back(rx_paused_words);
    sending = 1'b1;
    send_frame = entry.frame;
    send_position = 0;
    send_limit = entry.kind == ENTRY_CUT ? entry.words : frames[entry.frame].words.size();
    cut_hold_ns = entry.kind == ENTRY_CUT ? entry.hold_ns : 0;
    transfers_started++;
    last_progress = $realtime;
  endfunction

  // one word per word boundary of the controller
  function automatic logic [31:0] next_word();
    logic [31:0] word;
    logic started = 1'b0;
    pair_t pair = rx_pair();

    if (pair != PAIR_READY && tx_flow && !in_reset) rx_paused_words++;
    if (pair != PAIR_READY) begin
      pause_seen++;
      if (window_open && $realtime > window_start) window_busy = 1'b1;
    end else if (window_open && window_busy && $realtime - window_start > 2000.0) begin
      window_open = 1'b0;
    end else if (window_open && window_strict && $realtime - window_start > 20000.0) begin
      fail("-", "rx pair still shows ready 20 us after a link loss");
    end
    if (in_reset && $realtime - reset_start > 400.0 && pair == PAIR_READY)
      fail("-", "rx pair shows ready while the reset pin is asserted");

    if (!sending && !in_reset && send_queue.size() > 0) begin
      entry_t entry = send_queue[0];
      realtime trigger = entry.reference == 0 ? rx_pause_time : retrain_start + 160.0;
      if (entry.kind == ENTRY_STOP) begin
        void'(send_queue.pop_front());
        hold_ns = entry.hold_ns;
      end else if (entry.kind == ENTRY_LATE) begin
        if (trigger > entry.queued && $realtime >= trigger + real'(entry.hold_ns) && idles_sent >= entry.idle
            && !tag_open[frames[entry.frame].tag]) begin
          void'(send_queue.pop_front());
          start_transfer(entry);
          started = 1'b1;
        end
      end else if (pair == PAIR_READY && idles_sent >= entry.idle && !tag_open[frames[entry.frame].tag]) begin
        void'(send_queue.pop_front());
        start_transfer(entry);
        started = 1'b1;
      end else begin
        held_words++;
      end
    end

    if (reuse_watch == REUSE_WAIT_PAUSE && pair != PAIR_READY) reuse_watch = REUSE_WAIT_READY;
    if (reuse_watch == REUSE_WAIT_READY && pair == PAIR_READY) begin
      if (started) note("start_on_first_ready_after_loss");
      reuse_watch = REUSE_IDLE;
    end

    if (sending) begin
      word = frames[send_frame].words[send_position];
      send_position++;
      if (send_position == send_limit) begin
        // the word is on the lanes for the next four bit times
        transfer_end[frames[send_frame].tag] = $realtime + 8.0;
        end_paused.push_back(rx_paused_words);
        sending = 1'b0;
        idles_sent = 0;
        idle_b = idle_b_after;
        idle_b_after = 1'b0;
        hold_ns = cut_hold_ns;
      end
      return word;
    end

    word = idle_b ? RX_IDLE_B : RX_IDLE_A;
    idle_b = !idle_b;
    idles_sent++;
    return word;
  endfunction

  // board skew, each lane with its own delay behind the forwarded clock
  // Whole bits come from each lane's bit history, because an intra-assignment delay of a bit
  // time or more drops edges in Verilator, and only the rest of the delay is waited for.
  logic [7:0]  rx_lanes = '0;
  logic [15:0] lane_history [8] = '{default: '0};
  int          lane_delay_ps [8] = '{default: 0};

  function automatic void check_lane_delays();
    for (int lane = 0; lane < 8; lane++)
      if (lane_delay_ps[lane] < 0 || lane_delay_ps[lane] / 2000 > 15)
        fail("-", $sformatf("lane %0d delay %0d ps lies outside the lane history", lane, lane_delay_ps[lane]));
  endfunction

  initial rx_data = '0;

  // inbound link, edge aligned, lane i carries word bits [4i+3:4i], bit 4i first
  initial begin
    real         edge_time;
    logic [31:0] word;
    int          bit_index;
    edge_time = 0.0;
    word = RX_IDLE_A;
    bit_index = 0;
    forever begin
      if (bit_index == 0) begin
        if (hold_ns > 0) begin
          loss_event();
          #(real'(hold_ns));
          hold_ns = 0;
          edge_time = $realtime;
        end
        word = next_word();
      end
      edge_time = edge_time + 2.0 * (1.0 + link_ppm * 1.0e-6);
      #(edge_time - $realtime);
      rx_fwd_clk = ~rx_fwd_clk;
      for (int lane = 0; lane < 8; lane++) begin
        automatic logic [2:0] index = 3'(lane);
        automatic logic       value;
        automatic real        part = real'(lane_delay_ps[lane] % 2000) / 1000.0;
        rx_lanes[lane] = word[4 * lane + bit_index];
        lane_history[lane] = {lane_history[lane][14:0], rx_lanes[lane]};
        value = lane_history[lane][lane_delay_ps[lane] / 2000];
        if (part == 0.0) rx_data[index] = value;
        else fork
          begin
            #(part);
            rx_data[index] = value;
          end
        join_none
      end
      bit_index = (bit_index + 1) % 4;
    end
  end

  // tx pair driven by the controller
  realtime pause_start = 0.0;
  realtime random_toggle = 0.0;

  realtime edge_last = -2000.0;
  realtime edge_before = -2000.0;

  initial begin
    logic previous;
    forever begin
      #10;
      previous = tx_flow;
      if (retraining) begin
        tx_flow = (longint'(($realtime - retrain_start) / 80.0 - 0.5) % 2) != 0;
      end else if (tx_mode == TX_READY) begin
        tx_flow = 1'b1;
      end else if (tx_mode == TX_HELD) begin
        tx_flow = 1'b0;
      end else if (tx_mode == TX_RANDOM && $realtime >= random_toggle) begin
        tx_flow = !tx_flow;
        random_toggle = $realtime + real'(tx_flow ? $urandom_range(4000, 1000) : $urandom_range(1500, 100));
      end else if (tx_mode == TX_DRIP && $realtime >= random_toggle) begin
        // Mostly paused, so the output fifos stay near full and segments open at the room limit.
        // Each level lasts over 1 us, so no three edges, not even at a change of mode, fall within
        // the 1 us that the device reads as retrain.
        tx_flow = !tx_flow;
        random_toggle = $realtime + real'(tx_flow ? $urandom_range(2000, 1100) : $urandom_range(4000, 1100));
      end
      if (previous && !tx_flow) begin
        pause_start = $realtime;
        if (!retraining) tx_pauses++;
      end

      // a pause pattern must never read as retrain
      if (previous != tx_flow && !retraining) begin
        if ($realtime - edge_before < 1000.0)
          fail("-", "the tx pair made three edges within 1 us outside a retrain");
        edge_before = edge_last;
        edge_last = $realtime;
      end
    end
  end

  // outbound receiver, sampling a quarter period after each forwarded clock edge
  typedef enum int {RX_OFF, RX_HUNT, RX_LOCKED} receiver_t;

  receiver_t   receiver = RX_HUNT;
  logic        tx_sample;
  logic [7:0]  history [16];
  int          run [16][4];
  int          phase [16];
  logic [3:0]  nibbles [16][$];
  logic        align_pending = 1'b0;
  int          first_lane = -1;
  int          bit_count = 0;
  logic        segment_active = 1'b0;
  logic [63:0] segment [$];
  int          segment_needed = 0;
  logic        expect_idle_a = 1'b0;
  logic        idle_known = 1'b0;

  int          watch_tag = -1;
  int          watch_index = 0;
  int          watch_words = 0;
  logic        watch_hit = 1'b0;

  function automatic void hunt(receiver_t mode);
    receiver = mode;
    segment_active = 1'b0;
    segment.delete();
    idle_known = 1'b0;
    for (int lane = 0; lane < 16; lane++) begin
      for (int p = 0; p < 4; p++) run[lane][p] = 0;
      phase[lane] = -1;
      nibbles[lane].delete();
    end
  endfunction

  initial hunt(RX_HUNT);

  always @(posedge tx_fwd_clk or negedge tx_fwd_clk) tx_sample <= #1.0 tx_fwd_clk;

  always @(posedge tx_sample or negedge tx_sample) receive_bits(tx_data);

  // The forwarded clock stops only at a gearing reset. Inside a segment that cuts it, and
  // between segments the receiver aligns again on the restarted lanes. After
  // tx_unlock_receiving a stop inside a segment is the expected cut, so the words still to come
  // are recorded and the receiver aligns again.
  localparam real CLOCK_GAP_NS = 3.0;

  realtime last_sample = 0.0;
  logic    cut_expected = 1'b0;

  function automatic void receive_bits(logic [15:0] lanes);
    logic    locked;
    int      p = bit_count % 4;
    realtime gap = $realtime - last_sample;
    last_sample = $realtime;
    bit_count++;
    if (receiver == RX_OFF) return;

    if (receiver == RX_LOCKED && gap > CLOCK_GAP_NS) begin
      if (segment_active && cut_expected) begin
        $display("tb_top: segment %0d of tag %0d cut after %0d of %0d words at %0.3f us", int'(segment[0][27:24]),
                 int'(segment[0][55:50]), segment.size(), segment_needed, $realtime / 1000.0);
        note("cut_segments");
        record("cut_words_left", segment_needed - segment.size());
      end else if (segment_active) begin
        fail(case_of_tag(int'(segment[0][55:50])),
             $sformatf("forwarded clock stopped for %0.1f ns inside segment %0d of tag %0d, after %0d words",
                       gap, int'(segment[0][27:24]), int'(segment[0][55:50]), segment.size()));
      end else begin
        note("clock_restarts");
      end
      hunt(RX_HUNT);
      return;
    end

    for (int lane = 0; lane < 16; lane++) history[lane] = {lanes[lane], history[lane][7:1]};

    if (receiver == RX_HUNT) begin
      locked = 1'b1;
      for (int lane = 0; lane < 16; lane++) begin
        if ((history[lane] == 8'h71) || (history[lane] == 8'h17)) run[lane][p]++;
        else run[lane][p] = 0;
        if (run[lane][p] >= 8) phase[lane] = p;
        if (phase[lane] < 0) locked = 1'b0;
      end
      if (locked) begin
        receiver = RX_LOCKED;
        align_pending = 1'b1;
        first_lane = -1;
        cut_expected = 1'b0;
      end
      return;
    end

    for (int lane = 0; lane < 16; lane++) begin
      if (phase[lane] == p) begin
        nibbles[lane].push_back(history[lane][7:4]);
        if (first_lane < 0) first_lane = lane;
      end
    end

    forever begin
      logic [63:0] word;
      for (int lane = 0; lane < 16; lane++) if (nibbles[lane].size() == 0) return;

      // lanes that completed the older idle word first drop it, so every lane starts on the newer one
      if (align_pending) begin
        logic [3:0] older = nibbles[first_lane][0];
        logic       mixed = 1'b0;
        for (int lane = 0; lane < 16; lane++) if (nibbles[lane][0] != older) mixed = 1'b1;
        align_pending = 1'b0;
        if (mixed) begin
          for (int lane = 0; lane < 16; lane++)
            if (nibbles[lane][0] == older) void'(nibbles[lane].pop_front());
          continue;
        end
      end

      for (int lane = 0; lane < 16; lane++) word[4 * lane +: 4] = nibbles[lane].pop_front();
      receive_word(word);
    end
  endfunction

  function automatic void receive_word(logic [63:0] word);
    line_words++;
    if (segment_active) begin
      segment.push_back(word);
      busy_words++;
      if (segment.size() == 2 && segment[0][36]) first_word_time[int'(segment[0][55:50])] = $realtime;
      if (watch_tag >= 0 && int'(segment[0][55:50]) == watch_tag
          && int'(segment[0][27:24]) == watch_index && segment.size() == watch_words)
        watch_hit = 1'b1;
      if (segment.size() == segment_needed) finish_segment();
      return;
    end

    if (word == TX_IDLE_A || word == TX_IDLE_B) begin
      if (idle_known && (word == TX_IDLE_A) != expect_idle_a)
        fail("-", $sformatf("idle word %h out of the IDLE_A, IDLE_B alternation", word));
      idle_known = 1'b1;
      expect_idle_a = word == TX_IDLE_B;
      return;
    end

    if (word[63:56] != SEGMENT_MARKER)
      fail("-", $sformatf("word %h is neither an idle word nor a segment header", word));
    if (word[47:37] > 11'(SEGMENT_BYTES))
      fail(case_of_tag(int'(word[55:50])), $sformatf("segment header %h, length over 1024", word));
    if (!retraining && !tx_flow && $realtime - pause_start > PAUSE_BOUND_NS)
      fail(case_of_tag(int'(word[55:50])),
           $sformatf("segment started %0.0f ns after the tx pair paused", $realtime - pause_start));
    segment_active = 1'b1;
    idle_known = 1'b1;
    expect_idle_a = 1'b1;
    segment.delete();
    segment.push_back(word);
    busy_words++;
    segment_needed = (int'(word[47:37]) + 7) / 8 + 2;
    if (watch_tag >= 0 && int'(word[55:50]) == watch_tag && int'(word[27:24]) == watch_index
        && watch_words == 1)
      watch_hit = 1'b1;
  endfunction

  function automatic logic [31:0] crc32_update(logic [31:0] crc, logic [63:0] word);
    for (int b = 0; b < 64; b++) begin
      logic feedback = word[b] ^ crc[0];
      crc = crc >> 1;
      if (feedback) crc = crc ^ 32'hEDB8_8320;
    end
    return crc;
  endfunction

  function automatic void finish_segment();
    logic [63:0] header = segment[0];
    int          tag = int'(header[55:50]);
    int          length = int'(header[47:37]);
    logic        first = header[36];
    logic        last = header[35];
    int          status = int'(header[31:28]);
    int          index = int'(header[27:24]);
    string       name = case_of_tag(tag);
    logic [31:0] crc = 32'hFFFF_FFFF;
    logic [63:0] final_word;
    frame_record frame;

    segment_active = 1'b0;
    segments_received++;
    last_progress = $realtime;
    if (show_segments) $display("tb_top: segment %h at %0.3f us", header, $realtime / 1000.0);

    // fields and crc on the link
    if (header[49:48] != 2'b00 || header[34:32] != 3'b000 || header[23:0] != 24'd0)
      fail(name, $sformatf("segment header %h has reserved bits set", header));
    if (!last && status != 0) fail(name, $sformatf("segment header %h has a status but is not last", header));
    if (status > int'(ST_UNSUPPORTED)) fail(name, $sformatf("segment header %h has an unknown status", header));
    for (int i = 0; i < segment.size() - 1; i++) crc = crc32_update(crc, segment[i]);
    final_word = segment[segment.size() - 1];

    // The device sends the complement of the CRC when a word failed its output check. The
    // controller refuses the segment, and its frame fails whatever its last status says.
    if (final_word == {32'd0, crc}) begin
      refused_segments++;
      $display("tb_top: segment %0d of tag %0d refused, crc word %h", index, tag, final_word);
      if (!notes.exists("output_fault_flips") || refused_segments > notes["output_fault_flips"])
        fail(name, $sformatf("segment %0d of tag %0d refused without a planted fault", index, tag));
      if (!tag_open[tag] || frames[tag_frame[tag]].kind != KIND_REFUSED)
        fail(name, $sformatf("segment %0d of tag %0d refused, but no fault was planted in it", index, tag));
      tag_refused[tag] = 1'b1;
      note("refused_segments");
    end else if (final_word != {32'd0, ~crc}) begin
      fail(name, $sformatf("segment %0d of tag %0d: crc word %h, computed %h", index, tag, final_word, ~crc));
    end
    if (length % 8 != 0 && (segment[segment.size() - 2] >> (8 * (length % 8))) != 64'd0)
      fail(name, $sformatf("segment %0d of tag %0d: padding bytes not zero", index, tag));

    if (watch_tag == tag && watch_index == index && watch_words == 0) watch_hit = 1'b1;

    if (inject == "drop" && tag_open[tag] && status != int'(ST_LINK_LOST)) begin
      own_segments++;
      if (own_segments == 2) begin
        $display("tb_top: segment %0d of tag %0d dropped on purpose", index, tag);
        return;
      end
    end

    // the flush that follows a loss
    if (status == int'(ST_LINK_LOST) && flush_pending) begin
      flush_pending = 1'b0;
      for (int t = 0; t < 64; t++) if (tag_open[t]) tag_doomed[t] = 1'b1;
    end

    if (!tag_open[tag]) begin
      if (status == int'(ST_LINK_LOST) && first && last && index == 0 && length == 0) begin
        lost_ignored++;
        return;
      end
      fail(name, $sformatf("segment %0d for tag %0d, which is not open", index, tag));
    end

    frame = frames[tag_frame[tag]];
    if (status == int'(ST_LINK_LOST)) begin
      if (!(first && last && index == 0 && length == 0))
        fail(name, $sformatf("LINK_LOST segment %h is not a lone empty segment", header));
      if (!tag_lost[tag]) fail(name, $sformatf("LINK_LOST for tag %0d, which saw no link loss", tag));
      lost_ended++;
      close_tag(tag, int'(ST_LINK_LOST));
      return;
    end

    if (tag_doomed[tag])
      fail(name, $sformatf("tag %0d was open at the loss flush but gets its own segment %0d", tag, index));

    // A refused frame is discarded, and its tag closes with its last segment. Until the refusal
    // its segments are compared as usual, so a fault that leaves under a good CRC fails there.
    if (frame.kind == KIND_REFUSED && tag_refused[tag]) begin
      if (index != tag_next[tag])
        fail(name, $sformatf("segment index %0d of tag %0d, expected %0d", index, tag, tag_next[tag]));
      if (last) begin
        note("refused_frames");
        close_tag(tag, int'(ST_PARITY));
      end else begin
        tag_next[tag]++;
      end
      return;
    end
    if (frame.kind == KIND_REFUSED && last)
      fail(name, $sformatf("tag %0d ends without a refused segment after its planted fault", tag));
    if (index != tag_next[tag])
      fail(name, $sformatf("segment index %0d of tag %0d, expected %0d", index, tag, tag_next[tag]));
    if (first != (index == 0)) fail(name, $sformatf("segment %0d of tag %0d: wrong first flag", index, tag));
    if (!last && length != SEGMENT_BYTES)
      fail(name, $sformatf("segment %0d of tag %0d is not last but holds %0d bytes", index, tag, length));
    if (last && status != frame.status)
      fail(name, $sformatf("tag %0d ends %s, expected %s", tag, status_name(status),
                           status_name(frame.status)));

    // a frame cut short sends whole leading segments of its good output, then an empty last one
    if (frame.kind == KIND_PREFIX) begin
      if (last) begin
        if (length != 0) fail(name, $sformatf("tag %0d ends with %0d bytes in its last segment", tag, length));
        note(index == 0 ? "prefix_at_start" : "prefix_after_segments");
      end else begin
        if (index >= frame.segment_start.size() - 1)
          fail(name, $sformatf("tag %0d sends segment %0d, past its good output", tag, index));
        for (int i = 0; i < segment.size(); i++)
          if (segment[i] != frame.segment_words[frame.segment_start[index] + i])
            fail(name, $sformatf("segment %0d of tag %0d word %0d: %h, expected %h", index, tag, i, segment[i],
                                 frame.segment_words[frame.segment_start[index] + i]));
      end
    end else if (frame.segment_start.size() > 0) begin
      int start;
      if (index >= frame.segment_start.size())
        fail(name, $sformatf("tag %0d has more than %0d segments", tag, frame.segment_start.size()));
      if (last != (index == frame.segment_start.size() - 1))
        fail(name, $sformatf("segment %0d of tag %0d: last flag %0d, expected %0d segments", index, tag,
                             last, frame.segment_start.size()));
      start = frame.segment_start[index];
      if (segment.size() != frame.segment_size[index])
        fail(name, $sformatf("segment %0d of tag %0d: %0d words, expected %0d", index, tag, segment.size(),
                             frame.segment_size[index]));
      for (int i = 0; i < segment.size(); i++)
        if (segment[i] != frame.segment_words[start + i])
          fail(name, $sformatf("segment %0d of tag %0d word %0d: %h, expected %h", index, tag, i, segment[i],
                               frame.segment_words[start + i]));
    end

    if (last && measure_skip >= 0) begin
      end_line.push_back(line_words);
      end_busy.push_back(busy_words);
      $display("latency tb_top %s %s tag %0d: first byte %0.3f us, last byte %0.3f us after the last word in",
               scenario, name, tag, (first_word_time[tag] - transfer_end[tag]) / 1000.0,
               ($realtime - transfer_end[tag]) / 1000.0);
    end

    if (last) close_tag(tag, status);
    else tag_next[tag]++;
  endfunction

  // line occupancy between two frame ends, measure_skip frame ends in from each side, and the
  // inbound words paused while the outbound link had room over the transfers of the same frames
  function automatic void report_occupancy();
    int first = measure_skip - 1;
    int final_end = end_line.size() - 1 - measure_skip;
    int last_transfer = end_paused.size() - 1 - measure_skip;
    if (measure_skip < 1 || final_end <= first)
      fail("-", $sformatf("%0d frame ends leave no occupancy window at %0d from each side", end_line.size(),
                          measure_skip));
    if (last_transfer <= measure_skip || start_paused.size() != end_paused.size())
      fail("-", $sformatf("%0d transfers leave no pause window at %0d from each side", end_paused.size(),
                          measure_skip));
    $display("rate tb_top %s: %0d busy of %0d words between frame ends %0d and %0d", scenario,
             end_busy[final_end] - end_busy[first], end_line[final_end] - end_line[first], first + 1,
             final_end + 1);
    $display("rate tb_top %s: %0d words of rx pause with the tx pair ready over transfers %0d to %0d", scenario,
             end_paused[last_transfer] - start_paused[measure_skip], measure_skip + 1, last_transfer + 1);
  endfunction

  // register port, mode 0
  task automatic spi_access(input logic [7:0] command, input logic [31:0] value, input int length,
                            output logic [31:0] result);
    logic [47:0] out = {command, length == 40 ? value : 32'd0, 8'd0};
    if (length == 48) out = {command, 8'd0, 32'd0};
    result = '0;
    spi_cs_n = 1'b0;
    for (int i = 0; i < length; i++) begin
      spi_mosi = out[47 - i];
      #(SPI_HALF_NS);
      spi_sck = 1'b1;
      if (i >= 16) result = {result[30:0], spi_miso};
      #(SPI_HALF_NS);
      spi_sck = 1'b0;
    end
    #(SPI_HALF_NS);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #250;
  endtask

  task automatic read_register(int address, output logic [31:0] value);
    spi_access({1'b1, 7'(address)}, 32'd0, 48, value);
    $display("tb_top: register %02h = %h", address, value);
  endtask

  task automatic spi_read(int address, logic [31:0] expected, logic [31:0] mask);
    logic [31:0] value;
    read_register(address, value);
    if ((value & mask) != (expected & mask))
      fail("-", $sformatf("register %02h reads %h, expected %h under mask %h", address, value, expected, mask));
  endtask

  task automatic spi_write(int address, logic [31:0] value);
    logic [31:0] ignored;
    spi_access({1'b0, 7'(address)}, value, 40, ignored);
  endtask

  // counters, open tags and error log against the frame ends seen at the pins
  localparam int REGISTER_CONTROL = 'h03;
  localparam int REGISTER_OPEN_LOW = 'h04;
  localparam int REGISTER_OPEN_HIGH = 'h05;
  localparam int REGISTER_FRAMES_IN = 'h08;
  localparam int REGISTER_FRAMES_GOOD = 'h09;
  localparam int REGISTER_FRAMES_UNCHECKED = 'h0A;
  localparam int REGISTER_FRAMES_ERROR = 'h0B;
  localparam int REGISTER_LOG_COUNT = 'h10;
  localparam int REGISTER_LOG_POP = 'h11;

  // Every counter and log entry is read before the check fails, so one line gives every
  // difference between the device and the pins.
  string differences = "";
  string difference_case = "-";

  function automatic void differ(string text, int tag = -1);
    differences = differences == "" ? text : {differences, ", ", text};
    if (difference_case == "-" && tag >= 0) difference_case = case_of_tag(tag);
  endfunction

  task automatic compare_register(int address, string name, logic [31:0] expected, bit hex = 1'b0);
    logic [31:0] value;
    read_register(address, value);
    if (value != expected)
      differ(hex ? $sformatf("%s %h (pins %h)", name, value, expected) : $sformatf("%s %0d (pins %0d)", name, value, expected));
  endtask

  task automatic settle_differences();
    string text = differences;
    string name = difference_case;
    differences = "";
    difference_case = "-";
    if (text != "") fail(name, {"device record differs from the pins: ", text});
  endtask

  // every error log entry against the error ends at the pins since the last drain, in any order,
  // because the log follows the order in which the device ended the frames
  int log_drained = 0;

  task automatic check_log();
    logic [31:0] value;
    logic [31:0] held;
    int          tags [$];
    int          statuses [$];
    int          match;

    for (int i = log_drained; i < error_tags.size(); i++) begin
      tags.push_back(error_tags[i]);
      statuses.push_back(error_statuses[i]);
    end
    if (tags.size() > 16) fail("-", $sformatf("%0d error ends since the last drain, more than the log holds", tags.size()));

    read_register(REGISTER_LOG_COUNT, held);
    if (held != 32'(tags.size())) differ($sformatf("ERROR_LOG_COUNT %0d (pins %0d)", held, tags.size()));
    repeat (int'(held[4:0])) begin
      read_register(REGISTER_LOG_POP, value);
      match = -1;
      for (int j = 0; j < tags.size(); j++)
        if (match < 0 && tags[j] == int'(value[21:16]) && statuses[j] == int'(value[11:8])) match = j;
      if (!value[31]) begin
        differ($sformatf("log entry %h not valid", value));
      end else if (match < 0) begin
        differ($sformatf("log entry for tag %0d %s without that end at the pins", value[21:16],
                         status_name(int'(value[11:8]))), int'(value[21:16]));
      end else begin
        tags.delete(match);
        statuses.delete(match);
      end
    end
    foreach (tags[j]) differ($sformatf("no log entry for tag %0d %s", tags[j], status_name(statuses[j])), tags[j]);
    compare_register(REGISTER_LOG_COUNT, "ERROR_LOG_COUNT after the drain", 0);
    log_drained = error_tags.size();
  endtask

  // frame counters after a snapshot, then the error log
  task automatic record_compare();
    spi_write(REGISTER_CONTROL, 32'd2);
    compare_register(REGISTER_FRAMES_GOOD, "FRAMES_GOOD", ended_good);
    compare_register(REGISTER_FRAMES_UNCHECKED, "FRAMES_UNCHECKED", ended_unchecked);
    compare_register(REGISTER_FRAMES_ERROR, "FRAMES_ERROR", error_tags.size());
    check_log();
  endtask

  task automatic check_record();
    record_compare();
    settle_differences();
    $display("tb_top: counters and error log agree with the pins: %0d good, %0d unchecked, %0d errors",
             ended_good, ended_unchecked, error_tags.size());
  endtask

  // open tags and transfers counted as well, once every transfer has ended
  task automatic check_counts();
    logic [63:0] open_tags;

    wait_until_drained();
    if (starts_uncounted != 0)
      fail("-", $sformatf("check_counts after %0d transfers that the device may discard", starts_uncounted));

    for (int t = 0; t < 64; t++) open_tags[t] = tag_open[t];
    compare_register(REGISTER_OPEN_LOW, "OPEN_TAGS_LOW", open_tags[31:0], 1'b1);
    compare_register(REGISTER_OPEN_HIGH, "OPEN_TAGS_HIGH", open_tags[63:32], 1'b1);

    record_compare();
    compare_register(REGISTER_FRAMES_IN, "FRAMES_IN", starts_counted);
    settle_differences();
    $display("tb_top: counters and error log agree with the pins: %0d good, %0d unchecked, %0d errors, %0d in",
             ended_good, ended_unchecked, error_tags.size(), starts_counted);
  endtask

  // limits
  int limit_us = 1000;

  initial begin
    #1;
    forever begin
      #10000;
      if ($realtime > real'(limit_us) * 1000.0) fail("-", $sformatf("scenario ran past its limit of %0d us", limit_us));
      if ((open_count > 0 || send_queue.size() > 0 || sending) && $realtime - last_progress > QUIET_LIMIT_NS) begin
        for (int t = 0; t < 64; t++)
          if (tag_open[t])
            fail(case_of_tag(t), $sformatf("no answer for tag %0d after %0.0f us (%0d transfers started, %0d waiting)",
                                           t, QUIET_LIMIT_NS / 1000.0, transfers_started, send_queue.size()));
        fail("-", $sformatf("transfers held back and nothing sent for %0.0f us (%0d started, %0d waiting)",
                            QUIET_LIMIT_NS / 1000.0, transfers_started, send_queue.size()));
      end
    end
  end

  // stimulus file
  int    file;
  string keyword;

  function automatic int read_number();
    int value;
    if ($fscanf(file, "%h", value) != 1) fail("-", $sformatf("short %s record in the stimulus file", keyword));
    return value;
  endfunction

  function automatic void read_frame();
    frame_record frame = new;
    int number, word_count, segment_count, size;
    logic [63:0] value;
    number = read_number();
    frame.tag = read_number();
    frame.status = read_number();
    frame.kind = read_number();
    if ($fscanf(file, "%s", frame.name) != 1) fail("-", "frame record without a name");
    word_count = read_number();
    segment_count = read_number();
    if (number != frames.size()) fail(frame.name, "frame records out of order");
    for (int i = 0; i < word_count; i++) begin
      if ($fscanf(file, "%h", value) != 1) fail(frame.name, "short word list");
      frame.words.push_back(value[31:0]);
    end
    for (int s = 0; s < segment_count; s++) begin
      size = read_number();
      frame.segment_start.push_back(frame.segment_words.size());
      frame.segment_size.push_back(size);
      for (int i = 0; i < size; i++) begin
        if ($fscanf(file, "%h", value) != 1) fail(frame.name, "short segment list");
        frame.segment_words.push_back(value);
      end
    end
    frames.push_back(frame);
  endfunction

  // a corrupted expectation shows that the comparison fails
  function automatic void inject_expectation();
    foreach (frames[i]) begin
      if (frames[i].segment_start.size() > 0 && frames[i].segment_size[0] > 2) begin
        frames[i].segment_words[1] = frames[i].segment_words[1] ^ 64'h1;
        $display("tb_top: expected content of %s changed on purpose", frames[i].name);
        return;
      end
    end
  endfunction

  task automatic wait_until_drained();
    while (send_queue.size() > 0 || sending || open_count > 0) #50;
  endtask

  task automatic reset_pin(int hold);
    in_reset = 1'b1;
    reset_start = $realtime;
    reset_n = 1'b0;
    sending = 1'b0;
    idle_b = 1'b0;
    idles_sent = 0;
    hunt(RX_HUNT);
    for (int t = 0; t < 64; t++) tag_open[t] = 1'b0;
    open_count = 0;
    starts_counted = 0;
    starts_uncounted = 0;
    ended_good = 0;
    ended_unchecked = 0;
    error_tags.delete();
    error_statuses.delete();
    log_drained = 0;
    window_open = 1'b0;
    flush_pending = 1'b0;
    #(real'(hold));
    reset_n = 1'b1;
    in_reset = 1'b0;
    last_progress = $realtime;
  endtask

  task automatic tx_unlock(int steps);
    loss_event();
    hunt(RX_OFF);
    ref_steps_left = steps;
    $display("tb_top: %0d reference steps from %0.3f us", steps, $realtime / 1000.0);
    while (ref_steps_left > 0) #100;
    #1000;
    hunt(RX_HUNT);
    $display("tb_top: outbound receiver hunting from %0.3f us", $realtime / 1000.0);
  endtask

  // The first step is taken at once, so an unlock placed by wait_segment lands at a known
  // word of the segment, and the reference step generator takes the rest while the scenario
  // reads registers.
  task automatic tx_unlock_receiving(int steps);
    loss_event();
    cut_expected = 1'b1;
    $display("tb_top: %0d reference steps from %0.3f us, outbound receiver on", steps, $realtime / 1000.0);
    ref_shift      = 3.0;
    ref_steps_left = steps - 1;
  endtask

  task automatic retrain(int hold);
    loss_event();
    hunt(RX_OFF);
    retrain_start = $realtime;
    retraining = 1'b1;
    #(real'(hold));
    retraining = 1'b0;
    hunt(RX_HUNT);
  endtask

  // The controller keeps receiving through the pattern, so the segment in flight must arrive
  // whole, and the receiver aligns again where the gearing restarts.
  task automatic retrain_receiving(int hold);
    loss_event();
    retrain_start = $realtime;
    retraining = 1'b1;
    #(real'(hold));
    retraining = 1'b0;
  endtask

  initial begin
    string       path, name;
    int          value, address, mask, limit, count;
    logic [31:0] polled;
    realtime     start;
    entry_t      entry;

    if (!$value$plusargs("scenario=%s", path)) $fatal(1, "FAIL tb_top - -: no +scenario= file");
    void'($value$plusargs("inject=%s", inject));
    void'($value$plusargs("coverage_file=%s", coverage_file));
    show_segments = $test$plusargs("show_segments");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "FAIL tb_top - -: cannot open %s", path);
    if ($fscanf(file, "%s %s", keyword, scenario) != 2 || keyword != "scenario")
      fail("-", "stimulus file does not start with a scenario record");
    if ($fscanf(file, "%s %h", keyword, limit_us) != 2 || keyword != "limit")
      fail("-", "stimulus file has no limit record");
    if ($fscanf(file, "%s", keyword) != 1) fail("-", "stimulus file ends early");
    while (keyword == "frame") begin
      read_frame();
      if ($fscanf(file, "%s", keyword) != 1) fail("-", "stimulus file ends after the frames");
    end
    if (inject == "byte") inject_expectation();

    // power-up reset
    reset_pin(1000);

    forever begin
      case (keyword)
        "send", "cut", "late": begin
          entry.kind = keyword == "send" ? ENTRY_SEND : keyword == "cut" ? ENTRY_CUT : ENTRY_LATE;
          entry.frame = read_number();
          entry.words = keyword == "cut" ? read_number() : 0;
          entry.reference = keyword == "late" ? read_number() : 0;
          entry.hold_ns = keyword == "send" ? 0 : read_number();
          entry.idle = idle_words;
          entry.queued = $realtime;
          if (entry.frame >= frames.size()) fail("-", "send of an unknown frame");
          send_queue.push_back(entry);
        end

        "stop": begin
          entry.kind = ENTRY_STOP;
          entry.frame = 0;
          entry.words = 0;
          entry.reference = 0;
          entry.hold_ns = read_number();
          entry.idle = idle_words;
          entry.queued = $realtime;
          send_queue.push_back(entry);
        end

        "idle_words": begin
          idle_words = read_number();
          if (idle_words < 1) fail("-", "idle_words below the one idle word that the link needs");
        end

        "wait_sent": while (send_queue.size() > 0 || sending) #50;

        "drain": wait_until_drained();

        "expect_open": begin
          value = read_number();
          if (open_count != value) fail("-", $sformatf("%0d tags open, expected %0d", open_count, value));
        end

        "check_counts": check_counts();

        "flash_idle", "flash_byte", "flash_preset", "flash_counts", "expect_reboot", "wait_reboot":
          flash_step(keyword);

        "delay": begin
          value = read_number();
          #(real'(value));
        end

        "wait_segment", "wait_segment_end": begin
          watch_tag = read_number();
          watch_index = read_number();
          watch_words = keyword == "wait_segment" ? read_number() : 0;
          watch_hit = 1'b0;
          while (!watch_hit) begin
            if (!tag_open[watch_tag] && send_queue.size() == 0 && !sending)
              fail(case_of_tag(watch_tag), $sformatf("tag %0d ended before segment %0d was seen", watch_tag, watch_index));
            #10;
          end
          watch_tag = -1;
        end

        "wait_pause": begin
          value = pause_seen;
          while (pause_seen == value) begin
            if ($realtime - last_progress > QUIET_LIMIT_NS) fail("-", "the rx pair never paused");
            #50;
          end
        end

        "wait_ready": begin
          start = $realtime;
          while (rx_pair() != PAIR_READY) begin
            if ($realtime - start > QUIET_LIMIT_NS) fail("-", "the rx pair never shows ready");
            #50;
          end
        end

        "wait_flush": begin
          start = $realtime;
          while (flush_pending) begin
            if ($realtime - start > QUIET_LIMIT_NS) fail("-", "no LINK_LOST flush after the loss");
            #50;
          end
        end

        "tx_pair": tx_mode = read_number();

        "measure": measure_skip = read_number();

        "rx_skew": begin
          value = read_number();
          mask = read_number();
          if (mask < 1) fail("-", "rx_skew modulo below 1");
          for (int lane = 0; lane < 8; lane++) lane_delay_ps[lane] = value * (lane % mask);
          check_lane_delays();
        end

        "rx_lanes": begin
          for (int lane = 0; lane < 8; lane++) lane_delay_ps[lane] = read_number();
          check_lane_delays();
        end

        "retrain": retrain(read_number());

        "retrain_receiving": retrain_receiving(read_number());

        "check_record": check_record();

        "tx_unlock": tx_unlock(read_number());

        "tx_unlock_receiving": tx_unlock_receiving(read_number());

        "ref_steps": ref_steps_left = read_number();

        "window_fault": window_fault = read_number() != 0;

        "output_fault": begin
          output_fault_header = read_number() != 0;
          output_fault_bit = read_number();
          if (output_fault_bit > 71) fail("-", "output_fault bit beyond the 72 stored bits");
          output_faults_left = 1;
        end

        "limit_floor": limit_floor_off = read_number() == 0;

        "spi_poll": begin
          address = read_number();
          value = read_number();
          mask = read_number();
          limit = read_number();
          start = $realtime;
          spi_access({1'b1, 7'(address)}, 32'd0, 48, polled);
          while ((polled & mask) != (value & mask)) begin
            if ($realtime - start > real'(limit) * 1000.0)
              fail("-", $sformatf("register %02h reads %h, not %h under mask %h after %0d us", address, polled,
                                  value, mask, limit));
            spi_access({1'b1, 7'(address)}, 32'd0, 48, polled);
          end
          $display("tb_top: register %02h = %h after %0.1f us", address, polled, ($realtime - start) / 1000.0);
        end

        "expect_note": begin
          if ($fscanf(file, "%s", name) != 1) fail("-", "expect_note without a name");
          value = read_number();
          count = notes.exists(name) ? notes[name] : 0;
          if (count < value) fail("-", $sformatf("%s seen %0d times, expected at least %0d", name, count, value));
          $display("tb_top: %s seen %0d times", name, count);
        end

        "expect_figure": begin
          if ($fscanf(file, "%s", name) != 1) fail("-", "expect_figure without a name");
          value = read_number();
          if (!figures.exists(name)) fail("-", $sformatf("no %s was recorded", name));
          if (figures[name] > value) fail("-", $sformatf("%s is %0d, above %0d", name, figures[name], value));
          $display("tb_top: %s is %0d, at most %0d", name, figures[name], value);
          figures.delete(name);
        end

        "expect_reached": begin
          if ($fscanf(file, "%s", name) != 1) fail("-", "expect_reached without a name");
          value = read_number();
          if (!figures.exists(name)) fail("-", $sformatf("no %s was recorded", name));
          if (figures[name] < value) fail("-", $sformatf("%s is %0d, below %0d", name, figures[name], value));
          $display("tb_top: %s is %0d, at least %0d", name, figures[name], value);
          figures.delete(name);
        end

        "loss": loss_event(1'b0);

        "loss_over": begin
          window_open = 1'b0;
          flush_pending = 1'b0;
        end

        "slip": idle_b_after = 1'b1;

        "link_errors": begin
          value = read_number();
          if (link_errors < 0) fail("-", "no link error count was recorded");
          if (link_errors != value) fail("-", $sformatf("the receiver holds %0d link errors, expected %0d", link_errors, value));
          $display("tb_top: %0d link errors at %0.1f us", link_errors, $realtime / 1000.0);
        end

        "reset": reset_pin(read_number());

        "spi_read": begin
          address = read_number();
          value = read_number();
          mask = read_number();
          spi_read(address, value, mask);
        end

        "spi_write": begin
          address = read_number();
          value = read_number();
          spi_write(address, value);
        end

        "end": begin
          wait_until_drained();
          if (segment_active) fail(case_of_tag(int'(segment[0][55:50])), "a segment is still open at the end");
          if (measure_skip > 0) report_occupancy();
          $display("PASS tb_top %s: %0d transfers, %0d segments, %0d frames ended (%0d LINK_LOST, %0d flush segments ignored), %0d losses, %0d words held at rx pause, %0d tx pauses, %0.1f us",
                   scenario, transfers_started, segments_received, frames_ended, lost_ended, lost_ignored,
                   losses, held_words, tx_pauses, $realtime / 1000.0);
          $finish;
        end

        default: fail("-", $sformatf("unknown command %s in the stimulus file", keyword));
      endcase
      if ($fscanf(file, "%s", keyword) != 1) fail("-", "stimulus file ends without an end record");
    end
  end

endmodule
