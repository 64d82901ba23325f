module fse_fetch
  import zstd_pkg::*;
#(
  parameter int DEPTH_LOG = 3
) (
  input  logic                    clk,
  input  logic                    rst,

  input  logic                    start,
  input  logic                    stop,
  input  page_t [FRAME_PAGES-1:0] pages,
  input  logic [11:0]             top_word,
  input  logic [12:0]             word_count,
  input  logic [1:0]              low_bytes,

  output logic                    fb_req,
  output fb_addr_t                fb_addr,
  input  logic                    fb_gnt,
  input  logic                    fb_rvalid,
  input  logic [31:0]             fb_rdata,

  input  logic                    pop,
  output logic                    head_valid,
  output logic [31:0]             head,
  output logic                    done,
  output logic                    quiet
);

  localparam int DEPTH = 2**DEPTH_LOG;

  logic [11:0]        word;
  logic [12:0]        to_request;
  logic [12:0]        to_receive;
  logic [1:0]         outstanding;
  logic [DEPTH_LOG:0] count;
  logic [DEPTH_LOG-1:0] write_pointer, read_pointer;
  logic [31:0]        storage [DEPTH];
  logic [1:0]         low_bytes_held;

  // requests, highest word first
  assign fb_req  = to_request != 0 && 32'(count) + 32'(outstanding) < DEPTH;
  assign fb_addr = fb_translate(pages, {word, 2'b00});

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      word        <= '0;
      to_request  <= '0;
      to_receive  <= '0;
      outstanding <= '0;
      low_bytes_held <= '0;
    end else if (start) begin
      word        <= top_word;
      to_request  <= word_count;
      to_receive  <= word_count;
      outstanding <= '0;
      low_bytes_held <= low_bytes;
    end else begin
      if (stop) begin
        to_request <= '0;
      end else if (fb_req && fb_gnt) begin
        word       <= word - 12'd1;
        to_request <= to_request - 13'd1;
      end
      if (fb_rvalid) to_receive <= to_receive - 13'd1;
      outstanding <= outstanding + 2'(fb_req && fb_gnt) - 2'(fb_rvalid);
    end
  end

  // the lowest word holds bytes of the previous section, which read as zero
  logic [31:0] arriving;

  always_comb begin
    arriving = fb_rdata;
    if (to_receive == 13'd1) begin
      for (int lane = 0; lane < 4; lane++)
        if (lane < 32'(low_bytes_held)) arriving[8*lane +: 8] = 8'h00;
    end
  end

  // word queue
  always_ff @(posedge clk) begin
    if (fb_rvalid) storage[write_pointer] <= arriving;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      count         <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
    end else if (start) begin
      count         <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (fb_rvalid) write_pointer <= write_pointer + 1'b1;
      if (pop && head_valid) read_pointer <= read_pointer + 1'b1;
      count <= count + (DEPTH_LOG+1)'(fb_rvalid) - (DEPTH_LOG+1)'(pop && head_valid);
    end
  end

  assign head_valid = count != 0;
  assign head       = storage[read_pointer];
  assign done       = to_receive == 0 && count == 0;
  assign quiet      = outstanding == 0;

endmodule
