module hdr_reader
  import zstd_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,

  input  page_t [FRAME_PAGES-1:0] pages,
  input  logic [13:0]             length,

  input  logic                    seek,
  input  fbyte_t                  seek_byte,
  input  logic [5:0]              consume,
  output logic [31:0]             window,
  output logic [6:0]              count,
  output logic [16:0]             position,

  output logic                    fb_req,
  output fb_addr_t                fb_addr,
  input  logic                    fb_gnt,
  input  logic                    fb_rvalid,
  input  logic [31:0]             fb_rdata
);

  logic [63:0] buffer;
  logic [6:0]  fill;
  logic        dropping;
  logic [4:0]  drop_bits;

  logic [31:0] fifo [4];
  logic [1:0]  fifo_head, fifo_tail;
  logic [2:0]  fifo_level;
  logic [2:0]  outstanding, discard;
  logic [12:0] fetch_word;

  // fetch
  logic beyond, zero_push, fifo_push, fifo_pop, returning;

  assign beyond    = {fetch_word, 2'b00} >= {1'b0, length};
  assign fb_req    = !seek && !beyond && (fifo_level + outstanding) < 3'd4;
  assign fb_addr   = fb_translate(pages, {fetch_word[11:0], 2'b00});
  assign zero_push = !seek && beyond && outstanding == 3'd0 && fifo_level < 3'd4;
  assign returning = fb_rvalid && discard == 3'd0;
  assign fifo_push = returning || zero_push;

  always_ff @(posedge clk) begin
    if (fifo_push) fifo[fifo_tail] <= returning ? fb_rdata : 32'd0;
  end

  // window refill and consume
  logic [5:0]  take_bits;
  logic [63:0] merged;

  assign fifo_pop  = !seek && fill <= 7'd32 && fifo_level != 3'd0;
  assign merged    = fifo_pop ? (buffer | ({32'd0, fifo[fifo_head]} << fill)) : buffer;
  assign take_bits = dropping ? ((fill >= 7'd32) ? {1'b0, drop_bits} : 6'd0) : consume;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      buffer      <= '0;
      fill        <= '0;
      dropping    <= 1'b0;
      drop_bits   <= '0;
      position    <= '0;
      fifo_head   <= '0;
      fifo_tail   <= '0;
      fifo_level  <= '0;
      outstanding <= '0;
      discard     <= '0;
      fetch_word  <= '0;
    end else if (seek) begin
      buffer      <= '0;
      fill        <= '0;
      dropping    <= 1'b1;
      drop_bits   <= {seek_byte[1:0], 3'b000};
      position    <= {seek_byte, 3'b000};
      fifo_head   <= '0;
      fifo_tail   <= '0;
      fifo_level  <= '0;
      fetch_word  <= {1'b0, seek_byte[13:2]};
      outstanding <= outstanding - {2'b00, fb_rvalid};
      discard     <= outstanding - {2'b00, fb_rvalid};
    end else begin
      buffer   <= merged >> take_bits;
      fill     <= fill + (fifo_pop ? 7'd32 : 7'd0) - {1'b0, take_bits};
      position <= position + (dropping ? 17'd0 : {11'd0, take_bits});
      if (dropping && fill >= 7'd32) dropping <= 1'b0;

      if (fifo_push) fifo_tail <= fifo_tail + 1'b1;
      if (fifo_pop)  fifo_head <= fifo_head + 1'b1;
      fifo_level <= fifo_level + {2'b00, fifo_push} - {2'b00, fifo_pop};

      if ((fb_req && fb_gnt) || zero_push) fetch_word <= fetch_word + 1'b1;
      outstanding <= outstanding + {2'b00, fb_req && fb_gnt} - {2'b00, fb_rvalid};
      if (fb_rvalid && discard != 3'd0) discard <= discard - 1'b1;
    end
  end

  assign window = buffer[31:0];
  assign count  = (seek || dropping) ? 7'd0 : fill;

endmodule
