`timescale 1ns / 1ps

module phy_loop_tb;

  logic ref_clk = 1'b0;
  logic core_clk, ctrl_clk, sys_locked, tx_eclk, tx_locked, rx_eclk, rx_locked;
  logic ctrl_rst, tx_clocks_ready, rx_clocks_ready, tx_clk, rx_clk, tx_rst, rx_rst, link_reset;
  logic [63:0] word;
  logic [15:0] tx_data;
  logic [7:0]  rx_data;
  logic [31:0] nibbles;
  logic        tx_fwd_clk, rx_fwd_clk;
  int          errors = 0;

  // drifting reference, up to 200 ppm
  realtime ref_half = 5.0;

  always #(ref_half) ref_clk = !ref_clk;

  initial forever begin
    #997;
    ref_half = 5.0 * (1.0 + 0.0002 * $sin($realtime / 9000.0));
  end

  clocks clocks (
    .ref_clk, .rx_fwd_clk, .core_clk, .ctrl_clk, .sys_locked, .tx_pll_clk(tx_eclk), .tx_locked,
    .rx_pll_clk(rx_eclk), .rx_locked, .rx_phase_dir(1'b0), .rx_phase_step(1'b0)
  );

  reset_sync ctrl_reset (.clk(ctrl_clk), .rst_in(!sys_locked), .rst_out(ctrl_rst));
  reset_sync tx_reset (.clk(tx_clk), .rst_in(!tx_clocks_ready), .rst_out(tx_rst));
  reset_sync rx_reset (.clk(rx_clk), .rst_in(!rx_clocks_ready), .rst_out(rx_rst));

  tx_phy tx_phy (
    .pll_clk(tx_eclk), .pll_locked(tx_locked), .sync_clk(ctrl_clk), .sync_rst(ctrl_rst),
    .clocks_ready(tx_clocks_ready), .tx_clk, .gear_rst(tx_rst), .word, .tx_data, .tx_fwd_clk
  );

  // board: the forwarded clock and each lane with its own trace delay
  assign #0.3 rx_fwd_clk = tx_fwd_clk;

  for (genvar lane = 0; lane < 8; lane++) begin : gen_trace
    assign #(0.2 + 0.05 * lane) rx_data[lane] = tx_data[lane];
  end

  rx_phy rx_phy (
    .pll_clk(rx_eclk), .pll_locked(rx_locked), .sync_clk(ctrl_clk), .sync_rst(ctrl_rst),
    .hold(1'b0), .clocks_ready(rx_clocks_ready), .rx_clk, .rx_rst, .link_reset, .rx_data,
    .nibbles
  );

  // every nibble of a word carries the word count
  logic [3:0] count = '0;

  always @(posedge tx_clk) begin
    word  <= {16{count}};
    count <= count + 1'b1;
  end

  // each lane must carry the 64-bit repeating bit pattern of the count at one fixed offset
  logic [63:0] pattern;
  logic [255:0] lane_bits [8];
  int           samples = 0;

  initial for (int index = 0; index < 16; index++) pattern[4 * index +: 4] = 4'(index);

  always @(posedge rx_clk) begin
    if (!link_reset) begin
      for (int lane = 0; lane < 8; lane++)
        lane_bits[lane] = {nibbles[4 * lane +: 4], lane_bits[lane][255:4]};
      samples++;
    end
  end

  function automatic bit follows_pattern(logic [255:0] bits);
    for (int offset = 0; offset < 64; offset++) begin
      automatic bit same = 1'b1;
      for (int index = 0; index < 256; index++)
        if (bits[index] != pattern[(index + offset) % 64]) same = 1'b0;
      if (same) return 1'b1;
    end
    return 1'b0;
  endfunction

  wire unused = &{1'b0, core_clk, tx_data[15:8]};

  initial begin
    wait (samples == 200);
    for (int lane = 0; lane < 8; lane++)
      if (!follows_pattern(lane_bits[lane])) begin
        errors++;
        $display("ERROR lane %0d received %h", lane, lane_bits[lane]);
      end
    if (errors == 0) $display("PASS phy_loop_tb, 8 lanes");
    else             $display("FAIL phy_loop_tb, %0d lanes wrong", errors);
    $finish;
  end

  initial begin
    #100000;
    $display("FAIL phy_loop_tb, time-out");
    $finish;
  end

endmodule
