// Unit testbench of restart_gap: the specification's two gap cases and a reference of every cycle
`timescale 1ns/1ps

module restart_gap_tb;

  // A word leaves this many cycles after its 16th pair. The data path's own latency is 26 cycles;
  // 45 lets three words be inside at once, as in the specification's cases.
  parameter int LATENCY = 45;

  localparam longint MASK32 = 64'hFFFF_FFFF;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        adc_a_alive = 1'b1;
  logic        pop = 1'b0;
  logic [3:0]  overflow_step = 4'd0;
  logic        pair_take = 1'b0;
  logic        clear = 1'b0;
  logic        sample_valid = 1'b0;
  logic        pair_pass;
  logic        gap_open;
  logic [2:0]  gaps_closed;
  logic        gap_inexact;
  logic [31:0] gap_word;
  logic [31:0] gap_missed;

  restart_gap dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .adc_a_alive   (adc_a_alive),
    .pop           (pop),
    .overflow_step (overflow_step),
    .pair_take     (pair_take),
    .clear         (clear),
    .sample_valid  (sample_valid),
    .pair_pass     (pair_pass),
    .gap_open      (gap_open),
    .gaps_closed   (gaps_closed),
    .gap_inexact   (gap_inexact),
    .gap_word      (gap_word),
    .gap_missed    (gap_missed)
  );

  always #5 clk = !clk;

  // Data path: pairs in groups of 16 from the aligned start, each word leaving LATENCY cycles after
  // its last pair, all discarded by a stop
  longint cycle;
  int     group_pairs;
  longint group_slot;
  longint leave_cycle [$];
  longint leave_slot [$];

  // Reference of the grid and the gaps
  longint number;
  bit     aligned;
  longint first_slot;
  longint run_words;
  longint words;
  bit     open;
  bit     inexact;
  int     gaps;
  longint expect_word;
  longint expect_missed;
  bit     expect_inexact;
  int     closes;
  int     errors;

  task automatic fail(input string text);
    $display("ERROR cycle %0d: %s", cycle, text);
    errors++;
  endtask

  // One core cycle: the inputs are set after a clock edge, and the design is checked after the next
  task automatic step(input bit running, input bit sample_here, input bit stop, input int overflow = 0,
                      input bit a_alive = 1'b1);
    bit     leaving;
    bit     was_open;
    longint slot;
    pop = sample_here;
    pair_take = running && sample_here && !stop;
    clear = stop;
    overflow_step = 4'(overflow);
    adc_a_alive = a_alive;
    leaving = leave_cycle.size() > 0 && leave_cycle[0] == cycle;
    sample_valid = leaving;
    #1;

    // Alignment
    if (pair_take) begin
      if (!aligned && number % 16 == 0) begin
        aligned = 1'b1;
        first_slot = number / 16;
        run_words = 0;
        group_pairs = 0;
      end
      if (pair_pass !== aligned) begin
        fail($sformatf("pair at sample %0d: passed %b, expected %b", number, pair_pass, aligned));
      end
    end else if (pair_pass !== 1'b0) begin
      fail("a pair passed without a pair taken");
    end
    if (pair_take && aligned) begin
      if (group_pairs == 0) begin
        group_slot = number / 16;
      end
      group_pairs++;
      if (group_pairs == 16) begin
        leave_cycle.push_back(cycle + LATENCY);
        leave_slot.push_back(group_slot);
        group_pairs = 0;
      end
    end

    // A word that leaves in the cycle of a stop belongs to the run that the stop ends
    was_open = open;
    if (leaving) begin
      slot = first_slot + run_words;
      if (slot != leave_slot[0]) begin
        fail($sformatf("reference: word of slot %0d, data path %0d", slot, leave_slot[0]));
      end
      void'(leave_cycle.pop_front());
      void'(leave_slot.pop_front());
      if (open) begin
        expect_word = words;
        expect_missed = (slot - words) & MASK32;
        expect_inexact = inexact;
        gaps++;
        closes++;
        open = 1'b0;
      end
      run_words++;
      words = (words + 1) & MASK32;
    end
    if (stop) begin
      if (!open) begin
        open = 1'b1;
        inexact = 1'b0;
      end
      aligned = 1'b0;
      leave_cycle.delete();
      leave_slot.delete();
      group_pairs = 0;
    end
    if (!a_alive && (was_open || stop)) begin
      inexact = 1'b1;
    end
    number += longint'(sample_here) + longint'(overflow);

    @(posedge clk);
    #1;
    cycle++;
    check();
  endtask

  task automatic check();
    if (gap_open !== open || gaps_closed !== 3'(gaps) || gap_inexact !== expect_inexact
        || gap_word !== 32'(expect_word) || gap_missed !== 32'(expect_missed)) begin
      fail($sformatf("open %b gaps %0d inexact %b word %0d missed %0d; expected %b %0d %b %0d %0d",
                     gap_open, gaps_closed, gap_inexact, gap_word, gap_missed,
                     open, gaps % 8, expect_inexact, expect_word, expect_missed));
    end
  endtask

  // Traffic: a sample every cycle but one in 33, as an 80 MS/s ADC into the core
  function automatic bit sample_now();
    return (cycle % 33) != 32;
  endfunction

  task automatic run(input longint cycles, input bit running = 1'b1);
    for (longint i = 0; i < cycles; i++) begin
      step(running, sample_now(), 1'b0);
    end
  endtask

  task automatic run_to_sample(input longint target, input bit running = 1'b1);
    while (number < target) begin
      step(running, sample_now(), 1'b0);
    end
  endtask

  task automatic stopped(input int cycles, input bit a_alive = 1'b1);
    for (int i = 0; i < cycles; i++) begin
      step(1'b0, a_alive && sample_now(), 1'b0, 0, a_alive);
    end
  endtask

  // A data path restart: its stop, then stopped cycles
  task automatic restart(input int stopped_cycles, input bit a_alive = 1'b1);
    step(1'b0, a_alive && sample_now(), 1'b1, 0, a_alive);
    stopped(stopped_cycles - 1, a_alive);
  endtask

  task automatic wait_close();
    int limit;
    limit = 0;
    while (gap_open && limit < 2000) begin
      run(1);
      limit++;
    end
    if (gap_open) begin
      fail("the gap did not close");
    end
  endtask

  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    pop = 1'b0;
    pair_take = 1'b0;
    clear = 1'b0;
    sample_valid = 1'b0;
    overflow_step = 4'd0;
    number = 0;
    aligned = 1'b0;
    first_slot = 0;
    run_words = 0;
    words = 0;
    open = 1'b1;
    inexact = 1'b0;
    gaps = 0;
    expect_word = 0;
    expect_missed = 0;
    expect_inexact = 1'b0;
    group_pairs = 0;
    leave_cycle.delete();
    leave_slot.delete();
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    check();
  endtask

  // The specification's cases: the first run starts in slot 3, so word 996 lies in slot 999. A restart
  // stops the data path with the words of slots 1,000 to 1,002 inside and slot 1,003 filling. Returns
  // the slots of the gap.
  task automatic worked_case(input bit second_stop, output longint slots);
    longint missed_before;
    core_reset();
    run_to_sample(3 * 16 - 7, 1'b0);
    run_to_sample(1003 * 16 + 5);
    if (words != 997 || leave_slot.size() != 3 || leave_slot[0] != 1000) begin
      fail($sformatf("setup: %0d words out, %0d inside", words, leave_slot.size()));
    end
    missed_before = longint'(gap_missed);
    restart(8);
    run_to_sample(1009 * 16 + 8, 1'b0);
    if (second_stop) begin
      run_to_sample(1012 * 16 + 3);
      if (!gap_open || leave_slot.size() != 2 || leave_slot[0] != 1010) begin
        fail($sformatf("setup of the second stop: open %b, %0d inside", gap_open, leave_slot.size()));
      end
      restart(8);
      run_to_sample(1019 * 16 + 2, 1'b0);
    end
    wait_close();
    slots = (longint'(gap_missed) - missed_before) & MASK32;
    $display("%s: GAP_WORD %0d, GAP_MISSED %0d against %0d before, gap of %0d slots, GAPS %0d",
             second_stop ? "second case" : "first case", gap_word, gap_missed, missed_before, slots, gaps_closed);
    if (gap_word != 997 || gaps_closed != 3'd2 || gap_inexact) begin
      fail("GAP_WORD, GAPS or INEXACT of the case");
    end
  endtask

  initial begin
    longint slots;
    cycle = 0;
    errors = 0;
    closes = 0;

    worked_case(1'b0, slots);
    if (slots != 10) begin
      fail($sformatf("first case: %0d slots, expected 10", slots));
    end
    worked_case(1'b1, slots);
    if (slots != 20) begin
      fail($sformatf("second case: %0d slots, expected 20", slots));
    end

    // A word that closes a gap in the cycle of a stop: the record takes it, and a new gap opens
    run(200);
    restart(9);
    while (!(leave_cycle.size() > 0 && leave_cycle[0] == cycle + 1)) begin
      run(1);
    end
    run(1);
    if (!gap_open) begin
      fail("setup of a stop with a closing word");
    end
    restart(10);
    if (!gap_open || gap_word !== 32'(words - 1)) begin
      fail("a word that closes a gap in the cycle of a stop");
    end
    wait_close();

    // A word in the cycle of a stop with no gap open belongs to the run before the gap
    run(200);
    while (!(leave_cycle.size() > 0 && leave_cycle[0] == cycle + 1)) begin
      run(1);
    end
    run(1);
    restart(10);
    wait_close();

    // ADC A in reset: at the stop of a restart, and joining a gap that a host restart opened; then a
    // gap without one
    run(300);
    restart(20, 1'b0);
    wait_close();
    if (!gap_inexact) begin
      fail("ADC A reset at the stop: INEXACT not set");
    end
    run(300);
    restart(9);
    run(3);
    restart(20, 1'b0);
    wait_close();
    if (!gap_inexact) begin
      fail("ADC A reset in an open gap: INEXACT not set");
    end
    run(300);
    restart(9);
    wait_close();
    if (gap_inexact) begin
      fail("INEXACT kept by a gap without an ADC A reset");
    end

    // FIFO A overflow steps are numbered, while stopped and while the data path runs
    run(300);
    step(1'b1, 1'b1, 1'b0, 3);
    run(40);
    restart(3);
    step(1'b0, 1'b1, 1'b0, 5);
    step(1'b0, 1'b0, 1'b0, 15);
    stopped(6);
    wait_close();

    // Power-up with ADC A leaving reset after the core reset: the first gap is inexact
    core_reset();
    stopped(12, 1'b0);
    stopped(4);
    wait_close();
    if (!gap_inexact) begin
      fail("power-up with ADC A in reset: INEXACT not set");
    end
    run(300);
    restart(9);
    wait_close();

    if (errors == 0 && closes >= 10) begin
      $display("UNIT PASS (%0d gaps checked)", closes);
    end else begin
      $display("UNIT FAIL: %0d errors, %0d gaps checked", errors, closes);
    end
    $finish;
  end

endmodule
