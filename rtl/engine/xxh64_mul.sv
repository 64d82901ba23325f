module xxh64_mul (
  input  logic        clk,
  input  logic [63:0] a,
  input  logic [63:0] b,
  output logic [63:0] product
);

  // 16-bit digits, keeping only the ten partial products that reach the low 64 bits
  logic [31:0] partial [4][4];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4 - i; j++) begin
        partial[i][j] <= a[16*i +: 16] * b[16*j +: 16];
      end
    end
  end

  // above bit 16, partial products that do not overlap share a row. seven rows are summed
  // into three, and the three into the product.
  logic [15:0] base;
  logic [47:0] first, second, third;

  always_ff @(posedge clk) begin
    base   <= partial[0][0][15:0];
    first  <= {partial[0][2], partial[0][0][31:16]} + {partial[0][3][15:0], partial[0][1]};
    second <= {partial[1][2][15:0], partial[1][0]} + {partial[1][1], 16'd0};
    third  <= {partial[2][0][31:16] + partial[2][1][15:0] + partial[3][0][15:0], partial[2][0][15:0], 16'd0};
  end

  assign product = {first + second + third, base};

endmodule
