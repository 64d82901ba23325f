module pipe_delay #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  logic [WIDTH-1:0] stage [STAGES];

  always_ff @(posedge clk) begin
    stage[0] <= in;
    for (int index = 1; index < STAGES; index++) stage[index] <= stage[index - 1];
  end

  assign out = stage[STAGES - 1];

endmodule
