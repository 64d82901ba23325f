module ctrl_link_monitor #(
  parameter int ABSENT_CYCLES  = 50,  // 1 us at 50 MHz
  parameter int QUIET_CYCLES   = 16,  // 320 ns
  parameter int WINDOW_CYCLES  = 50,  // 1 us
  parameter int HALF_CYCLES    = 4,   // 80 ns, half the retrain period
  parameter int RELEASE_CYCLES = 17,  // 320 ns and one cycle for the acknowledge synchronizer
  parameter int HOLD_CYCLES    = 50
) (
  input  logic                                       clk,
  input  logic                                       rst,

  // receive side
  input  logic                                       rx_clk,
  input  logic                                       rx_rst,
  input  logic                                       rx_pll_locked,
  input  logic                                       rx_aligned,
  input  logic                                       rx_ready,
  output logic                                       rx_hold,
  output logic                                       rx_flow,

  // accept and epoch to the dispatcher
  output logic                                       accept_request,
  output logic [zstd_pkg::EPOCH_BITS:0]              accept_word,
  input  logic                                       accept_acknowledge,

  // epochs and flush
  output zstd_pkg::epoch_t                           epoch_gray,
  input  logic [zstd_pkg::ENGINES-1:0][zstd_pkg::EPOCH_BITS-1:0] engine_epoch_gray,
  output zstd_pkg::epoch_t                           flush_release_gray,
  input  zstd_pkg::epoch_t                           flushed_epoch_gray,

  // TX pair pin
  input  logic                                       tx_flow,

  // registers
  input  logic                                       retrain_request,
  output logic                                       loss,
  output logic                                       status_locked,
  output logic                                       status_aligned,
  output logic                                       accept,
  output logic [1:0]                                 status_tx_pair,
  output logic                                       flushing
);

  import zstd_pkg::*;

  // rx_clk edge monitor
  // A divided rx_clk is watched, because a 62.5 MHz toggle would alias at 50 MHz.
  logic [3:0] rx_divider;
  logic       rx_beat, beat_seen, absent;
  logic [$clog2(ABSENT_CYCLES + 1)-1:0] since_beat;

  always_ff @(posedge rx_clk or posedge rx_rst) begin
    if (rx_rst) rx_divider <= '0;
    else        rx_divider <= rx_divider + 1'b1;
  end

  sync_bits beat_sync (.clk, .rst, .in(rx_divider[3]), .out(rx_beat));

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      beat_seen  <= 1'b0;
      since_beat <= '0;
    end else begin
      beat_seen <= rx_beat;
      if (rx_beat != beat_seen)                        since_beat <= '0;
      else if (since_beat != ABSENT_CYCLES[$bits(since_beat)-1:0]) since_beat <= since_beat + 1'b1;
    end
  end

  assign absent = since_beat == ABSENT_CYCLES[$bits(since_beat)-1:0];

  // receive side levels
  // rx_align decodes aligned from its state, so it is registered in rx_clk before it crosses.
  logic locked, aligned, ready_rx, aligned_rx;

  always_ff @(posedge rx_clk or posedge rx_rst) begin
    if (rx_rst) aligned_rx <= 1'b0;
    else        aligned_rx <= rx_aligned;
  end

  sync_bits #(.WIDTH(3)) rx_sync (
    .clk, .rst, .in({rx_pll_locked, aligned_rx, rx_ready}), .out({locked, aligned, ready_rx})
  );

  // TX pair decoder
  logic tx_level, tx_previous, tx_retrain, tx_ready;
  logic [$clog2(WINDOW_CYCLES + 1)-1:0] since_last, since_before;

  sync_bits tx_sync (.clk, .rst, .in(tx_flow), .out(tx_level));

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      tx_previous  <= 1'b0;
      since_last   <= WINDOW_CYCLES[$bits(since_last)-1:0];
      since_before <= WINDOW_CYCLES[$bits(since_last)-1:0];
      tx_retrain   <= 1'b0;
    end else begin
      tx_previous <= tx_level;
      if (tx_level != tx_previous) begin
        since_last   <= '0;
        since_before <= since_last;
        if (since_before < WINDOW_CYCLES[$bits(since_last)-1:0]) tx_retrain <= 1'b1;
      end else begin
        if (since_last < WINDOW_CYCLES[$bits(since_last)-1:0])   since_last   <= since_last + 1'b1;
        if (since_before < WINDOW_CYCLES[$bits(since_last)-1:0]) since_before <= since_before + 1'b1;
        if (since_last >= QUIET_CYCLES[$bits(since_last)-1:0])   tx_retrain   <= 1'b0;
      end
    end
  end

  assign tx_ready       = tx_level && tx_previous && since_last >= QUIET_CYCLES[$bits(since_last)-1:0]
                       && !tx_retrain;
  assign status_tx_pair = tx_retrain ? 2'd2 : tx_ready ? 2'd1 : 2'd0;

  // loss detection
  // The receiver going down and a retrain on the TX pair each step the epoch. A retrain while the
  // receiver is still down steps it again, because the flush segments it interrupts are lost. The
  // receiver going down while it is held is the hold's own doing and steps nothing.
  logic rx_down, rx_down_seen, retrain_seen;

  assign rx_down = !locked || absent || !aligned;
  assign loss    = (rx_down && !rx_down_seen && !rx_hold) || (tx_retrain && !retrain_seen) || retrain_request;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      rx_down_seen <= 1'b1;
      retrain_seen <= 1'b1;
    end else begin
      rx_down_seen <= rx_down;
      retrain_seen <= tx_retrain;
    end
  end

  // epoch, Gray coded
  logic [EPOCH_BITS-1:0] epoch_count;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      epoch_count <= '0;
      epoch_gray  <= '0;
    end else if (loss) begin
      epoch_count <= epoch_count + 1'b1;
      epoch_gray  <= (epoch_count + 1'b1) ^ ((epoch_count + 1'b1) >> 1);
    end
  end

  // accept and epoch to the dispatcher
  logic [EPOCH_BITS:0] wanted;
  logic                acknowledge_now, settled, cleared_taken;

  sync_bits acknowledge_sync (.clk, .rst, .in(accept_acknowledge), .out(acknowledge_now));

  assign wanted        = {accept, epoch_gray};
  assign settled       = acknowledge_now == accept_request;
  assign cleared_taken = settled && accept_word == {1'b0, epoch_gray};

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      accept_request <= 1'b0;
      accept_word    <= '0;
    end else if (settled && accept_word != wanted) begin
      accept_request <= !accept_request;
      accept_word    <= wanted;
    end
  end

  // flush release
  // The flush of an epoch waits until the dispatcher holds the cleared accept of that epoch, or
  // rx_clk is gone, and then for the ready round trip, so no transfer started on an old ready
  // sample can arrive after its tag was flushed.
  logic [$clog2(RELEASE_CYCLES + 1)-1:0] release_count;
  epoch_t                                flushed;
  logic [ENGINES-1:0][EPOCH_BITS-1:0]    engine_epoch;

  sync_bits #(.WIDTH(EPOCH_BITS)) flushed_sync (.clk, .rst, .in(flushed_epoch_gray), .out(flushed));
  sync_bits #(.WIDTH(ENGINES * EPOCH_BITS)) engine_sync (.clk, .rst, .in(engine_epoch_gray), .out(engine_epoch));

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      release_count      <= '0;
      flush_release_gray <= '0;
    end else if (loss) begin
      release_count <= '0;
    end else if (flush_release_gray != epoch_gray && (cleared_taken || absent)) begin
      release_count <= release_count + 1'b1;
      if (release_count == RELEASE_CYCLES[$bits(release_count)-1:0]) flush_release_gray <= epoch_gray;
    end
  end

  // accept returns once the flush and every engine have reached the epoch and the link is up
  logic engines_current;

  always_comb begin
    engines_current = 1'b1;
    for (int e = 0; e < ENGINES; e++) if (engine_epoch[e] != epoch_gray) engines_current = 1'b0;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst)       accept <= 1'b0;
    else if (loss) accept <= 1'b0;
    else if (flushed == epoch_gray && flush_release_gray == epoch_gray && engines_current
             && !rx_down && !tx_retrain)
      accept <= 1'b1;
  end

  assign flushing = flushed != epoch_gray;

  // receiver hold, for a register retrain and while rx_clk is gone, stretched so that the rx_clk
  // domain sees it after the clock returns
  logic [$clog2(HOLD_CYCLES + 1)-1:0] hold_count;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      hold_count <= '0;
      rx_hold    <= 1'b0;
    end else begin
      if (retrain_request || absent)  hold_count <= HOLD_CYCLES[$bits(hold_count)-1:0];
      else if (hold_count != '0)      hold_count <= hold_count - 1'b1;
      rx_hold <= retrain_request || absent || hold_count != '0;
    end
  end

  // RX pair
  logic [$clog2(2 * HALF_CYCLES)-1:0] square;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      square  <= '0;
      rx_flow <= 1'b0;
    end else begin
      square  <= square + 1'b1;
      rx_flow <= rx_down ? square[$bits(square)-1] : ready_rx && accept;
    end
  end

  assign status_locked  = locked;
  assign status_aligned = aligned;

endmodule
