module pipe_reset_monitor (
  input logic       clk,
  input logic       pipe_rst,
  input logic       job_valid,
  input logic       job_ready,
  input logic [4:0] issue,
  input logic [4:0] tail
);

  logic pipe_rst_before, pending_before;

  initial begin
    pipe_rst_before = 1'b1;
    pending_before  = 1'b0;
  end

  always @(posedge clk) begin
    if (pipe_rst && job_valid && job_ready)
      $fatal(1, "FAIL tb_top %s -: %m took a job while the engine pipeline was in reset", tb_top.scenario);

    // the frames behind a watchdog frame are issued again from the first cycle out of reset
    if (pipe_rst_before && !pipe_rst && pending_before) begin
      tb_top.note("pipe_reset_with_work");
      if (job_valid && job_ready) tb_top.note("pipe_reset_first_cycle_job");
    end
    pipe_rst_before <= pipe_rst;
    pending_before  <= issue != tail;
  end

endmodule

module dispatch_reset_monitor (
  input logic clk,
  input logic rst,
  input logic link_reset,
  input logic ready,
  input logic opening,
  input logic desc_written,
  input logic fb_written
);

  logic reset_before, waiting_ready, first_ready;

  initial begin
    reset_before  = 1'b1;
    waiting_ready = 1'b0;
    first_ready   = 1'b0;
  end

  always @(posedge clk) begin
    if ((rst || link_reset || reset_before) && opening)
      $fatal(1, "FAIL tb_top %s -: a transfer opened while the receiver was in reset", tb_top.scenario);
    if (reset_before && (desc_written || fb_written))
      $fatal(1, "FAIL tb_top %s -: the dispatcher wrote an engine in the cycle after a receiver reset", tb_top.scenario);

    // a start taken on the first ready after the receiver reset
    if (reset_before && !(rst || link_reset)) begin
      tb_top.note("rx_reset_end");
      waiting_ready = 1'b1;
      first_ready   = 1'b0;
    end
    if (waiting_ready && ready) first_ready = 1'b1;
    if (first_ready && opening) begin
      tb_top.note("rx_start_on_first_ready");
      waiting_ready = 1'b0;
      first_ready   = 1'b0;
    end
    if (first_ready && !ready) begin
      waiting_ready = 1'b0;
      first_ready   = 1'b0;
    end
    reset_before <= rst || link_reset;
  end

endmodule

module merge_reset_monitor (
  input logic        clk,
  input logic        rst,
  input logic        gear_rst,
  input logic [2:0]  segment_valid,
  input logic [2:0]  segment_ready,
  input logic        starting
);

  int since_reset;

  initial since_reset = -1;

  always @(posedge clk or posedge rst) begin
    if (rst) begin
      since_reset = 0;
    end else begin
      if ((segment_valid & segment_ready) != '0 && since_reset >= 0) begin
        tb_top.record("tx_first_take_cycles", since_reset);
        since_reset = -1;
      end else if (since_reset >= 0 && segment_valid != '0) begin
        since_reset++;
      end

      if (starting && gear_rst)
        $fatal(1, "FAIL tb_top %s -: a segment started during the outbound gearing reset", tb_top.scenario);
    end
  end

endmodule

module register_reset_monitor (
  input logic clk,
  input logic rst,
  input logic write,
  input logic read_start
);

  logic reset_before;
  int   since_reset;

  initial begin
    reset_before = 1'b1;
    since_reset  = -1;
  end

  always @(posedge clk or posedge rst) begin
    if (rst) begin
      reset_before <= 1'b1;
      since_reset = -1;
    end else begin
      if (reset_before) since_reset = 0;
      if (since_reset >= 0 && (read_start || write)) begin
        tb_top.record("ctrl_first_access_cycles", since_reset);
        since_reset = -1;
      end else if (since_reset >= 0) begin
        since_reset++;
      end
      reset_before <= 1'b0;
    end
  end

endmodule

module event_queue_monitor #(
  parameter int DEPTH_LOG = 4
) (
  input logic                 clk,
  input logic [DEPTH_LOG:0]   written,
  input logic [DEPTH_LOG:0]   read_gray
);

  logic [DEPTH_LOG:0] read_binary, level;

  always @(posedge clk) begin
    read_binary[DEPTH_LOG] = read_gray[DEPTH_LOG];
    for (int i = DEPTH_LOG - 1; i >= 0; i--) read_binary[i] = read_binary[i + 1] ^ read_gray[i];
    level = written - read_binary;
    tb_top.record_maximum("event_queue_level", int'(level));
  end

endmodule

// While tb_top.window_fault is set, every byte stored in the window has its parity bit
// inverted on each falling clock edge, so a read in the next cycle finds a parity error. Each
// word is a row of {parity, byte} pairs.
module window_fault_hook (
  input logic clk
);

  for (genvar bank = 0; bank < 8; bank++) begin : g_fault
    always @(negedge clk) begin
      if (tb_top.window_fault) begin
        automatic int lanes = $bits(g_bank[bank].storage[0]) / 9;
        for (int address = 0; address < $size(g_bank[bank].storage); address++) begin
          automatic logic [17:0] word = 18'(g_bank[bank].storage[address]);
          for (int lane = 0; lane < lanes; lane++)
            word[9 * lane + 8] = !(^word[9 * lane +: 8]);
          /* verilator lint_off WIDTHTRUNC */
          g_bank[bank].storage[address] = word;
          /* verilator lint_on WIDTHTRUNC */
        end
        if (bank == 0) tb_top.note("window_parity_flips");
      end
    end
  end

endmodule

// While tb_top.limit_floor_off is set, WATCHDOG_LIMIT stores values below its minimum.
module limit_floor_hook;

  always @(tb_top.limit_floor_off) begin
    if (tb_top.limit_floor_off) force ctrl_registers.limit_below_minimum = 1'b0;
    else                        release ctrl_registers.limit_below_minimum;
  end

endmodule

// times from the reset pin edges, printed at the first lane bit after each rise
module reset_pin_monitor (
  input logic        reset_n,
  input logic        sys_locked,
  input logic        tx_locked,
  input logic        core_rst,
  input logic        ctrl_rst,
  input logic        tx_rst,
  input logic        tx_gear_rst,
  input logic        clocks_ready,
  input logic        tx_eclk,
  input logic        rx_eclk,
  input logic        rx_flow,
  input logic        tx_fwd_clk,
  input logic [15:0] tx_data
);

  realtime fall, rise;
  realtime flow_change, clock_change, lanes_change;
  realtime core_out, ctrl_out, tx_edge, rx_edge, ready_at, tx_out, gear_out, clock_first;
  logic    timing, flow_level, flow_at_fall;

  initial begin
    fall         = 0.0;
    rise         = 0.0;
    flow_change  = 0.0;
    clock_change = 0.0;
    lanes_change = 0.0;
    timing       = 1'b0;
    flow_level   = 1'b0;
    flow_at_fall = 1'b0;
  end

  function automatic string since(realtime at, realtime start);
    return at < start ? "none" : $sformatf("%0.1f", at - start);
  endfunction

  always @(negedge reset_n) begin
    fall         = $realtime;
    flow_at_fall = flow_level;
    timing       = 1'b0;
  end

  always @(posedge reset_n) begin
    rise        = $realtime;
    core_out    = -1.0;
    ctrl_out    = -1.0;
    tx_edge     = -1.0;
    rx_edge     = -1.0;
    ready_at    = -1.0;
    tx_out      = -1.0;
    gear_out    = -1.0;
    clock_first = -1.0;
    timing      = 1'b1;
    $display("reset_pin %s: low %0.1f ns, system pll %b, tx pll %b; after the fall rx pair %b to %b, last change %s ns, forwarded clock last edge %s ns, lanes last change %s ns",
             tb_top.scenario, rise - fall, sys_locked, tx_locked, flow_at_fall, flow_level,
             since(flow_change, fall), since(clock_change, fall), since(lanes_change, fall));
  end

  // rx_flow is read only on its own edges, or lint finds it used both as a clock and as data
  always @(posedge rx_flow or negedge rx_flow) begin
    flow_change = $realtime;
    flow_level  = rx_flow;
  end

  always @(negedge core_rst) if (timing && core_out < 0.0) core_out = $realtime;
  always @(negedge ctrl_rst) if (timing && ctrl_out < 0.0) ctrl_out = $realtime;
  always @(posedge tx_eclk) if (timing && tx_edge < 0.0) tx_edge = $realtime;
  always @(posedge rx_eclk) if (timing && rx_edge < 0.0) rx_edge = $realtime;
  always @(posedge clocks_ready) if (timing && ready_at < 0.0) ready_at = $realtime;
  always @(negedge tx_rst) if (timing && tx_out < 0.0) tx_out = $realtime;
  always @(negedge tx_gear_rst) if (timing && gear_out < 0.0) gear_out = $realtime;

  always @(tx_fwd_clk) begin
    clock_change = $realtime;
    if (timing && tx_fwd_clk && clock_first < 0.0) clock_first = $realtime;
  end

  always @(tx_data) begin
    lanes_change = $realtime;
    if (timing) begin
      $display("reset_pin %s: after the rise core_rst %s, ctrl_rst %s, tx edge clock %s, rx edge clock %s, clocks_ready %s, tx_rst %s, tx_gear_rst %s, forwarded clock %s, first lane bit %0.1f ns",
               tb_top.scenario, since(core_out, rise), since(ctrl_out, rise), since(tx_edge, rise),
               since(rx_edge, rise), since(ready_at, rise), since(tx_out, rise), since(gear_out, rise),
               since(clock_first, rise), lanes_change - rise);
      timing = 1'b0;
    end
  end

endmodule

bind engine_control pipe_reset_monitor pipe_monitor (
  .clk, .pipe_rst, .job_valid, .job_ready, .issue, .tail
);

bind rx_dispatch dispatch_reset_monitor reset_monitor (
  .clk, .rst, .link_reset, .ready, .opening, .desc_written(|desc_wr_en), .fb_written(|fb_wr_en)
);

bind tx_merge merge_reset_monitor reset_monitor (
  .clk, .rst, .gear_rst, .segment_valid, .segment_ready,
  .starting(can_start && (send_state == S_IDLE || send_state == S_CRC))
);

bind ctrl_registers register_reset_monitor reset_monitor (
  .clk, .rst, .write, .read_start
);

bind ctrl_inflight event_queue_monitor event_monitor (
  .clk(rx_clk), .written(events.wr_binary), .read_gray(events.rd_gray_at_wr)
);

bind exec_window window_fault_hook fault_hook (.clk);
bind ctrl_registers limit_floor_hook floor_hook ();

// bound into tx_phy, because the loopback stand-in of the testbench self-test has no inner nets
bind tx_phy reset_pin_monitor pin_monitor (
  .reset_n(tb_top.reset_n), .sys_locked(tb_top.dut.sys_locked), .tx_locked(pll_locked),
  .core_rst(tb_top.dut.core_rst), .ctrl_rst(sync_rst), .tx_rst(tb_top.dut.tx_rst),
  .tx_gear_rst(gear_rst), .clocks_ready, .tx_eclk(eclk), .rx_eclk(tb_top.dut.rx_phy.eclk),
  .rx_flow(tb_top.rx_flow), .tx_fwd_clk, .tx_data
);
