module fse_of_table #(
  parameter int REACH = 5,
  parameter int WIDTH = 23
) (
  input  logic             clk,

  input  logic             write,
  input  logic             write_set,
  input  logic [7:0]       write_state,
  input  logic [WIDTH-1:0] write_data,

  input  logic             read_set,
  input  logic [7:0]       state,
  input  logic [7-REACH:0] group,
  output logic [WIDTH-1:0] entry,
  output logic [2**REACH-1:0][WIDTH-1:0] candidate
);

  localparam int BANKS = 2**REACH;
  localparam int ROW_BITS = 9 - REACH;

  logic [BANKS-1:0][WIDTH-1:0] current;

  // two copies of every bank, interleaved by the low state bits
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [WIDTH-1:0] first  [2**ROW_BITS];
    logic [WIDTH-1:0] second [2**ROW_BITS];

    always_ff @(posedge clk) begin
      if (write && write_state[REACH-1:0] == REACH'(bank)) begin
        first[{write_set, write_state[7:REACH]}]  <= write_data;
        second[{write_set, write_state[7:REACH]}] <= write_data;
      end
    end

    assign current[bank]   = first[{read_set, state[7:REACH]}];
    assign candidate[bank] = second[{read_set, group}];
  end

  assign entry = current[state[REACH-1:0]];

endmodule
