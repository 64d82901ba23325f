`timescale 1ns / 1ps

module tx_flow_tb;

  logic       clk = 1'b0, rst = 1'b1, line = 1'b0;
  logic       ready, retrain;
  logic [1:0] state;
  int         errors = 0;

  tx_flow dut (.*);

  always #4 clk = !clk;

  task automatic check(bit condition, string message);
    if (!condition) begin
      errors++;
      $display("ERROR %0.1f ns: %s", $realtime, message);
    end
  endtask

  // time from now until ready rises, in ns
  task automatic time_to_ready(output realtime elapsed);
    realtime start = $realtime;
    wait (ready);
    elapsed = $realtime - start;
  endtask

  realtime elapsed;

  initial begin
    #20 rst = 1'b0;
    #100 check(state == 2'd0, "not paused after reset");

    // ready after 320 ns of high line
    line = 1'b1;
    time_to_ready(elapsed);
    check(elapsed >= 320 && elapsed <= 350, $sformatf("ready after %0.1f ns", elapsed));

    // pause at once, and a high pulse shorter than 320 ns never shows ready
    #1200 line = 1'b0;
    #30 check(!ready, "pause not taken within 30 ns");
    #1200 line = 1'b1;
    #300 check(!ready, "ready after 300 ns");
    line = 1'b0;
    #1200;

    // retrain on the 160 ns square wave, and every low half is still a pause
    repeat (4) begin
      line = 1'b1;
      #80;
      line = 1'b0;
      #80;
    end
    check(retrain && state == 2'd2, "retrain not seen on the square wave");
    check(!ready, "ready during retrain");

    // retrain ends with the line held, ready 320 ns later
    line = 1'b1;
    time_to_ready(elapsed);
    check(!retrain && elapsed >= 320 && elapsed <= 350, $sformatf("ready %0.1f ns after retrain", elapsed));

    // two transitions within 1 us are not a retrain
    #1200 line = 1'b0;
    #500 line = 1'b1;
    #40 check(!retrain, "retrain after two transitions");

    if (errors == 0) $display("PASS tx_flow_tb");
    else             $display("FAIL tx_flow_tb, %0d errors", errors);
    $finish;
  end

endmodule
