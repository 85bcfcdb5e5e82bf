// Unit testbench of the two ADC FIFOs: pairing, drops while stopped, flushes, overflow count and resets
module adc_fifo_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic        core_clk = 1'b0;
  logic [1:0]  adc_clk = '0;
  logic [1:0]  reset_n = '1;
  logic [13:0] wr_data [2];
  logic        run = 1'b0;
  logic        flush = 1'b0;
  logic [1:0]  rd_alive;
  logic [1:0]  rd_valid;
  logic [13:0] rd_data [2];
  logic [1:0]  pair_take;
  logic [15:0] overflow_count [2];
  logic [1:0]  overflow_event;

  int errors = 0;
  bit inject_fault = 1'b0;
  bit host_run = 1'b1;
  bit force_run = 1'b0;
  int pairs = 0;
  int pops [2] = '{0, 0};
  int missing [2] = '{0, 0};
  int events [2] = '{0, 0};
  logic [13:0] next_value [2];
  bit fresh [2] = '{1'b1, 1'b1};
  logic [13:0] first_value [2];
  int edges_since_release [2] = '{0, 0};
  bit released [2] = '{1'b0, 1'b0};
  realtime release_time [2];
  bit hold [2] = '{1'b0, 1'b0};

  // A flush drops the samples that its FIFO holds at that moment (stale), so the first sample read
  // after it lies exactly stale samples beyond the last one read, less the drops counted meanwhile.
  // With the ADC clocks stopped at the flush it is also the first one written after the flush.
  bit after_flush [2] = '{1'b0, 1'b0};
  int stale [2] = '{0, 0};
  bit awaiting_first [2] = '{1'b0, 1'b0};
  bit exact_first [2] = '{1'b0, 1'b0};
  logic [13:0] first_after_flush [2];

  always #6.0605 core_clk = ~core_clk;

  // ADC clocks of equal period and random phase; data 5 ns after each edge
  for (genvar channel = 0; channel < 2; channel++) begin : adc
    initial begin
      wr_data[channel] = 14'($urandom);
      #($urandom_range(12000) * 1ps);
      forever begin
        #6.25;
        // a held clock stops low
        if (adc_clk[channel] || !hold[channel]) begin
          adc_clk[channel] = ~adc_clk[channel];
        end
      end
    end

    always @(posedge adc_clk[channel]) begin
      if (released[channel]) begin
        edges_since_release[channel]++;
        if (edges_since_release[channel] == 3) begin
          first_value[channel] = wr_data[channel];
        end
      end
      if (awaiting_first[channel]) begin
        first_after_flush[channel] = wr_data[channel];
        awaiting_first[channel] = 1'b0;
      end
      wr_data[channel] <= #5ns wr_data[channel] + 14'd1;
    end
  end

  adc_fifo u_fifo_a (
    .wr_clk         (adc_clk[0]),
    .reset_n        (reset_n[0]),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .wr_data        (wr_data[0]),
    .rd_clk         (core_clk),
    .rd_alive       (rd_alive[0]),
    .rd_valid       (rd_valid[0]),
    .rd_data        (rd_data[0]),
    .other_valid    (rd_valid[1]),
    .run            (run),
    .flush          (flush),
    .pair_take      (pair_take[0]),
    .overflow_count (overflow_count[0]),
    .overflow_event (overflow_event[0])
  );

  adc_fifo u_fifo_b (
    .wr_clk         (adc_clk[1]),
    .reset_n        (reset_n[1]),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .wr_data        (wr_data[1]),
    .rd_clk         (core_clk),
    .rd_alive       (rd_alive[1]),
    .rd_valid       (rd_valid[1]),
    .rd_data        (rd_data[1]),
    .other_valid    (rd_valid[0]),
    .run            (run),
    .flush          (flush),
    .pair_take      (pair_take[1]),
    .overflow_count (overflow_count[1]),
    .overflow_event (overflow_event[1])
  );

  task automatic error(input string message);
    if (errors < 10) begin
      $display("ERROR: %0t %s", $realtime, message);
    end
    errors++;
  endtask

  // A reset of one channel's raw input. It is asserted just after a core clock edge, so that the
  // checks at the falling edge see the same pops as the FIFOs, and released away from the ADC edges.
  task automatic pulse_reset(input logic [1:0] channels, input realtime length);
    @(posedge core_clk);
    #2ns;
    reset_n = reset_n & ~channels;
    for (int channel = 0; channel < 2; channel++) begin
      if (channels[channel]) begin
        released[channel] = 1'b0;
        edges_since_release[channel] = 0;
        fresh[channel] = 1'b1;
      end
    end
    #(length);
    @(posedge adc_clk[channels[0] ? 0 : 1]);
    #3ns;
    reset_n = reset_n | channels;
    for (int channel = 0; channel < 2; channel++) begin
      if (channels[channel]) begin
        released[channel] = 1'b1;
        release_time[channel] = $realtime;
      end
    end
  endtask

  // Run as the restart control drives it: only while both read sides are out of reset. As in the
  // top level, both FIFOs are flushed in the first cycle that run is high.
  always @(posedge core_clk) begin
    logic next_run;
    next_run = force_run || (host_run && rd_alive == 2'b11);
    flush <= #1ns next_run && !run;
    run <= #1ns next_run;
  end

  function automatic int level(input logic [4:0] read_gray, input logic [4:0] write_gray);
    logic [4:0] read_binary;
    logic [4:0] write_binary;
    for (int i = 0; i < 5; i++) begin
      read_binary[i] = ^(read_gray >> i);
      write_binary[i] = ^(write_gray >> i);
    end
    return int'(5'(write_binary - read_binary));
  endfunction

  // Checks at the falling edge, where the pop of the next rising edge is decided
  always @(negedge core_clk) begin
    logic [1:0] pop;
    if (pair_take[0] !== pair_take[1] || pair_take[0] !== (run && rd_valid == 2'b11)) begin
      error("pair_take disagrees with the pairing rule");
    end
    if ($isunknown({rd_alive, rd_valid, pair_take, overflow_event, overflow_count[0], overflow_count[1]})) begin
      error("a control output is unknown");
    end
    pop[0] = rd_valid[0] && (run ? rd_valid[1] : 1'b1);
    pop[1] = rd_valid[1] && (run ? rd_valid[0] : 1'b1);
    pairs += int'(pair_take[0]);
    if (flush) begin
      if (rd_valid !== 2'b00) begin
        error("a sample offered in the cycle of a flush");
      end
      stale[0] = level(u_fifo_a.rd_gray, u_fifo_a.wr_gray_at_rd);
      stale[1] = level(u_fifo_b.rd_gray, u_fifo_b.wr_gray_at_rd);
      for (int channel = 0; channel < 2; channel++) begin
        if (fresh[channel]) begin
          first_value[channel] = first_value[channel] + 14'(stale[channel]);
        end else begin
          after_flush[channel] = 1'b1;
        end
      end
    end
    for (int channel = 0; channel < 2; channel++) begin
      logic [13:0] value;
      value = rd_data[channel];
      if (inject_fault && channel == 0 && pops[0] == 1000) begin
        value = value + 14'd1;
      end
      if (rd_valid[channel] && !rd_alive[channel]) begin
        error($sformatf("channel %0d offers a sample while in reset", channel));
      end
      if (pop[channel]) begin
        if (fresh[channel]) begin
          if (value !== first_value[channel]) begin
            error($sformatf("channel %0d first sample %0d after reset, expected %0d", channel, value,
                            first_value[channel]));
          end
          fresh[channel] = 1'b0;
        end else if (after_flush[channel]) begin
          if (exact_first[channel] && (awaiting_first[channel] || value !== first_after_flush[channel])) begin
            error($sformatf("channel %0d first sample %0d after the flush, expected %0d", channel, value,
                            first_after_flush[channel]));
          end
          missing[channel] += int'(14'(value - next_value[channel])) - stale[channel];
          after_flush[channel] = 1'b0;
          exact_first[channel] = 1'b0;
        end else begin
          missing[channel] += int'(14'(value - next_value[channel]));
        end
        next_value[channel] = value + 14'd1;
        pops[channel]++;
      end
      events[channel] += int'(overflow_event[channel]);
    end
  end

  // The read pointer crosses into the write domain, so a flush must move it by single Gray steps
  always @(posedge core_clk) begin
    logic [4:0] previous [2];
    logic [1:0] alive_before;
    logic [4:0] now [2];
    now[0] = u_fifo_a.rd_gray;
    now[1] = u_fifo_b.rd_gray;
    for (int channel = 0; channel < 2; channel++) begin
      if (alive_before[channel] && rd_alive[channel] && $countones(now[channel] ^ previous[channel]) > 1) begin
        error($sformatf("channel %0d read pointer moved by more than one Gray step", channel));
      end
      previous[channel] = now[channel];
    end
    alive_before = rd_alive;
  end

  // A restart as short as the restart control makes it: stopped for two cycles, then a flush
  task automatic short_restart();
    @(posedge core_clk);
    host_run = 1'b0;
    repeat (2) @(posedge core_clk);
    host_run = 1'b1;
    repeat (2) @(posedge core_clk);
  endtask

  // Both clocks start again in a random order
  task automatic release_clocks();
    int first;
    first = $urandom_range(1);
    hold[first] = 1'b0;
    #($urandom_range(30) * 1ns);
    hold[1 - first] = 1'b0;
  endtask

  // Counts of drops against the gaps in the samples read
  task automatic check_counts(input string phase);
    repeat (8) @(posedge core_clk);
    for (int channel = 0; channel < 2; channel++) begin
      if (int'(overflow_count[channel]) != missing[channel] || events[channel] != missing[channel]) begin
        error($sformatf("%s: channel %0d count %0d, events %0d, samples missing %0d", phase, channel,
                        overflow_count[channel], events[channel], missing[channel]));
      end
    end
  endtask

  initial begin
    if ($test$plusargs("inject_fault")) begin
      inject_fault = 1'b1;
    end

    // Reset of both, as a core reset does it, released at different times
    #1ns;
    reset_n = 2'b00;
    #200ns;
    fork
      pulse_reset(2'b01, 0ns);
      begin
        #($urandom_range(40) * 1ns);
        pulse_reset(2'b10, 0ns);
      end
    join
    repeat (3) @(posedge core_clk);
    #1ns;
    if (rd_alive !== 2'b11) begin
      error("read sides still in reset three cycles after the release");
    end

    // Streaming, then stops and starts of the data path
    #20us;
    check_counts("streaming");
    for (int stop = 0; stop < 6; stop++) begin
      host_run = 1'b0;
      #($urandom_range(200, 2000) * 1ns);
      host_run = 1'b1;
      #($urandom_range(200, 2000) * 1ns);
    end
    check_counts("stops");

    // Minimum-length reset of each channel alone, in mid-traffic
    pulse_reset(2'b01, 100ns);
    if (rd_alive[0] !== 1'b0 || overflow_count[0] !== 16'd0) begin
      error("reset of A did not clear its read side");
    end
    #5us;
    pulse_reset(2'b10, 100ns);
    #5us;
    check_counts("channel resets");

    // Overflow: B held in reset while the data path is forced to run
    force_run = 1'b1;
    @(posedge core_clk);
    #2ns;
    reset_n[1] = 1'b0;
    released[1] = 1'b0;
    edges_since_release[1] = 0;
    fresh[1] = 1'b1;
    #3us;
    if (missing[0] != 0) begin
      error("samples lost before the check of the overflow");
    end
    force_run = 1'b0;
    host_run = 1'b0;
    pulse_reset(2'b10, 0ns);
    #2us;
    host_run = 1'b1;
    #5us;
    check_counts("overflow");
    if (overflow_count[0] < 16'd200) begin
      error($sformatf("overflow counted only %0d drops", overflow_count[0]));
    end

    // Restart with both clocks stopped and unpaired samples in FIFO A: the first pair after it is
    // made of the first samples written after it
    short_restart();
    #1us;
    hold[1] = 1'b1;
    #60ns;
    hold[0] = 1'b1;
    #200ns;
    if (rd_valid !== 2'b01) begin
      error("FIFO A holds no unpaired sample before the restart");
    end
    short_restart();
    #300ns;
    if (rd_valid !== 2'b00) begin
      error("samples left after the flush");
    end
    exact_first = '{1'b1, 1'b1};
    awaiting_first = '{1'b1, 1'b1};
    release_clocks();
    #2us;
    check_counts("restart with the clocks stopped");

    // Restart with FIFO A full while ADC A runs on, and again with ADC A stopped while full. The
    // write side sees the freed entries a few ADC edges late, and the samples that arrive
    // meanwhile are dropped and counted.
    for (int stopped = 0; stopped < 2; stopped++) begin
      logic [15:0] before_flush;
      hold[1] = 1'b1;
      #1us;
      hold[0] = stopped[0];
      #200ns;
      before_flush = overflow_count[0];
      short_restart();
      // sixteen, less the two that the stop dropped
      if (stale[0] != 14 || stale[1] != 0) begin
        error($sformatf("the flush found %0d and %0d samples, expected 14 and 0", stale[0], stale[1]));
      end
      if (stopped) begin
        #300ns;
      end
      release_clocks();
      #3us;
      check_counts(stopped ? "restart with FIFO A full, clock stopped" : "restart with FIFO A full");
      if (stopped && overflow_count[0] - before_flush > 16'd2) begin
        error($sformatf("%0d samples dropped after the flush", overflow_count[0] - before_flush));
      end
    end

    // Reset of both at the minimum core reset length clears the counts
    pulse_reset(2'b11, 160ns);
    missing = '{0, 0};
    events = '{0, 0};
    #10us;
    check_counts("core reset");

    if (errors == 0 && pairs > 3000 && pops[0] > 3000 && pops[1] > 3000) begin
      $display("UNIT PASS adc_fifo: %0d pairs, pops %0d and %0d", pairs, pops[0], pops[1]);
    end else begin
      $display("UNIT FAIL adc_fifo: %0d errors, %0d pairs", errors, pairs);
    end
    $finish;
  end

  initial begin
    #200us;
    $display("ERROR: watchdog");
    $finish;
  end

endmodule
