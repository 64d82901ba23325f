`timescale 1ns / 1ps

module pipe_slice_tb;

  logic        clk = 1'b0, rst = 1'b1;
  logic        in_valid, in_ready, middle_valid, middle_ready, out_valid, out_ready;
  logic [15:0] in_data, middle_data, out_data;
  int          errors = 0, sent = 0, received = 0, busy_cycles = 0;
  int          source_stall = 30, sink_stall = 30;

  always #4 clk = !clk;

  pipe_slice #(.WIDTH(16)) first (
    .clk, .rst, .in_valid, .in_ready, .in_data,
    .out_valid(middle_valid), .out_ready(middle_ready), .out_data(middle_data)
  );

  pipe_slice #(.WIDTH(16)) second (
    .clk, .rst, .in_valid(middle_valid), .in_ready(middle_ready), .in_data(middle_data),
    .out_valid, .out_ready, .out_data
  );

  // source and sink change on the falling edge
  initial begin
    in_valid  = 1'b0;
    in_data   = '0;
    out_ready = 1'b0;
  end

  always @(negedge clk) begin
    if (!rst) begin
      in_valid  = $urandom_range(0, 99) >= source_stall;
      in_data   = 16'(sent);
      out_ready = $urandom_range(0, 99) >= sink_stall;
    end
  end

  always @(posedge clk) begin
    if (in_valid && in_ready) sent++;
    if (out_valid && out_ready) begin
      if (out_data != 16'(received)) begin
        errors++;
        if (errors < 10) $display("ERROR word %0d arrived as %0d", received, out_data);
      end
      received++;
      busy_cycles++;
    end
  end

  initial begin
    #20 rst = 1'b0;
    repeat (5000) @(posedge clk);

    // with both ends always ready, one word passes every cycle
    source_stall = 0;
    sink_stall   = 0;
    repeat (10) @(posedge clk);
    busy_cycles = 0;
    repeat (1000) @(posedge clk);
    if (busy_cycles != 1000) begin
      errors++;
      $display("ERROR %0d words in 1000 cycles at full rate", busy_cycles);
    end

    if (errors == 0 && received > 3000) $display("PASS pipe_slice_tb, %0d words", received);
    else                                $display("FAIL pipe_slice_tb, %0d errors, %0d words", errors, received);
    $finish;
  end

endmodule
