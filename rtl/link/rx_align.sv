module rx_align #(
  parameter int LOCK_RUN      = 8,
  parameter int CHECK_WORDS   = 8,
  parameter int SEARCH_CYCLES = 4096
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        link_reset,
  input  logic [31:0] nibbles,
  input  logic        realign,

  output logic [31:0] word,
  output logic        aligned,
  output logic        phase_step,
  output logic        phase_direction
);

  import zstd_pkg::*;

  localparam int RUN_BITS    = $clog2(LOCK_RUN + 1);
  localparam int SEARCH_BITS = $clog2(SEARCH_CYCLES + 1);
  localparam int CHECK_BITS  = $clog2(CHECK_WORDS + 1);

  typedef enum logic [1:0] {S_SEARCH, S_LANES, S_CHECK, S_ALIGNED} state_t;

  state_t state;
  logic   restart;

  assign restart = link_reset || (state == S_ALIGNED && realign);

  // bit alignment per lane
  // Each lane keeps its last two nibbles and tries the four nibble boundaries inside them. A
  // boundary locks after LOCK_RUN words that alternate between the two idle nibbles.
  logic [3:0] previous [8];
  logic [3:0] candidate [8][4];
  logic [7:0] lane_locked;
  logic [1:0] lane_offset [8];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) previous[lane] <= nibbles[4 * lane +: 4];
  end

  for (genvar lane = 0; lane < 8; lane++) begin : gen_lane
    logic [6:0]          window;
    logic [3:0]          last [4];
    logic [RUN_BITS-1:0] run [4];

    assign window = {nibbles[4 * lane +: 3], previous[lane]};

    for (genvar offset = 0; offset < 4; offset++) begin : gen_offset
      logic idle_nibble;

      assign candidate[lane][offset] = window[offset +: 4];
      assign idle_nibble = (candidate[lane][offset] == 4'h1 || candidate[lane][offset] == 4'h7)
                        && candidate[lane][offset] != last[offset];

      always_ff @(posedge clk) last[offset] <= candidate[lane][offset];

      always_ff @(posedge clk or posedge rst) begin
        if (rst)                                     run[offset] <= '0;
        else if (link_reset || !idle_nibble)         run[offset] <= '0;
        else if (run[offset] != RUN_BITS'(LOCK_RUN)) run[offset] <= run[offset] + 1'b1;
      end
    end

    always_comb begin
      lane_locked[lane] = 1'b0;
      lane_offset[lane] = '0;
      for (int offset = 3; offset >= 0; offset--) begin
        if (run[offset] == RUN_BITS'(LOCK_RUN)) begin
          lane_locked[lane] = 1'b1;
          lane_offset[lane] = 2'(offset);
        end
      end
    end
  end

  // lane alignment
  // Lane 0 is the reference. A lane that shows the other idle word in the same cycle holds the
  // same link word one cycle later when its boundary lies earlier in the window than lane 0's,
  // else one cycle earlier. The early lanes are delayed by one word. The board skew is below one
  // word, so lanes both earlier and later than lane 0 mean a failed search.
  logic [1:0] offset_held [8];
  logic [7:0] second_idle, lane_later, lane_earlier, lane_ambiguous, lane_delay;
  logic       lanes_consistent;

  logic all_locked;

  always_ff @(posedge clk) begin
    all_locked <= &lane_locked;
    if (state == S_SEARCH && &lane_locked) begin
      for (int lane = 0; lane < 8; lane++) begin
        offset_held[lane] <= lane_offset[lane];
        second_idle[lane] <= candidate[lane][lane_offset[lane]] == 4'h7;
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      lane_later[lane]     = second_idle[lane] != second_idle[0] && offset_held[lane] < offset_held[0];
      lane_earlier[lane]   = second_idle[lane] != second_idle[0] && offset_held[lane] > offset_held[0];
      lane_ambiguous[lane] = second_idle[lane] != second_idle[0] && offset_held[lane] == offset_held[0];
    end
    lanes_consistent = !(|lane_later && |lane_earlier) && !(|lane_ambiguous);
  end

  always_ff @(posedge clk) begin
    if (state == S_LANES) begin
      for (int lane = 0; lane < 8; lane++)
        lane_delay[lane] <= |lane_later ? !lane_later[lane] : lane_earlier[lane];
    end
  end

  // word assembly
  logic [3:0] selected [8];
  logic [3:0] selected_late [8];

  always_comb begin
    for (int lane = 0; lane < 8; lane++) selected[lane] = candidate[lane][offset_held[lane]];
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      selected_late[lane]  <= selected[lane];
      word[4 * lane +: 4]  <= lane_delay[lane] ? selected_late[lane] : selected[lane];
    end
  end

  // search control
  logic [SEARCH_BITS-1:0] search_count;
  logic [CHECK_BITS-1:0]  check_count;
  logic [1:0]             settle;
  logic [2:0]             step_count;
  logic                   idle_a_seen, idle_b_seen, idle_b_before, idle_alternates;

  // the idle compares are registered, so the check runs a cycle behind the word
  always_ff @(posedge clk) begin
    idle_a_seen   <= word == RX_IDLE_A;
    idle_b_seen   <= word == RX_IDLE_B;
    idle_b_before <= idle_b_seen;
  end

  assign idle_alternates = (idle_a_seen && idle_b_before) || (idle_b_seen && !idle_b_before);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state        <= S_SEARCH;
      search_count <= '0;
      check_count  <= '0;
      settle       <= '0;
      step_count   <= '0;
    end else if (restart) begin
      state        <= S_SEARCH;
      search_count <= '0;
    end else begin
      if (step_count != '0) step_count <= step_count + 1'b1;

      case (state)
        S_SEARCH: begin
          search_count <= search_count + 1'b1;
          if (all_locked) begin
            state        <= S_LANES;
            search_count <= '0;
          end else if (search_count == SEARCH_BITS'(SEARCH_CYCLES)) begin
            search_count <= '0;
            step_count   <= 3'd1;
          end
        end

        S_LANES: begin
          check_count <= '0;
          settle      <= '0;
          if (lanes_consistent) state <= S_CHECK;
          else                  state <= S_SEARCH;
        end

        // the first words still come from the old lane delays
        S_CHECK: begin
          if (settle != 2'd3)                             settle      <= settle + 1'b1;
          else if (!idle_alternates)                      state       <= S_SEARCH;
          else if (check_count == CHECK_BITS'(CHECK_WORDS)) state     <= S_ALIGNED;
          else                                            check_count <= check_count + 1'b1;
        end

        default: ;
      endcase
    end
  end

  assign aligned = state == S_ALIGNED;

  // one phase step of the RX PLL per failed search, held for four cycles
  assign phase_step      = step_count[2];
  assign phase_direction = 1'b0;

endmodule
