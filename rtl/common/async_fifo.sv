module async_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH_LOG = 4
) (
  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,

  input  logic             rd_clk,
  input  logic             rd_rst,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty
);

  logic [WIDTH-1:0] storage [2**DEPTH_LOG];

  logic [DEPTH_LOG:0] wr_binary, wr_gray, rd_binary, rd_gray;
  logic [DEPTH_LOG:0] rd_gray_at_wr, wr_gray_at_rd;

  function automatic logic [DEPTH_LOG:0] to_gray(logic [DEPTH_LOG:0] value);
    return value ^ (value >> 1);
  endfunction

  // write side
  always_ff @(posedge wr_clk) begin
    if (wr_en && !wr_full) storage[wr_binary[DEPTH_LOG-1:0]] <= wr_data;
  end

  always_ff @(posedge wr_clk or posedge wr_rst) begin
    if (wr_rst) begin
      wr_binary <= '0;
      wr_gray   <= '0;
    end else if (wr_en && !wr_full) begin
      wr_binary <= wr_binary + 1'b1;
      wr_gray   <= to_gray(wr_binary + 1'b1);
    end
  end

  sync_bits #(.WIDTH(DEPTH_LOG + 1)) rd_pointer_sync (
    .clk(wr_clk), .rst(wr_rst), .in(rd_gray), .out(rd_gray_at_wr)
  );

  assign wr_full = wr_gray == {~rd_gray_at_wr[DEPTH_LOG:DEPTH_LOG-1], rd_gray_at_wr[DEPTH_LOG-2:0]};

  // read side
  always_ff @(posedge rd_clk or posedge rd_rst) begin
    if (rd_rst) begin
      rd_binary <= '0;
      rd_gray   <= '0;
    end else if (rd_en && !rd_empty) begin
      rd_binary <= rd_binary + 1'b1;
      rd_gray   <= to_gray(rd_binary + 1'b1);
    end
  end

  sync_bits #(.WIDTH(DEPTH_LOG + 1)) wr_pointer_sync (
    .clk(rd_clk), .rst(rd_rst), .in(wr_gray), .out(wr_gray_at_rd)
  );

  assign rd_empty = rd_gray == wr_gray_at_rd;
  assign rd_data  = storage[rd_binary[DEPTH_LOG-1:0]];

endmodule
