// Unit testbench of the two-stage synchronizer and the reset synchronizer
module sync_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic       clk = 1'b0;
  logic       rst_n = 1'b1;
  logic [2:0] d = '0;
  logic [2:0] q;
  logic       rst_n_in = 1'b1;
  logic       scan_mode = 1'b0;
  logic       rst_n_out;

  int errors = 0;
  bit inject_fault = 1'b0;
  logic [2:0] inputs [$];

  always #5 clk = ~clk;

  pcmp_sync #(.WIDTH(3), .RESET_VALUE(3'd5)) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (d),
    .q     (q)
  );

  pcmp_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n_in),
    .scan_mode (scan_mode),
    .rst_n_out (rst_n_out)
  );

  task automatic expect_value(input logic actual, input logic wanted, input string what);
    if (inject_fault && what == "release after two edges") begin
      wanted = ~wanted;
    end
    if (actual !== wanted) begin
      $display("ERROR: %0t %s: %b, expected %b", $realtime, what, actual, wanted);
      errors++;
    end
  endtask

  initial begin
    if ($test$plusargs("inject_fault")) begin
      inject_fault = 1'b1;
    end

    // Data synchronizer: reset value, then two cycles of delay
    #1ns;
    rst_n = 1'b0;
    rst_n_in = 1'b0;
    #1ns;
    expect_value(q == 3'd5, 1'b1, "reset value");
    expect_value(rst_n_out, 1'b0, "asynchronous assertion");
    @(negedge clk);
    rst_n = 1'b1;
    for (int n = 0; n < 200; n++) begin
      @(negedge clk);
      if (n >= 2) begin
        expect_value(q == inputs[n - 2], 1'b1, "two-stage delay");
      end
      d = 3'($urandom);
      inputs.push_back(d);
    end

    // Reset synchronizer: release after two rising edges, and its scan override
    @(negedge clk);
    rst_n_in = 1'b1;
    expect_value(rst_n_out, 1'b0, "held after release");
    @(negedge clk);
    expect_value(rst_n_out, 1'b0, "held after one edge");
    @(negedge clk);
    expect_value(rst_n_out, 1'b1, "release after two edges");
    #2ns;
    rst_n_in = 1'b0;
    #1ns;
    expect_value(rst_n_out, 1'b0, "assertion between edges");
    scan_mode = 1'b1;
    #1ns;
    expect_value(rst_n_out, 1'b1, "inactive in scan mode");
    scan_mode = 1'b0;
    #1ns;
    expect_value(rst_n_out, 1'b0, "asserted again after scan mode");

    if (errors == 0) begin
      $display("UNIT PASS sync");
    end else begin
      $display("UNIT FAIL sync: %0d errors", errors);
    end
    $finish;
  end

endmodule
