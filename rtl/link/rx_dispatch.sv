module rx_dispatch (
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
  logic [E-1:0][PAGES-1:0] alloc, released, free_mask;
  count_t                  free_count [E];
  page_t                   candidate [E][FRAME_PAGES];

  sync_bits #(.WIDTH(E * PAGES)) free_sync (.clk, .rst, .in(page_free), .out(released));

  assign free_mask = ~(alloc ^ released);

  always_ff @(posedge clk) begin
    for (int e = 0; e < E; e++) begin
      automatic count_t count = '0;
      for (int p = 0; p < PAGES; p++) begin
        if (free_mask[e][p] && count < count_t'(FRAME_PAGES)) candidate[e][count[2:0]] <= page_t'(p);
        count = count + count_t'(free_mask[e][p]);
      end
      free_count[e] <= count;
    end
  end

  // framer events, one cycle late while the page counts settle
  logic        step_start, step_data, step_finish, step_cancel, step_crc_good;
  tag_t        step_tag;
  logic [13:0] step_length;
  logic [11:0] step_index;
  logic [31:0] step_word;
  logic [2:0]  step_need;
  logic        step_oversize;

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

  always_ff @(posedge clk) begin
    step_tag      <= start_tag;
    step_length   <= start_length;
    step_need     <= 3'((start_length + 14'd2047) >> 11);
    step_oversize <= start_length > 14'(MAX_FRAME_BYTES);
    step_index    <= data_index;
    step_word     <= data_word;
    step_crc_good <= crc_good;
  end

  // engine choice, the most free pages among those that fit
  function automatic engine_t most_free(logic [E-1:0] eligible, count_t counts [E]);
    engine_t best = '0;
    count_t  most = '0;
    for (int e = 0; e < E; e++) begin
      if (eligible[e] && (counts[e] > most || !eligible[best])) begin
        best = engine_t'(e);
        most = counts[e];
      end
    end
    return best;
  endfunction

  logic [E-1:0] slot, fits;
  engine_t      choice;
  status_t      choice_status;

  assign slot = ~desc_wr_full;

  always_comb begin
    for (int e = 0; e < E; e++)
      fits[e] = slot[e] && !step_oversize && free_count[e] >= count_t'(step_need);
    if (|fits) begin
      choice        = most_free(fits, free_count);
      choice_status = ST_GOOD;
    end else begin
      choice        = most_free(slot, free_count);
      choice_status = step_oversize ? ST_OVERSIZE : ST_NO_ROOM;
    end
  end

  // transfer in reception
  logic                      busy;
  engine_t                   target;
  tag_t                      tag;
  logic [13:0]               length;
  page_t [FRAME_PAGES-1:0]   pages;
  status_t                   link_status;
  epoch_t                    epoch;
  logic [PAGES-1:0]          taken;
  logic                      opening, dropping, closing;
  status_t                   final_status;
  page_t [FRAME_PAGES-1:0]   choice_pages;
  logic [PAGES-1:0]          choice_taken;

  always_comb begin
    choice_taken = '0;
    for (int i = 0; i < FRAME_PAGES; i++) begin
      choice_pages[i] = 4'hF;
      if (choice_status == ST_GOOD && 3'(i) < step_need) begin
        choice_pages[i] = candidate[choice][i];
        choice_taken[candidate[choice][i]] = 1'b1;
      end
    end
  end

  assign opening  = step_start && accept_rx && !link_reset && |slot;
  assign no_slot  = step_start && accept_rx && !link_reset && !(|slot);
  assign dropping = busy && (step_cancel || link_reset || !accept_rx);
  assign closing  = busy && !dropping && step_finish;
  assign final_status = link_status != ST_GOOD ? link_status : step_crc_good ? ST_GOOD : ST_LINK_CRC;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      busy  <= 1'b0;
      alloc <= '0;
    end else begin
      if (opening)               busy <= 1'b1;
      if (dropping || closing)   busy <= 1'b0;

      // Pages come back to the pool by flipping their alloc bits again, for a dropped transfer
      // and for one that ends with a link status.
      for (int e = 0; e < E; e++) begin
        if (opening && engine_t'(e) == choice) alloc[e] <= alloc[e] ^ choice_taken;
        if ((dropping || (closing && final_status != ST_GOOD)) && engine_t'(e) == target)
          alloc[e] <= alloc[e] ^ taken;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (opening) begin
      target      <= choice;
      tag         <= step_tag;
      length      <= step_length;
      pages       <= choice_pages;
      link_status <= choice_status;
      epoch       <= epoch_rx;
      taken       <= choice_taken;
    end
  end

  // frame buffer writes and descriptor push
  logic  write_page_ok;
  page_t write_page;

  assign write_page    = step_index[11:9] < 3'(FRAME_PAGES) ? pages[step_index[11:9]] : 4'hF;
  assign write_page_ok = busy && !dropping && step_data && link_status == ST_GOOD && write_page != 4'hF;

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
    fb_wr_addr <= {write_page, step_index[8:0]};
    fb_wr_data <= step_word;

    desc_wr_data.tag    <= tag;
    desc_wr_data.length <= length;
    desc_wr_data.pages  <= final_status == ST_GOOD ? pages : '1;
    desc_wr_data.status <= final_status;
    desc_wr_data.epoch  <= epoch;
  end

  // transfer events
  always_ff @(posedge clk or posedge rst) begin
    if (rst) event_valid <= 1'b0;
    else     event_valid <= (opening || closing) && !event_full;
  end

  always_ff @(posedge clk) begin
    event_data.start  <= opening;
    event_data.tag    <= opening ? step_tag : tag;
    event_data.status <= opening ? choice_status : final_status;
    event_data.engine <= opening ? choice : target;
    event_data.epoch  <= opening ? epoch_rx : epoch;
  end

  // ready
  // The engine of the transfer in reception does not count, because its descriptor slot is
  // spoken for until the push.
  logic [E-1:0] can_take;

  always_comb begin
    for (int e = 0; e < E; e++)
      can_take[e] = free_count[e] >= count_t'(FRAME_PAGES) && slot[e] && !(busy && target == engine_t'(e));
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) ready <= 1'b0;
    else     ready <= accept_rx && aligned && !link_reset && !event_full && |can_take;
  end

endmodule
