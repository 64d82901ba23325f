module async_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH_LOG = 4,
  parameter int SPARE = 0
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
  logic no_room;

  always_ff @(posedge wr_clk) begin
    if (wr_en && !no_room) storage[wr_binary[DEPTH_LOG-1:0]] <= wr_data;
  end

  always_ff @(posedge wr_clk or posedge wr_rst) begin
    if (wr_rst) begin
      wr_binary <= '0;
      wr_gray   <= '0;
    end else if (wr_en && !no_room) begin
      wr_binary <= wr_binary + 1'b1;
      wr_gray   <= to_gray(wr_binary + 1'b1);
    end
  end

  sync_bits #(.WIDTH(DEPTH_LOG + 1)) rd_pointer_sync (
    .clk(wr_clk), .rst(wr_rst), .in(rd_gray), .out(rd_gray_at_wr)
  );

  assign no_room = wr_gray == {~rd_gray_at_wr[DEPTH_LOG:DEPTH_LOG-1], rd_gray_at_wr[DEPTH_LOG-2:0]};

  // With spare entries, wr_full is registered and rises while SPARE or fewer entries are free, for
  // a writer that must find room for writes already on their way. Those writes are still taken.
  if (SPARE == 0) begin : g_exact
    assign wr_full = no_room;
  end else begin : g_spare
    logic [DEPTH_LOG:0] rd_binary_at_wr, used;

    always_comb begin
      rd_binary_at_wr[DEPTH_LOG] = rd_gray_at_wr[DEPTH_LOG];
      for (int bit_index = DEPTH_LOG - 1; bit_index >= 0; bit_index--)
        rd_binary_at_wr[bit_index] = rd_binary_at_wr[bit_index + 1] ^ rd_gray_at_wr[bit_index];
    end

    assign used = wr_binary - rd_binary_at_wr;

    always_ff @(posedge wr_clk or posedge wr_rst) begin
      if (wr_rst) wr_full <= 1'b0;
      else        wr_full <= used >= (DEPTH_LOG + 1)'(2**DEPTH_LOG - SPARE);
    end

`ifndef SYNTHESIS
    always_ff @(posedge wr_clk or posedge wr_rst) begin
      if (wr_rst) begin
      end else if (wr_en && no_room) begin
        $error("async_fifo: a write found no room and is lost");
      end
    end
`endif
  end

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
