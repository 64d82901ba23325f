module rx_phy #(
  // DELAYF taps of each lane, seven bits per lane, set from the board's skew
  parameter logic [55:0] LANE_TAPS = '0
) (
  input  logic        pll_clk,
  input  logic        pll_locked,

  input  logic        sync_clk,
  input  logic        sync_rst,
  input  logic        hold,
  output logic        clocks_ready,

  output logic        rx_clk,
  input  logic        rx_rst,
  output logic        link_reset,

  input  logic [7:0]  rx_data,
  output logic [31:0] nibbles
);

  // edge clock start-up
  // The edge clock is stopped while the divider leaves reset, so rx_clk starts in step with it.
  logic       stop, divider_rst, locked;
  logic [3:0] sync_count;

  sync_bits lock_sync (.clk(sync_clk), .rst(sync_rst), .in(pll_locked), .out(locked));

  always_ff @(posedge sync_clk or posedge sync_rst) begin
    if (sync_rst) begin
      sync_count   <= '0;
      stop         <= 1'b1;
      divider_rst  <= 1'b1;
      clocks_ready <= 1'b0;
    end else if (!locked) begin
      sync_count   <= '0;
      stop         <= 1'b1;
      divider_rst  <= 1'b1;
      clocks_ready <= 1'b0;
    end else if (!clocks_ready) begin
      sync_count <= sync_count + 1'b1;
      if (sync_count == 4'd4)  divider_rst  <= 1'b0;
      if (sync_count == 4'd8)  stop         <= 1'b0;
      if (sync_count == 4'd15) clocks_ready <= 1'b1;
    end
  end

  logic eclk;

  ECLKSYNCB eclk_sync (.ECLKI(pll_clk), .STOP(stop), .ECLKO(eclk));

  CLKDIVF #(.DIV("2.0")) divider (
    .CLKI(eclk), .RST(divider_rst), .ALIGNWD(1'b0), .CDIVX(rx_clk)
  );

  // receiver reset
  // The gearing takes the reset as it comes. Alignment and framing see it through two more flops,
  // so their reset is synchronous and the dispatcher, which keeps running, never samples a flop
  // that an asynchronous reset cleared in mid-cycle.
  logic gear_rst;

  reset_sync gear_reset (.clk(rx_clk), .rst_in(rx_rst || !clocks_ready || hold), .rst_out(gear_rst));

  sync_bits #(.RESET_VALUE(1'b1)) link_reset_sync (
    .clk(rx_clk), .rst(rx_rst), .in(gear_rst), .out(link_reset)
  );

  // gearing, bit 4i of the word is Q0 of lane i, the oldest bit
  logic [7:0] delay_limit;

  for (genvar lane = 0; lane < 8; lane++) begin : gen_lane
    logic delayed;

    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(int'(LANE_TAPS[7 * lane +: 7]))) delay (
      .A(rx_data[lane]), .LOADN(1'b1), .MOVE(1'b0), .DIRECTION(1'b0),
      .Z(delayed), .CFLAG(delay_limit[lane])
    );

    IDDRX2F #(.GSR("DISABLED")) deserializer (
      .D(delayed), .SCLK(rx_clk), .ECLK(eclk), .RST(gear_rst), .ALIGNWD(1'b0),
      .Q0(nibbles[4 * lane]), .Q1(nibbles[4 * lane + 1]),
      .Q2(nibbles[4 * lane + 2]), .Q3(nibbles[4 * lane + 3])
    );
  end

  wire unused = &{1'b0, delay_limit};

endmodule
