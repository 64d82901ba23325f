module fb_tb;

  import zstd_pkg::*;

  logic core_clk = 1'b0, rx_clk = 1'b0;
  logic rst = 1'b1;

  always #6.667 core_clk = ~core_clk;
  always #4.0   rx_clk   = ~rx_clk;

  logic                         wr_en = 1'b0;
  fb_addr_t                     wr_addr = '0;
  logic [31:0]                  wr_data = '0;
  logic     [FB_CLIENTS-1:0]    fb_req = '0;
  fb_addr_t [FB_CLIENTS-1:0]    fb_addr = '0;
  logic     [FB_CLIENTS-1:0]    fb_gnt, fb_rvalid;
  logic [31:0]                  fb_rdata;

  frame_buffer dut (
    .wr_clk(rx_clk), .wr_en, .wr_addr, .wr_data,
    .clk(core_clk), .rst, .fb_req, .fb_addr, .fb_gnt, .fb_rvalid, .fb_rdata
  );

  function automatic logic [31:0] pattern(fb_addr_t address);
    return {3'b101, address, 3'b011, ~address};
  endfunction

  int errors = 0;
  int grants [FB_CLIENTS];
  int returns = 0;

  // expected returns, two cycles after each grant
  logic     [FB_CLIENTS-1:0] gnt_q1 = '0, gnt_q2 = '0;
  fb_addr_t                  addr_q1, addr_q2;

  always @(posedge core_clk) begin
    if ($countones(fb_gnt) > 1) begin
      $display("FAIL %0t: %b granted at once", $time, fb_gnt);
      errors++;
    end
    if ((fb_gnt & ~fb_req) != '0) begin
      $display("FAIL %0t: grant without request %b", $time, fb_gnt);
      errors++;
    end
    if (fb_rvalid != gnt_q2) begin
      $display("FAIL %0t: rvalid %b, expected %b", $time, fb_rvalid, gnt_q2);
      errors++;
    end else if (fb_rvalid != '0) begin
      returns++;
      if (fb_rdata != pattern(addr_q2)) begin
        $display("FAIL %0t: data %h at %h", $time, fb_rdata, addr_q2);
        errors++;
      end
    end
    for (int c = 0; c < FB_CLIENTS; c++) begin
      if (fb_gnt[c]) begin
        grants[c]++;
        addr_q1 <= fb_addr[c];
      end
    end
    gnt_q1  <= fb_gnt;
    gnt_q2  <= gnt_q1;
    addr_q2 <= addr_q1;
  end

  int seed = 7;

  initial begin
    // fill every page
    for (int address = 0; address < PAGES * PAGE_WORDS; address++) begin
      @(negedge rx_clk);
      wr_en   = 1'b1;
      wr_addr = fb_addr_t'(address);
      wr_data = pattern(fb_addr_t'(address));
    end
    @(negedge rx_clk);
    wr_en = 1'b0;
    repeat (3) @(negedge core_clk);
    rst = 1'b0;

    // all clients at once share the port evenly
    for (int cycle = 0; cycle < 600; cycle++) begin
      @(negedge core_clk);
      fb_req = '1;
      for (int c = 0; c < FB_CLIENTS; c++) fb_addr[c] = fb_addr_t'($urandom(seed) % (PAGES * PAGE_WORDS));
    end
    @(posedge core_clk);
    #1;
    for (int c = 0; c < FB_CLIENTS; c++) begin
      if (grants[c] != 100) begin
        $display("FAIL: client %0d got %0d grants of 600", c, grants[c]);
        errors++;
      end
    end

    // random requests, each held until granted
    for (int cycle = 0; cycle < 20000; cycle++) begin
      @(negedge core_clk);
      for (int c = 0; c < FB_CLIENTS; c++) begin
        if (!fb_req[c] || gnt_q1[c]) begin
          fb_req[c]  = ($urandom % 3) == 0;
          fb_addr[c] = fb_addr_t'($urandom % (PAGES * PAGE_WORDS));
        end
      end
    end
    @(negedge core_clk);
    fb_req = '0;
    repeat (4) @(negedge core_clk);

    if (errors != 0) $fatal(1, "FAIL fb_tb: %0d errors", errors);
    $display("PASS fb_tb: %0d reads returned", returns);
    $finish;
  end

endmodule
