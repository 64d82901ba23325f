module rx_align #(
  parameter int LOCK_RUN     = 8,
  parameter int CHECK_WORDS  = 8,
  // rx_clk cycles spent at each phase step, the second half of them watched for errors
  parameter int DWELL_CYCLES = 32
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

  // phase steps of an eighth of the 1,333 ps VCO period in one bit and in one turn of rx_eclk
  localparam int BIT_STEPS   = 12;
  localparam int TURN_STEPS  = 24;

  // A sweep covers a turn and a half, so that every lane shows an edge after the first
  // passing step wherever that step falls in the turn.
  localparam int SWEEP_STEPS = TURN_STEPS + BIT_STEPS;
  localparam int STEP_BITS   = $clog2(SWEEP_STEPS + 1);
  localparam int RUN_BITS    = $clog2(LOCK_RUN + 1);
  localparam int DWELL_BITS  = $clog2(DWELL_CYCLES + 1);
  localparam int CHECK_BITS  = $clog2(CHECK_WORDS + 1);
  localparam int SPAN        = 8 * BIT_STEPS;

  // Lanes are taken as aligned when the others lie less than REACH_STEPS behind the earliest
  // lane, which covers a spread of 50 steps (8,333 ps) with a step of measuring error.
  localparam int REACH_STEPS = 51;

  typedef enum logic [3:0] {
    S_DWELL, S_SWEEP, S_STEP, S_PICK, S_CHOOSE, S_MOVE, S_PLACE, S_LATEST, S_SELECT, S_CHECK,
    S_ALIGNED
  } state_t;

  (* fsm_encoding = "one-hot" *) state_t state;
  logic   restart, realigning;

  // Restart is registered, so a realign from the framer or the dispatcher acts a cycle later.
  // The framer still sees the link aligned in that cycle and can raise realign again, which is
  // the same realign and must not switch the candidate back.
  logic realign_taken;

  assign realign_taken = state == S_ALIGNED && realign && !restart;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      restart    <= 1'b0;
      realigning <= 1'b0;
    end else begin
      restart    <= link_reset || realign_taken;
      realigning <= !link_reset && realign_taken;
    end
  end

  // three past nibbles and the present one of each lane, bit 0 oldest
  logic [11:0] history [8];
  logic [15:0] recent [8];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) history[lane] <= recent[lane][15:4];
  end

  always_comb begin
    for (int lane = 0; lane < 8; lane++) recent[lane] = {nibbles[4 * lane +: 4], history[lane]};
  end

  // bit lock per lane
  // A lane locks on the nibble boundary that has shown the two idle nibbles alternating for
  // LOCK_RUN words.
  logic [3:0] candidate [8][4];
  logic [7:0] lane_locked, locked_now;
  logic [1:0] lane_offset [8], offset_now [8];
  logic [7:0] lane_second, second_now;

  for (genvar lane = 0; lane < 8; lane++) begin : gen_lane
    logic [6:0]          window;
    logic [3:0]          last [4];
    logic [RUN_BITS-1:0] run [4];

    assign window = recent[lane][14:8];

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
      locked_now[lane] = 1'b0;
      offset_now[lane] = '0;
      for (int offset = 3; offset >= 0; offset--) begin
        if (run[offset] == RUN_BITS'(LOCK_RUN)) begin
          locked_now[lane] = 1'b1;
          offset_now[lane] = 2'(offset);
        end
      end
    end

    assign second_now[lane] = candidate[lane][offset_now[lane]] == 4'h7;
  end

  // the lock results are registered, so every lane's view is one cycle old and still common
  always_ff @(posedge clk) begin
    lane_locked <= locked_now;
    lane_offset <= offset_now;
    lane_second <= second_now;
  end

  // dwell at one phase
  // A step passes when every lane stays locked on one boundary through the second half of the
  // dwell. A lane position holds its boundary and, above it, which idle word it shows, so the
  // positions of two lanes differ by their bit delay modulo eight.
  logic [DWELL_BITS-1:0] dwell_count;
  logic                  dwell_done, watching;
  logic [1:0]            watched_offset [8];
  logic [7:0]            unstable;
  logic [2:0]            position [8];
  logic [1:0]            previous_offset [8];
  logic                  step_pass, same_offsets;
  logic [7:0]            lane_pass;

  assign dwell_done = dwell_count == DWELL_BITS'(DWELL_CYCLES);
  assign watching   = dwell_count > DWELL_BITS'(DWELL_CYCLES / 2);

  always_ff @(posedge clk) begin
    if (state != S_DWELL) begin
      unstable <= '0;
    end else if (dwell_count == DWELL_BITS'(DWELL_CYCLES / 2)) begin
      unstable       <= ~lane_locked;
      watched_offset <= lane_offset;
    end else if (watching) begin
      for (int lane = 0; lane < 8; lane++)
        if (!lane_locked[lane] || lane_offset[lane] != watched_offset[lane]) unstable[lane] <= 1'b1;
    end

    if (state == S_DWELL && dwell_done) begin
      for (int lane = 0; lane < 8; lane++) position[lane] <= {lane_second[lane], lane_offset[lane]};
      step_pass    <= ~|unstable && &lane_locked;
      lane_pass    <= ~unstable & lane_locked;
      same_offsets <= 1'b1;
      for (int lane = 0; lane < 8; lane++)
        if (lane_offset[lane] != previous_offset[lane]) same_offsets <= 1'b0;
    end
  end

  // sweep bookkeeping
  // The passing window is the longest run of passing steps on which no lane changes its
  // boundary. Each lane's edge is the first step after the reference step (the first passing
  // one) at which its boundary changes or it fails, and its delay in steps of the sweep is its
  // reference position in bits plus that distance.
  logic [STEP_BITS-1:0] sweep_step, run_start, run_length, best_start, best_length;
  logic                 have_reference, previous_pass;
  logic [1:0]           reference_offset [8];
  logic [7:0]           edge_found;
  logic [6:0]           lane_delay [8];
  logic                 longer;

  // the run counts only change in S_SWEEP, so the compare is registered during the dwell, and
  // the sweep's outcome is registered while the candidates are tried
  logic sweep_found, best_empty, sweep_last;

  always_ff @(posedge clk) begin
    longer      <= run_length >= best_length;
    best_empty  <= best_length == '0;
    sweep_last  <= sweep_step == STEP_BITS'(SWEEP_STEPS - 1);
    sweep_found <= &edge_found && best_length != '0;
  end

  // earliest lane
  // A lane that sees every other lane less than REACH_STEPS behind it, modulo the eight-bit idle
  // period, may be the earliest. The idle pattern cannot tell a spread s from one of 96 - s
  // steps the other way, so two lanes qualify when the lanes form two groups 45 to 51 steps
  // apart. The one that sees the others less than half the period behind is preferred, and the
  // other is taken after a realign that no good start word preceded. One candidate is tried a
  // cycle, and its compares and their combination are registered in turn.
  logic [2:0] candidate_lane, fetched_lane, tried_lane, judged_lane, earliest;
  logic [1:0] pick_phase;
  logic [6:0] candidate_delay, first_delay;
  logic [7:0] lane_fits, lane_near;
  logic       fetched, tried, judged, judged_fits, judged_near, judged_apart;
  logic signed [7:0] first_gap;
  logic [2:0] first_lane, second_lane;
  logic       first_found, second_found, second_near;
  logic       use_other, proven;

  // lane delays in steps modulo 96, so a difference below zero has wrapped
  function automatic logic signed [7:0] delay_gap(logic [6:0] later, logic [6:0] earlier);
    return signed'({1'b0, later}) - signed'({1'b0, earlier});
  endfunction

  function automatic logic closer(logic signed [7:0] behind, int limit);
    return behind >= 0 ? behind < 8'(limit) : behind < 8'(limit - SPAN);
  endfunction

  // A candidate is fetched every fourth cycle, so the first one found is settled before the
  // next one is compared with it. Candidates less than a quarter period from the first belong
  // to its group.
  always_ff @(posedge clk) begin
    candidate_delay <= lane_delay[candidate_lane];
    fetched_lane    <= candidate_lane;
    fetched         <= state == S_PICK && pick_phase == '0;
    for (int lane = 0; lane < 8; lane++) begin
      lane_fits[lane] <= closer(delay_gap(lane_delay[lane], candidate_delay), REACH_STEPS);
      lane_near[lane] <= closer(delay_gap(lane_delay[lane], candidate_delay), SPAN / 2);
    end
    first_gap    <= delay_gap(candidate_delay, first_delay);
    tried_lane   <= fetched_lane;
    tried        <= fetched && state == S_PICK;
    judged_fits  <= &lane_fits;
    judged_near  <= &lane_near;
    judged_apart <= !closer(first_gap, SPAN / 4) && closer(first_gap, 3 * SPAN / 4 + 1);
    judged_lane  <= tried_lane;
    judged       <= tried && state == S_PICK;
    if (state == S_PICK && judged && judged_fits && !first_found) first_delay <= lane_delay[judged_lane];
  end

  // choice between two candidates
  // The choice that came before a realign is changed only when no start word with a good CRC-8
  // has been seen since the search. A link reset keeps it, because the board skew stays.
  function automatic logic [7:0] crc8(logic [23:0] data);
    logic [7:0] crc = '0;
    for (int i = 23; i >= 0; i--) crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ data[i]) ? 8'h07 : 8'h00);
    return crc;
  endfunction

  logic start_good, ambiguous;

  always_ff @(posedge clk) start_good <= word[31:28] == START_MARKER && crc8(word[31:8]) == word[7:0];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      use_other <= 1'b0;
      ambiguous <= 1'b0;
      proven    <= 1'b0;
    end else begin
      if (state == S_CHOOSE)                    ambiguous <= second_found;
      if (realigning && ambiguous && !proven)   use_other <= !use_other;
      if (restart)                              proven    <= 1'b0;
      else if (state == S_ALIGNED && start_good) proven    <= 1'b1;
    end
  end

  // lane placement
  // Lane bit delays are taken against the earliest lane. Values of six and seven mean a lane
  // that the sweep could not tell from the earliest, which is sampled one or two bits earlier.
  // Every lane is read from its history so that it lines up with the latest lane, which is
  // read as a single-word window would read it.
  logic signed [3:0] behind_earliest [8];
  logic signed [3:0] latest_behind;
  logic        [1:0] latest_offset;
  logic        [2:0] scan_lane, scan_index;
  logic signed [3:0] scan_behind;
  logic        [1:0] scan_offset;
  logic              scan_valid;
  logic        [3:0] slice [8];

  always_ff @(posedge clk) begin
    if (state == S_PLACE) begin
      for (int lane = 0; lane < 8; lane++) begin
        logic [2:0] difference;
        difference = position[lane] - position[earliest];
        behind_earliest[lane] <= signed'({difference >= 3'd6, difference});
      end
      latest_behind <= -4'sd8;
      scan_lane     <= '0;
    end

    // each lane is fetched a cycle before it is compared
    if (state == S_LATEST) scan_lane <= scan_lane + 1'b1;
    scan_behind <= behind_earliest[scan_lane];
    scan_offset <= position[scan_lane][1:0];
    scan_index  <= scan_lane;
    scan_valid  <= state == S_LATEST;
    if (scan_valid && scan_behind > latest_behind) begin
      latest_behind <= scan_behind;
      latest_offset <= scan_offset;
    end

    if (state == S_SELECT) begin
      for (int lane = 0; lane < 8; lane++)
        slice[lane] <= 4'(latest_offset) + 4'd8 - 4'(latest_behind - behind_earliest[lane]);
    end
  end

  // steps forward from the last sweep step to the middle of the window, modulo one turn
  logic [STEP_BITS+1:0] move_sum;
  logic [STEP_BITS-1:0] move_target;

  always_ff @(posedge clk) begin
    move_sum <= (STEP_BITS + 2)'(best_start) + (STEP_BITS + 2)'(best_length >> 1)
              - (STEP_BITS + 2)'(!best_length[0]) + (STEP_BITS + 2)'(2 * TURN_STEPS - SWEEP_STEPS + 1);
    if (move_sum >= (STEP_BITS + 2)'(2 * TURN_STEPS))  move_target <= STEP_BITS'(move_sum - (STEP_BITS + 2)'(2 * TURN_STEPS));
    else if (move_sum >= (STEP_BITS + 2)'(TURN_STEPS)) move_target <= STEP_BITS'(move_sum - (STEP_BITS + 2)'(TURN_STEPS));
    else                                               move_target <= STEP_BITS'(move_sum);
  end

  // lane delays in steps
  always_ff @(posedge clk) begin
    if (state == S_SWEEP) begin
      if (!have_reference && step_pass) begin
        // twelve steps to the bit, written as shifts so that synthesis keeps it out of a multiplier
        for (int lane = 0; lane < 8; lane++)
          lane_delay[lane] <= {1'b0, position[lane], 3'b000} + {2'b00, position[lane], 2'b00};
      end else if (have_reference) begin
        for (int lane = 0; lane < 8; lane++)
          if (!edge_found[lane]) lane_delay[lane] <= lane_delay[lane] == 7'(SPAN - 1) ? '0 : lane_delay[lane] + 7'(1);
      end
    end
  end

  // search control
  logic [STEP_BITS-1:0]  move_count;
  logic [CHECK_BITS-1:0] check_count;
  logic [2:0]            settle;
  logic [2:0]            pulse;
  logic                  moving;
  logic                  idle_a_seen, idle_b_seen, idle_b_before, idle_alternates;
  logic                  clearing;

  always_ff @(posedge clk) begin
    idle_a_seen     <= word == RX_IDLE_A;
    idle_b_seen     <= word == RX_IDLE_B;
    idle_b_before   <= idle_b_seen;
    idle_alternates <= (idle_a_seen && idle_b_before) || (idle_b_seen && !idle_b_before);
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state          <= S_DWELL;
      dwell_count    <= '0;
      sweep_step     <= '0;
      moving         <= 1'b0;
      pulse          <= '0;
      have_reference <= 1'b0;
      previous_pass  <= 1'b0;
      edge_found     <= '0;
      run_length     <= '0;
      best_length    <= '0;
      check_count    <= '0;
      settle         <= '0;
      clearing       <= 1'b0;
    end else if (restart) begin
      state          <= S_DWELL;
      dwell_count    <= '0;
      sweep_step     <= '0;
      moving         <= 1'b0;
      have_reference <= 1'b0;
      previous_pass  <= 1'b0;
      edge_found     <= '0;
      run_length     <= '0;
      best_length    <= '0;
      pulse          <= '0;
      clearing       <= 1'b0;
    end else begin
      // A failed search clears its bookkeeping a cycle later, during the dwell that follows.
      clearing <= 1'b0;
      if (clearing) begin
        sweep_step     <= '0;
        have_reference <= 1'b0;
        previous_pass  <= 1'b0;
        edge_found     <= '0;
        run_length     <= '0;
        best_length    <= '0;
      end

      case (state)
        S_DWELL: begin
          dwell_count <= dwell_count + 1'b1;
          if (dwell_done) begin
            dwell_count <= '0;
            state       <= moving ? S_MOVE : S_SWEEP;
          end
        end

        S_SWEEP: begin
          previous_pass <= step_pass;
          for (int lane = 0; lane < 8; lane++) previous_offset[lane] <= position[lane][1:0];

          if (step_pass && previous_pass && same_offsets) begin
            run_length <= run_length + 1'b1;
            if (longer) begin
              best_start  <= run_start;
              best_length <= run_length + 1'b1;
            end
          end else if (step_pass) begin
            run_start  <= sweep_step;
            run_length <= STEP_BITS'(1);
            if (best_empty) begin
              best_start  <= sweep_step;
              best_length <= STEP_BITS'(1);
            end
          end else begin
            run_length <= '0;
          end

          if (!have_reference && step_pass) begin
            have_reference     <= 1'b1;
            reference_offset   <= '{position[0][1:0], position[1][1:0], position[2][1:0], position[3][1:0],
                                    position[4][1:0], position[5][1:0], position[6][1:0], position[7][1:0]};
          end else if (have_reference) begin
            for (int lane = 0; lane < 8; lane++)
              if (!edge_found[lane])
                edge_found[lane] <= !lane_pass[lane] || position[lane][1:0] != reference_offset[lane];
          end

          if (sweep_last) begin
            candidate_lane <= '0;
            pick_phase     <= '0;
            first_found    <= 1'b0;
            second_found   <= 1'b0;
            state          <= S_PICK;
          end else begin
            sweep_step <= sweep_step + 1'b1;
            pulse      <= 3'd1;
            state      <= S_STEP;
          end
        end

        S_STEP: begin
          if (pulse == '0) state <= S_DWELL;
          else             pulse <= pulse + 1'b1;
        end

        // one candidate a cycle, then the choice and the steps forward to the middle of the window
        S_PICK: begin
          if (judged && judged_fits) begin
            if (!first_found) begin
              first_lane  <= judged_lane;
              first_found <= 1'b1;
            end else if (!second_found && judged_apart) begin
              second_lane  <= judged_lane;
              second_near  <= judged_near;
              second_found <= 1'b1;
            end
          end
          pick_phase <= pick_phase + 1'b1;
          if (pick_phase == 2'd3 && candidate_lane != 3'd7) candidate_lane <= candidate_lane + 1'b1;
          if (judged && judged_lane == 3'd7) state <= S_CHOOSE;
        end

        S_CHOOSE: begin
          if (!sweep_found || !first_found) begin
            state    <= S_DWELL;
            clearing <= 1'b1;
          end else begin
            if (second_found && (second_near != use_other)) earliest <= second_lane;
            else                                              earliest <= first_lane;
            move_count <= move_target;
            moving     <= 1'b1;
            state      <= S_MOVE;
          end
        end

        S_MOVE: begin
          if (move_count == '0) begin
            state <= S_PLACE;
          end else begin
            move_count <= move_count - 1'b1;
            pulse      <= 3'd1;
            state      <= S_STEP;
          end
        end

        S_PLACE: begin
          moving <= 1'b0;
          if (!step_pass) begin
            state    <= S_DWELL;
            clearing <= 1'b1;
          end else begin
            state <= S_LATEST;
          end
        end

        S_LATEST: if (scan_valid && scan_index == 3'd7) state <= S_SELECT;

        S_SELECT: begin
          check_count <= '0;
          settle      <= '0;
          state       <= S_CHECK;
        end

        // the first words still come from the old slices, and the alternation is a cycle late
        S_CHECK: begin
          if (settle != 3'd4)                               settle      <= settle + 1'b1;
          else if (!idle_alternates)                        state       <= S_DWELL;
          else if (check_count == CHECK_BITS'(CHECK_WORDS)) state       <= S_ALIGNED;
          else                                              check_count <= check_count + 1'b1;
          if (settle == 3'd4 && !idle_alternates) clearing <= 1'b1;
        end

        default: ;
      endcase
    end
  end

  // slices and word assembly
  always_ff @(posedge clk) begin
    if (state == S_PLACE) begin
      for (int lane = 0; lane < 8; lane++)
        slice[lane] <= 4'(latest_offset) + 4'd8 - 4'(latest_behind - behind_earliest[lane]);
    end

    for (int lane = 0; lane < 8; lane++) word[4 * lane +: 4] <= recent[lane][slice[lane] +: 4];
  end

  assign aligned = state == S_ALIGNED;

  // each step is held for four cycles, and the phase only ever moves later
  assign phase_step      = pulse[2];
  assign phase_direction = 1'b0;

endmodule
