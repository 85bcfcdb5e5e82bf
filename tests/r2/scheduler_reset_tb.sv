// Unit testbench of the scheduler's gated registers: a core reset held from the first cycle, with every
// register and latch at a random start value, must clear sample_n and every fill count in both banks
`timescale 1ns/1ps

module scheduler_reset_tb;

  localparam int RESET_CYCLES = 10;

  logic clk = 1'b0;
  // Low from the start, so that no flop sees a falling edge and each must reset on its clock.
  logic rst_n = 1'b0;
  int   errors = 0;

  always #6.06 clk = !clk;

  for (genvar parity = 0; parity < 2; parity++) begin : g_bank
    logic [4:0] read_pointer;
    logic       request;
    logic [1:0] near_macro;
    logic [7:0] near_address;
    logic [1:0] far_macro;
    logic [7:0] far_address;
    logic       write_step;
    logic [1:0] write_macro;
    logic [7:0] write_address;
    logic       issue;
    logic       adds;
    logic [3:0] octave;
    logic [2:0] lag;

    mtau_scheduler #(.PARITY(1'(parity))) dut (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (1'b0),
      .write_pointer (5'd0),
      .read_pointer  (read_pointer),
      .n_load        (1'b0),
      .n_load_value  (36'd0),
      .fill_clear    (1'b0),
      .hold          (1'b0),
      .request       (request),
      .grant         (1'b0),
      .near_macro    (near_macro),
      .near_address  (near_address),
      .far_macro     (far_macro),
      .far_address   (far_address),
      .write_step    (write_step),
      .write_macro   (write_macro),
      .write_address (write_address),
      .issue         (issue),
      .adds          (adds),
      .octave        (octave),
      .lag           (lag)
    );
  end

  task automatic check_bank(input int parity, input logic [35:0] sample_n, input logic [79:0] fills);
    if (sample_n !== 36'd0) begin
      $display("bank %0d: sample_n is 0x%09h after the reset", parity, sample_n);
      errors++;
    end
    for (int octave = 0; octave < 16; octave++) begin
      if (fills[5*octave +: 5] !== 5'd0) begin
        $display("bank %0d: fill[%0d] is %0d after the reset", parity, octave, fills[5*octave +: 5]);
        errors++;
      end
    end
  endtask

  function automatic logic [79:0] fills0();
    for (int octave = 0; octave < 16; octave++) fills0[5*octave +: 5] = g_bank[0].dut.fill[octave];
  endfunction

  function automatic logic [79:0] fills1();
    for (int octave = 0; octave < 16; octave++) fills1[5*octave +: 5] = g_bank[1].dut.fill[octave];
  endfunction

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    check_bank(0, g_bank[0].dut.sample_n, fills0());
    check_bank(1, g_bank[1].dut.sample_n, fills1());
    if (errors == 0) begin
      $display("UNIT PASS scheduler_reset");
    end else begin
      $display("UNIT FAIL scheduler_reset: %0d errors", errors);
    end
    $finish;
  end

endmodule
