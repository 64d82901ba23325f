module rx_dispatch #(
  // cycles from a descriptor push until the engine's full flag shows it
  parameter int FULL_LAG = 5
) (
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  link_reset,
  input  logic                                  aligned,

  // framer
  input  logic                                  start,
  input  zstd_pkg::tag_t                        start_tag,
  input  logic [13:0]                           start_length,
  input  logic                                  data_valid,
  input  logic [11:0]                           data_index,
  input  logic [31:0]                           data_word,
  input  logic                                  finish,
  input  logic                                  crc_good,
  input  logic                                  cancel,
  output logic                                  no_slot,

  // accept and epoch from the link monitor, one word per request toggle
  input  logic                                  accept_request,
  input  logic [zstd_pkg::EPOCH_BITS:0]         accept_word,
  output logic                                  accept_acknowledge,

  // engines
  output logic [zstd_pkg::ENGINES-1:0]          fb_wr_en,
  output zstd_pkg::fb_addr_t                    fb_wr_addr,
  output logic [31:0]                           fb_wr_data,
  output logic [zstd_pkg::ENGINES-1:0]          desc_wr_en,
  output zstd_pkg::frame_desc_t                 desc_wr_data,
  input  logic [zstd_pkg::ENGINES-1:0]          desc_wr_full,
  input  logic [zstd_pkg::ENGINES-1:0][zstd_pkg::PAGES-1:0] page_free,

  output logic                                  ready,

  // transfer events to the in-flight table
  output logic                                  event_valid,
  output ctrl_pkg::transfer_event_t             event_data,
  input  logic                                  event_full
);

  import zstd_pkg::*;

  localparam int E = ENGINES;

  typedef logic [1:0] engine_t;
  typedef logic [3:0] count_t;

  // accept and epoch
  // The word is held by the monitor from its request toggle until the acknowledge returns, so it
  // is stable when the synchronized toggle is seen.
  logic   request_now, request_seen, accept_rx;
  epoch_t epoch_rx;

  sync_bits request_sync (.clk, .rst, .in(accept_request), .out(request_now));

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      request_seen <= 1'b0;
      accept_rx    <= 1'b0;
      epoch_rx     <= '0;
    end else if (request_now != request_seen) begin
      request_seen <= request_now;
      accept_rx    <= accept_word[EPOCH_BITS];
      epoch_rx     <= accept_word[EPOCH_BITS-1:0];
    end
  end

  assign accept_acknowledge = request_seen;

  // free pages
  // The free view is a pipeline of registers (mask, ranks in two halves, candidates). It lags the
  // alloc bits, which is safe because only the dispatcher takes pages and no start follows its own
  // allocation within five cycles. Pages handed back show up late, which only costs room.
  localparam int HALF = PAGES / 2;

  logic [E-1:0][PAGES-1:0] alloc, released, free_mask, mask_halves, mask_ranked;
  logic [2:0]              in_half [E][PAGES], in_half_next [E][PAGES];
  logic [2:0]              low_half [E], low_next [E], high_next [E];
  logic [2:0]              rank [E][PAGES], rank_next [E][PAGES];
  count_t                  half_count [E], ranked_count [E], free_count [E], ahead [E][PAGES];
  page_t                   candidate [E][FRAME_PAGES], candidate_next [E][FRAME_PAGES];

  sync_bits #(.WIDTH(E * PAGES)) free_sync (.clk, .rst, .in(page_free), .out(released));

  // free pages ahead of each page within its half, then across the halves
  always_comb begin
    for (int e = 0; e < E; e++) begin
      low_next[e]  = '0;
      high_next[e] = '0;
      for (int p = 0; p < HALF; p++) begin
        in_half_next[e][p]        = low_next[e];
        in_half_next[e][p + HALF] = high_next[e];
        low_next[e]  = low_next[e] + 3'(free_mask[e][p]);
        high_next[e] = high_next[e] + 3'(free_mask[e][p + HALF]);
      end

      for (int p = 0; p < PAGES; p++) begin
        ahead[e][p]     = count_t'(in_half[e][p]) + (p >= HALF ? count_t'(low_half[e]) : 4'd0);
        rank_next[e][p] = ahead[e][p] > 4'd6 ? 3'd7 : ahead[e][p][2:0];
      end

      for (int k = 0; k < FRAME_PAGES; k++) begin
        candidate_next[e][k] = '0;
        for (int p = 0; p < PAGES; p++)
          if (mask_ranked[e][p] && rank[e][p] == 3'(k)) candidate_next[e][k] = candidate_next[e][k] | page_t'(p);
      end
    end
  end

  always_ff @(posedge clk) begin
    free_mask    <= ~(alloc ^ released);
    mask_halves  <= free_mask;
    mask_ranked  <= mask_halves;
    in_half      <= in_half_next;
    low_half     <= low_next;
    rank         <= rank_next;
    candidate    <= candidate_next;
    ranked_count <= half_count;
    free_count   <= ranked_count;
    for (int e = 0; e < E; e++) half_count[e] <= count_t'(low_next[e]) + count_t'(high_next[e]);
  end

  // framer events, one cycle late
  logic        step_start, step_data, step_finish, step_cancel, step_crc_good;
  tag_t        step_tag;
  logic [13:0] step_length;
  logic [11:0] step_index;
  logic [31:0] step_word;
  logic        step_oversize;
  logic [3:0]  step_need;
  count_t      step_free [E];
  logic [E-1:0][E-1:0]            step_more;
  page_t [E-1:0][FRAME_PAGES-1:0] step_candidates;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      step_start  <= 1'b0;
      step_data   <= 1'b0;
      step_finish <= 1'b0;
      step_cancel <= 1'b0;
    end else begin
      step_start  <= start;
      step_data   <= data_valid;
      step_finish <= finish;
      step_cancel <= cancel;
    end
  end

  // pages needed and the size limit
  // The framer's length is taken into registers first, and the compares and page masks follow
  // in the next stage, because the length register sits across the die in the framer.
  logic [3:0] need;
  logic       oversize;

  assign need     = {1'b0, start_length[13:11]} + 4'(|start_length[10:0]);
  assign oversize = &start_length[13:12] && |start_length[11:0];

  if (MAX_FRAME_BYTES != 12288) begin : g_limit
    $error("rx_dispatch: the size test is written for a limit of 12,288 bytes");
  end

  if (FULL_LAG < 3) begin : g_lag
    $error("rx_dispatch: the push delay line needs a full flag at least three cycles late");
  end

  always_ff @(posedge clk) begin
    step_tag      <= start_tag;
    step_length   <= start_length;
    step_oversize <= oversize;
    step_need     <= need;
    for (int e = 0; e < E; e++) begin
      step_free[e] <= free_count[e];
      for (int f = 0; f < E; f++) step_more[e][f] <= free_count[e] > free_count[f];
      for (int i = 0; i < FRAME_PAGES; i++) step_candidates[e][i] <= candidate[e][i];
    end
    step_index    <= data_index;
    step_word     <= data_word;
    step_crc_good <= crc_good;
  end

  // engine choice, the most free pages among those that fit, the lowest index on a tie
  function automatic logic [E-1:0] most_free(logic [E-1:0] eligible, logic [E*E-1:0] more);
    logic [E-1:0] wins;
    for (int e = 0; e < E; e++) begin
      wins[e] = eligible[e];
      for (int f = 0; f < E; f++) begin
        if (f < e && eligible[f] && !more[E * e + f]) wins[e] = 1'b0;
        if (f > e && eligible[f] && more[E * f + e])  wins[e] = 1'b0;
      end
    end
    return wins;
  endfunction

  logic [E-1:0] slot, fits, choice;
  status_t      choice_status;
  page_t [E-1:0][FRAME_PAGES-1:0] step_pages;

  always_comb begin
    for (int e = 0; e < E; e++) begin
      fits[e] = slot[e] && !step_oversize && step_free[e] >= step_need;
      for (int i = 0; i < FRAME_PAGES; i++)
        step_pages[e][i] = !step_oversize && 4'(i) < step_need ? step_candidates[e][i] : 4'hF;
    end
  end

  always_comb begin
    if (|fits) begin
      choice        = most_free(fits, step_more);
      choice_status = ST_GOOD;
    end else begin
      choice        = most_free(slot, step_more);
      choice_status = step_oversize ? ST_OVERSIZE : ST_NO_ROOM;
    end
  end

  // pick, one cycle after the step, holds the choice; plan, one more cycle on, its page list
  logic                           pick_start, pick_data, pick_finish, pick_cancel;
  logic                           pick_crc_good, pick_slot;
  logic [E-1:0]                   pick_choice;
  status_t                        pick_status;
  page_t [E-1:0][FRAME_PAGES-1:0] pick_lists;
  tag_t                           pick_tag;
  logic [13:0]                    pick_length;
  logic [11:0]                    pick_index;
  logic [31:0]                    pick_word;

  logic                    plan_start, plan_data, plan_finish, plan_cancel, plan_crc_good, plan_slot;
  engine_t                 plan_engine;
  status_t                 plan_status;
  page_t [FRAME_PAGES-1:0] plan_pages, pick_pages;
  tag_t                    plan_tag;
  logic [13:0]             plan_length;
  logic [11:0]             plan_index;
  logic [31:0]             plan_word;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      pick_start  <= 1'b0;
      pick_data   <= 1'b0;
      pick_finish <= 1'b0;
      pick_cancel <= 1'b0;
      plan_start  <= 1'b0;
      plan_data   <= 1'b0;
      plan_finish <= 1'b0;
      plan_cancel <= 1'b0;
    end else begin
      pick_start  <= step_start;
      pick_data   <= step_data;
      pick_finish <= step_finish;
      pick_cancel <= step_cancel;
      plan_start  <= pick_start;
      plan_data   <= pick_data;
      plan_finish <= pick_finish;
      plan_cancel <= pick_cancel;
    end
  end

  always_comb begin
    pick_pages = '0;
    for (int e = 0; e < E; e++) if (pick_choice[e]) pick_pages = pick_pages | pick_lists[e];
    if (pick_status != ST_GOOD) pick_pages = '1;
  end

  always_ff @(posedge clk) begin
    pick_slot     <= |slot;
    pick_choice   <= choice;
    pick_status   <= choice_status;
    pick_lists    <= step_pages;
    pick_tag      <= step_tag;
    pick_length   <= step_length;
    pick_index    <= step_index;
    pick_word     <= step_word;
    pick_crc_good <= step_crc_good;

    plan_slot     <= pick_slot;
    for (int e = 0; e < E; e++) if (pick_choice[e]) plan_engine <= engine_t'(e);
    plan_status   <= pick_status;
    plan_pages    <= pick_pages;
    plan_tag      <= pick_tag;
    plan_length   <= pick_length;
    plan_index    <= pick_index;
    plan_word     <= pick_word;
    plan_crc_good <= pick_crc_good;
  end

  // transfer in reception
  logic                      busy;
  engine_t                   target;
  tag_t                      tag;
  logic [13:0]               length;
  page_t [FRAME_PAGES-1:0]   pages;
  status_t                   link_status;
  epoch_t                    epoch;
  logic                      opening, dropping, closing;
  status_t                   final_status;
  logic [PAGES-1:0]          plan_taken, taken;

  always_comb begin
    plan_taken = '0;
    for (int i = 0; i < FRAME_PAGES; i++) if (plan_pages[i] != 4'hF) plan_taken[plan_pages[i]] = 1'b1;
    taken = '0;
    for (int i = 0; i < FRAME_PAGES; i++) if (pages[i] != 4'hF) taken[pages[i]] = 1'b1;
  end

  logic room, refused;

  assign opening  = plan_start && accept_rx && !link_reset && plan_slot && room;
  assign refused  = plan_start && accept_rx && !link_reset && !(plan_slot && room);
  assign dropping = busy && (plan_cancel || link_reset || !accept_rx);
  assign closing  = busy && !dropping && plan_finish;
  assign final_status = link_status != ST_GOOD ? link_status : plan_crc_good ? ST_GOOD : ST_LINK_CRC;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      busy  <= 1'b0;
      alloc <= '0;
    end else begin
      if (opening)             busy <= 1'b1;
      if (dropping || closing) busy <= 1'b0;

      // Pages come back to the pool by flipping their alloc bits again, for a dropped transfer
      // and for one that ends with a link status.
      for (int e = 0; e < E; e++) begin
        if (opening && engine_t'(e) == plan_engine) alloc[e] <= alloc[e] ^ plan_taken;
        if ((dropping || (closing && final_status != ST_GOOD)) && engine_t'(e) == target)
          alloc[e] <= alloc[e] ^ taken;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (opening) begin
      target      <= plan_engine;
      tag         <= plan_tag;
      length      <= plan_length;
      pages       <= plan_pages;
      link_status <= plan_status;
      epoch       <= epoch_rx;
    end
  end

  // frame buffer writes and descriptor push
  logic  write_page_ok;
  page_t write_page;

  assign write_page    = plan_index[11:9] < 3'(FRAME_PAGES) ? pages[plan_index[11:9]] : 4'hF;
  assign write_page_ok = busy && !dropping && plan_data && link_status == ST_GOOD && write_page != 4'hF;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      fb_wr_en   <= '0;
      desc_wr_en <= '0;
    end else begin
      for (int e = 0; e < E; e++) begin
        fb_wr_en[e]   <= write_page_ok && target == engine_t'(e);
        desc_wr_en[e] <= closing && target == engine_t'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    fb_wr_addr <= {write_page, plan_index[8:0]};
    fb_wr_data <= plan_word;

    desc_wr_data.tag    <= tag;
    desc_wr_data.length <= length;
    desc_wr_data.pages  <= final_status == ST_GOOD ? pages : '1;
    desc_wr_data.status <= final_status;
    desc_wr_data.epoch  <= epoch;
  end

  // A start word is refused, and realigns the link like a framing error, unless a descriptor
  // slot is free and no transfer event is waiting
  always_ff @(posedge clk or posedge rst) begin
    if (rst) no_slot <= 1'b0;
    else     no_slot <= refused;
  end

  // transfer events
  // Each event waits in a register of its own until the queue takes it. A transfer is opened
  // only while both registers are free or being emptied, so its start and end events always
  // have a place and no event is ever dropped, whatever the queue's reader does.
  ctrl_pkg::transfer_event_t start_event, end_event;
  logic                      start_waiting, end_waiting;

  assign room = !start_waiting && (!end_waiting || !event_full);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      start_waiting <= 1'b0;
      end_waiting   <= 1'b0;
    end else begin
      if (opening)                                      start_waiting <= 1'b1;
      else if (event_valid && event_data.start)         start_waiting <= 1'b0;
      if (closing)                                      end_waiting   <= 1'b1;
      else if (event_valid && !event_data.start)        end_waiting   <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (opening) begin
      start_event.start  <= 1'b1;
      start_event.tag    <= plan_tag;
      start_event.status <= plan_status;
      start_event.engine <= plan_engine;
      start_event.epoch  <= epoch_rx;
    end
    if (closing) begin
      end_event.start  <= 1'b0;
      end_event.tag    <= tag;
      end_event.status <= final_status;
      end_event.engine <= target;
      end_event.epoch  <= epoch;
    end
  end

  // the start event goes first, and the end event of a transfer is formed at least 32 cycles later
  assign event_valid = (start_waiting || end_waiting) && !event_full;
  assign event_data  = start_waiting ? start_event : end_event;

  // descriptor slots
  // An engine's full flag shows a push only FULL_LAG cycles later. The engine of the transfer in
  // reception and an engine whose descriptor has not shown yet therefore count as full, for the
  // engine choice and for ready alike, because one more descriptor could meet a full queue.
  logic [FULL_LAG-3:0][E-1:0] pushed;
  logic [E-1:0]               unseen;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      pushed <= '0;
      unseen <= '0;
    end else begin
      pushed[0] <= desc_wr_en;
      for (int k = 1; k < FULL_LAG - 2; k++) pushed[k] <= pushed[k - 1];
      for (int e = 0; e < E; e++) begin
        unseen[e] <= (closing && target == engine_t'(e)) || desc_wr_en[e];
        for (int k = 0; k < FULL_LAG - 2; k++) if (pushed[k][e]) unseen[e] <= 1'b1;
      end
    end
  end

  always_comb begin
    for (int e = 0; e < E; e++) slot[e] = !desc_wr_full[e] && !unseen[e] && !(busy && target == engine_t'(e));
  end

  // ready
  logic [E-1:0] can_take;

  always_comb begin
    for (int e = 0; e < E; e++) can_take[e] = free_count[e] >= count_t'(FRAME_PAGES) && slot[e];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) ready <= 1'b0;
    else     ready <= accept_rx && aligned && !link_reset && !event_full && |can_take;
  end

endmodule
