module xxh64_mul (
  input  logic        clk,
  input  logic [63:0] a,
  input  logic [63:0] b,
  output logic [63:0] product
);

  // 16-bit digits, keeping only the ten partial products that reach the low 64 bits
  logic [31:0] partial [4][4];
  logic [63:0] sum_low, sum_mid;
  logic [15:0] sum_top;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4 - i; j++) begin
        partial[i][j] <= a[16*i +: 16] * b[16*j +: 16];
      end
    end
  end

  always_ff @(posedge clk) begin
    sum_low <= {32'd0, partial[0][0]} + {16'd0, partial[0][1], 16'd0} + {16'd0, partial[1][0], 16'd0};
    sum_mid <= {partial[0][2], 32'd0} + {partial[1][1], 32'd0} + {partial[2][0], 32'd0};
    sum_top <= partial[0][3][15:0] + partial[1][2][15:0] + partial[2][1][15:0] + partial[3][0][15:0];
  end

  assign product = sum_low + sum_mid + {sum_top, 48'd0};

endmodule
