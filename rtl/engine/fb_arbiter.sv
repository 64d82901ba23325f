module fb_arbiter #(
  parameter int CLIENTS = zstd_pkg::FB_CLIENTS
) (
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic               [CLIENTS-1:0]      req,
  input  zstd_pkg::fb_addr_t [CLIENTS-1:0]      addr,
  output logic               [CLIENTS-1:0]      gnt,
  output logic               [CLIENTS-1:0]      rvalid,
  output logic                                  rd_en,
  output zstd_pkg::fb_addr_t                    rd_addr
);

  // clients above the last grant go first
  logic [CLIENTS-1:0] above_last;
  logic [CLIENTS-1:0] masked_req, pick_from;

  assign masked_req = req & above_last;
  assign pick_from  = (masked_req != '0) ? masked_req : req;
  assign gnt        = pick_from & (~pick_from + 1'b1);

  always_comb begin
    rd_addr = '0;
    for (int c = 0; c < CLIENTS; c++) begin
      if (gnt[c]) rd_addr |= addr[c];
    end
  end

  assign rd_en = req != '0;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      above_last <= '1;
    end else if (rd_en) begin
      above_last <= ~((gnt << 1) - 1'b1);
    end
  end

  // data returns two cycles after the grant
  logic [CLIENTS-1:0] granted_q;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      granted_q <= '0;
      rvalid    <= '0;
    end else begin
      granted_q <= gnt;
      rvalid    <= granted_q;
    end
  end

endmodule
