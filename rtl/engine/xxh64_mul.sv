module xxh64_mul (
  input  logic        clk,
  input  logic [63:0] a,
  input  logic [63:0] b,
  output logic [63:0] product
);

  // 16-bit digits, keeping only the ten partial products that reach the low 64 bits
  logic [3:0][3:0][31:0] partial;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4 - i; j++) begin
        partial[i][j] <= a[16*i +: 16] * b[16*j +: 16];
      end
    end
  end

  // partial products summed by weight
  logic [48:0] low;
  logic [31:0] middle;
  logic [15:0] top;

  always_ff @(posedge clk) begin
    low    <= {17'd0, partial[0][0]} + {33'(partial[0][1]) + 33'(partial[1][0]), 16'd0};
    middle <= partial[0][2] + partial[1][1] + partial[2][0];
    top    <= partial[0][3][15:0] + partial[1][2][15:0] + partial[2][1][15:0] + partial[3][0][15:0];
  end

  assign product = {32'(low[48:32]) + middle + {top, 16'd0}, low[31:0]};

endmodule
