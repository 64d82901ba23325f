module tb_frame_buffer
  import zstd_pkg::*;
#(
  parameter int CLIENTS = 1
) (
  input  logic                   clk,
  input  int                     grant_percent,
  input  logic [CLIENTS-1:0]     req,
  input  fb_addr_t               addr [CLIENTS],
  output logic [CLIENTS-1:0]     gnt,
  output logic [CLIENTS-1:0]     rvalid,
  output logic [31:0]            rdata
);

  logic [31:0] pages [PAGES][PAGE_WORDS];

  // one grant a cycle, to a random requester, at the given rate
  logic [CLIENTS-1:0] granted [2];
  fb_addr_t           granted_addr [2];
  int                 pick;
  logic               allow;

  always_ff @(posedge clk) begin
    allow <= $urandom_range(99) < grant_percent;
    pick  <= $urandom_range(CLIENTS - 1);
  end

  always_comb begin
    gnt = '0;
    if (allow) begin
      for (int step = 0; step < CLIENTS; step++) begin
        if (gnt == '0 && req[(pick + step) % CLIENTS]) gnt[(pick + step) % CLIENTS] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    granted[0] <= gnt;
    granted[1] <= granted[0];
    for (int client = 0; client < CLIENTS; client++)
      if (gnt[client]) granted_addr[0] <= addr[client];
    granted_addr[1] <= granted_addr[0];
  end

  assign rvalid = granted[1];
  assign rdata  = granted[1] != '0 ? pages[granted_addr[1][12:9]][granted_addr[1][8:0]] : 32'hdead_beef;

  // a frame's word w lies in page_list[w / 512]
  task automatic load(logic [31:0] words [$], page_t [FRAME_PAGES-1:0] page_list);
    if (words.size() > FRAME_PAGES * PAGE_WORDS) $fatal(1, "frame of %0d words does not fit its pages", words.size());
    for (int page = 0; page < PAGES; page++)
      for (int word = 0; word < PAGE_WORDS; word++) pages[page][word] = $urandom;
    foreach (words[word]) pages[page_list[word / PAGE_WORDS]][word % PAGE_WORDS] = words[word];
  endtask

endmodule
