module exec_window (
  input  logic               clk,

  input  logic [7:0][9:0]    a_address,
  input  logic               a_write,
  input  logic [127:0]       a_write_data,
  output logic [127:0]       a_read_data,
  output logic [15:0]        a_parity_error,

  input  logic [7:0][9:0]    b_address,
  output logic [127:0]       b_read_data,
  output logic [15:0]        b_parity_error
);

  // eight banks of 1024 x 18, two bytes and their parity bits each
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    // no read ever hits the row being written in the same cycle, so yosys may drop the
    // read-during-write bypass that would otherwise double every bank
    (* no_rw_check *) logic [17:0] storage [1024];
    logic [17:0] a_word, b_word, write_word;
    logic [15:0] bytes;

    assign bytes      = a_write_data[16*bank +: 16];
    assign write_word = {^bytes[15:8], bytes[15:8], ^bytes[7:0], bytes[7:0]};

    always_ff @(posedge clk) begin
      if (a_write) storage[a_address[bank]] <= write_word;
      a_word <= storage[a_address[bank]];
    end

    always_ff @(posedge clk) begin
      b_word <= storage[b_address[bank]];
    end

    assign a_read_data[16*bank +: 16]    = {a_word[16:9], a_word[7:0]};
    assign b_read_data[16*bank +: 16]    = {b_word[16:9], b_word[7:0]};
    assign a_parity_error[2*bank +: 2]   = {^a_word[17:9], ^a_word[8:0]};
    assign b_parity_error[2*bank +: 2]   = {^b_word[17:9], ^b_word[8:0]};
  end

endmodule
