// Unit testbench of the two ADC FIFOs: pairing, drops while stopped, overflow count and resets
module adc_fifo_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic        core_clk = 1'b0;
  logic [1:0]  adc_clk = '0;
  logic [1:0]  reset_n = '1;
  logic [13:0] wr_data [2];
  logic        run = 1'b0;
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

  always #6.0605 core_clk = ~core_clk;

  // ADC clocks of equal period and random phase; data 5 ns after each edge
  for (genvar channel = 0; channel < 2; channel++) begin : adc
    initial begin
      wr_data[channel] = 14'($urandom);
      #($urandom_range(12000) * 1ps);
      forever begin
        #6.25 adc_clk[channel] = ~adc_clk[channel];
      end
    end

    always @(posedge adc_clk[channel]) begin
      if (released[channel]) begin
        edges_since_release[channel]++;
        if (edges_since_release[channel] == 3) begin
          first_value[channel] = wr_data[channel];
        end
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

  // Run as the restart control drives it: only while both read sides are out of reset
  always @(posedge core_clk) begin
    run <= #1ns force_run || (host_run && rd_alive == 2'b11);
  end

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
        end else begin
          missing[channel] += int'(14'(value - next_value[channel]));
        end
        next_value[channel] = value + 14'd1;
        pops[channel]++;
      end
      events[channel] += int'(overflow_event[channel]);
    end
  end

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
