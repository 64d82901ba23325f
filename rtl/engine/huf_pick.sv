module huf_pick #(
  parameter int WIDTH = 8
) (
  input  logic [14:0]      at_most,
  input  logic [WIDTH-1:0] choice [16],
  output logic [WIDTH-1:0] picked
);

  // at_most[k] is set when the wanted index is k or less, so each tree node
  // selects on one comparator output instead of a decoded index
  logic [WIDTH-1:0] pairs [8];
  logic [WIDTH-1:0] quads [4];
  logic [WIDTH-1:0] octets [2];

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      pairs[index] = at_most[2*index] ? choice[2*index] : choice[2*index+1];
    end
    for (int index = 0; index < 4; index++) begin
      quads[index] = at_most[4*index+1] ? pairs[2*index] : pairs[2*index+1];
    end
    for (int index = 0; index < 2; index++) begin
      octets[index] = at_most[8*index+3] ? quads[2*index] : quads[2*index+1];
    end
    picked = at_most[7] ? octets[0] : octets[1];
  end

endmodule
