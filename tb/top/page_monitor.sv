module page_monitor (
  input logic                                                    clk,
  input logic                                                    rst,
  input logic                  [zstd_pkg::ENGINES-1:0]           fb_wr_en,
  input zstd_pkg::fb_addr_t                                      fb_wr_addr,
  input logic                  [zstd_pkg::ENGINES-1:0]           desc_wr_en,
  input zstd_pkg::frame_desc_t                                   desc_wr_data,
  input logic [zstd_pkg::ENGINES-1:0][zstd_pkg::PAGES-1:0]       page_free
);

  import zstd_pkg::*;

  // a page belongs to its engine from the descriptor handoff until its free toggle flips
  logic [ENGINES-1:0][PAGES-1:0] owned;
  logic [ENGINES-1:0][PAGES-1:0] free_at_handoff;
  int                            handoffs = 0;

  function automatic void check_cycle();
    page_t page;
    if (rst) begin
      owned = '0;
      return;
    end
    for (int e = 0; e < ENGINES; e++) begin
      for (int p = 0; p < PAGES; p++)
        if (owned[e][p] && page_free[e][p] != free_at_handoff[e][p]) owned[e][p] = 1'b0;

      if (fb_wr_en[e]) begin
        page = fb_wr_addr[12:9];
        if (int'(page) < PAGES && owned[e][page])
          $fatal(1, "FAIL tb_top %s -: engine %0d page %0d written between its descriptor handoff and its free toggle",
                 tb_top.scenario, e, page);
      end

      if (desc_wr_en[e]) begin
        handoffs++;
        for (int i = 0; i < FRAME_PAGES; i++) begin
          page = desc_wr_data.pages[i];
          if (int'(page) < PAGES) begin
            owned[e][page] = 1'b1;
            free_at_handoff[e][page] = page_free[e][page];
          end
        end
      end
    end
  endfunction

  initial owned = '0;

  always @(posedge clk) check_cycle();

  final $display("page_monitor: %0d descriptor handoffs checked", handoffs);

endmodule

bind rx_dispatch page_monitor monitor (
  .clk, .rst, .fb_wr_en, .fb_wr_addr, .desc_wr_en, .desc_wr_data, .page_free
);
