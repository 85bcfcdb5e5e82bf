// Unit testbench of 2.0's ADC FIFO pairing, data path restarts and slot numbering, with the engine idle
`timescale 1ns/1ps

module fifo_pairing_tb;

  localparam longint NO_BOUND = 64'sd1 << 40;
  localparam int     SHOWN_ERRORS = 40;

  // Clock periods in ns and trials per case, from +core_period=, +adc_period= and +trials=
  real core_period = 12.121;
  real adc_period = 12.5;
  int  trials = 200;
  real core_origin;
  real adc_origin [2];
  bit  started = 1'b0;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic [1:0]  adc_clk = 2'b00;
  logic [1:0]  adc_rst_n = 2'b00;
  logic [13:0] adc_data [2];
  logic        host_restart = 1'b0;

  int    errors = 0;
  int    shown_errors = 0;
  string trial_name = "start";
  string trial_values = "";

  function automatic real uniform(input real low, input real high);
    return low + (high - low) * real'($urandom_range(999999, 0)) / 1.0e6;
  endfunction

  function automatic logic [4:0] pointer_binary(input logic [4:0] gray);
    for (int i = 0; i < 5; i++) begin
      pointer_binary[i] = ^(gray >> i);
    end
  endfunction

  function automatic logic [15:0] count_binary(input logic [15:0] gray);
    for (int i = 0; i < 16; i++) begin
      count_binary[i] = ^(gray >> i);
    end
  endfunction

  task automatic fail(input string text);
    errors++;
    shown_errors++;
    if (shown_errors <= SHOWN_ERRORS) begin
      $display("ERROR %0.3f ns %s: %s", $realtime, trial_name, text);
    end
  endtask

  // Core clock
  initial begin
    longint half;
    wait (started);
    half = 1;
    forever begin
      #(core_origin + half * core_period / 2.0 - $realtime);
      core_clk = !core_clk;
      half++;
    end
  end

  // ADC sources
  // Both ADC clocks come from one reference. Sample k of either channel is taken in reference period
  // k and carries k in its data word. A stopped clock skips its edges, but its samples keep their
  // periods' numbers, so indices of the two channels always compare in sample times.
  longint     adc_tick [2] = '{-1, -1};
  bit         adc_stopped [2] = '{1'b0, 1'b0};
  int         reset_edges [2] = '{0, 0};
  longint     drops [2] = '{0, 0};
  logic [1:0] write_reset_n;
  logic [1:0][15:0] overflow_gray;

  for (genvar channel = 0; channel < 2; channel++) begin : source
    initial begin
      longint      k;
      logic [15:0] count;
      logic [15:0] last_count;
      wait (started);
      k = 0;
      last_count = 16'd0;
      adc_data[channel] = 14'd0;
      forever begin
        #(adc_origin[channel] + k * adc_period - $realtime);
        adc_tick[channel] = k;
        if (!adc_stopped[channel]) begin
          adc_clk[channel] = 1'b1;
          if (!adc_rst_n[channel]) begin
            reset_edges[channel]++;
          end
        end

        // Samples dropped by a full FIFO, from its write-side Gray count just after the edge
        #0.01;
        if (!write_reset_n[channel]) begin
          last_count = 16'd0;
        end else begin
          count = count_binary(overflow_gray[channel]);
          drops[channel] += longint'(16'(count - last_count));
          last_count = count;
        end

        #(adc_origin[channel] + (k + 0.5) * adc_period - $realtime);
        adc_clk[channel] = 1'b0;
        adc_data[channel] = 14'(k + 1);
        k++;
      end
    end
  end

  // Data path head as in pcmp
  logic        core_reset_n;
  logic        adc_a_alive;
  logic        adc_b_alive;
  logic        fifo_a_drained;
  logic        fifo_b_drained;
  logic        fifos_drained;
  logic        fifo_a_valid;
  logic        fifo_b_valid;
  logic [13:0] fifo_a_data;
  logic [13:0] fifo_b_data;
  logic        pair_take;
  logic [15:0] fifo_a_overflow_count;
  logic [15:0] fifo_b_overflow_count;
  logic        fifo_a_overflow_event;
  logic        fifo_b_overflow_event;
  logic        fifo_a_pop;
  logic [3:0]  fifo_a_overflow_step;
  logic        datapath_run;
  logic        datapath_clear;
  logic        datapath_ran;
  logic        fifo_flush;
  logic        pair_pass;
  logic        gap_open;
  logic [2:0]  gaps_closed;
  logic        gap_inexact;
  logic [31:0] gap_word;
  logic [31:0] gap_missed;
  logic        restart_begin;
  logic        restart_done;
  logic        restarting;

  pcmp_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (1'b0),
    .rst_n_out (core_reset_n)
  );

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      datapath_ran <= 1'b0;
    end else begin
      datapath_ran <= datapath_run;
    end
  end

  assign fifo_flush = datapath_run && !datapath_ran;

  adc_fifo u_fifo_a (
    .wr_clk         (adc_clk[0]),
    .adc_rst_n      (adc_rst_n[0]),
    .core_rst_n     (core_rst_n),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .wr_data        (adc_data[0]),
    .rd_clk         (core_clk),
    .rd_rst_n       (core_reset_n),
    .rd_alive       (adc_a_alive),
    .rd_drained     (fifo_a_drained),
    .rd_valid       (fifo_a_valid),
    .rd_data        (fifo_a_data),
    .other_valid    (fifo_b_valid),
    .run            (datapath_run),
    .flush          (fifo_flush),
    .pair_take      (pair_take),
    .overflow_count (fifo_a_overflow_count),
    .overflow_event (fifo_a_overflow_event),
    .rd_pop         (fifo_a_pop),
    .overflow_step  (fifo_a_overflow_step)
  );

  adc_fifo u_fifo_b (
    .wr_clk         (adc_clk[1]),
    .adc_rst_n      (adc_rst_n[1]),
    .core_rst_n     (core_rst_n),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .wr_data        (adc_data[1]),
    .rd_clk         (core_clk),
    .rd_rst_n       (core_reset_n),
    .rd_alive       (adc_b_alive),
    .rd_drained     (fifo_b_drained),
    .rd_valid       (fifo_b_valid),
    .rd_data        (fifo_b_data),
    .other_valid    (fifo_a_valid),
    .run            (datapath_run),
    .flush          (fifo_flush),
    .pair_take      (),
    .overflow_count (fifo_b_overflow_count),
    .overflow_event (fifo_b_overflow_event),
    .rd_pop         (),
    .overflow_step  ()
  );

  assign fifos_drained = fifo_a_drained && fifo_b_drained;

  // No word leaves a data path here, so no gap closes and sample_valid stays low.
  restart_gap u_restart_gap (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (1'b0),
    .adc_a_alive   (adc_a_alive),
    .pop           (fifo_a_pop),
    .overflow_step (fifo_a_overflow_step),
    .pair_take     (pair_take),
    .clear         (datapath_clear),
    .sample_valid  (1'b0),
    .pair_pass     (pair_pass),
    .gap_open      (gap_open),
    .gaps_closed   (gaps_closed),
    .gap_inexact   (gap_inexact),
    .gap_word      (gap_word),
    .gap_missed    (gap_missed)
  );

  // Engine idle and stopped
  mtau_restart u_restart (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .adc_a_alive    (adc_a_alive),
    .adc_b_alive    (adc_b_alive),
    .fifos_drained  (fifos_drained),
    .host_restart   (host_restart),
    .engine_run     (1'b0),
    .keep_fill      (1'b0),
    .engine_busy    (1'b0),
    .queue_drop     (1'b0),
    .restart_begin  (restart_begin),
    .restart_done   (restart_done),
    .restarting     (restarting),
    .fill_clear     (),
    .fill_kept      (),
    .accepting      (),
    .datapath_run   (datapath_run),
    .datapath_clear (datapath_clear)
  );

  assign write_reset_n = {u_fifo_b.wr_rst_n, u_fifo_a.wr_rst_n};
  assign overflow_gray[0] = u_fifo_a.overflow_gray;
  assign overflow_gray[1] = u_fifo_b.overflow_gray;

  // Monitor
  // Everything is sampled at the falling edge of the core clock, where the pops, the flush and the
  // restart signals of the next rising edge are settled.
  longint cycle = 0;
  longint restart_start = 0;
  bit     restarting_seen = 1'b0;
  int     restart_length = 0;
  int     restarts_done = 0;
  longint done_drops = 0;
  int     flush_held [2] = '{0, 0};
  bit     run_waiting = 1'b0;
  bit     run_active = 1'b0;
  bit     run_broken = 1'b0;
  int     runs_started = 0;
  longint run_offset = 0;
  longint run_last_a = 0;
  int     run_pairs = 0;
  int     pairing_breaks = 0;
  longint numbering_offset = 0;

  function automatic longint sample_index(input int channel, input logic [13:0] data);
    return adc_tick[channel] - longint'(14'(adc_tick[channel][13:0] - data));
  endfunction

  function automatic int held_count(input logic [4:0] read_gray, input logic [4:0] write_gray);
    return int'(5'(pointer_binary(write_gray) - pointer_binary(read_gray)));
  endfunction

  always @(negedge core_clk) begin
    longint index_a;
    longint index_b;
    cycle++;
    if (!core_reset_n) begin
      run_waiting = 1'b0;
      run_active = 1'b0;
      restarting_seen = 1'b0;
    end else begin
      // The cycle of restart_begin is the one before restarting rises. An asynchronous trigger can
      // raise restart_begin after the falling edge, where this monitor does not see it.
      if (restarting && !restarting_seen) begin
        restart_start = cycle - 1;
      end
      restarting_seen = restarting;
      if (restart_done) begin
        restart_length = int'(cycle - restart_start + 1);
        restarts_done++;
        done_drops = drops[0] + drops[1];
      end
      if (datapath_clear) begin
        run_waiting = 1'b0;
        run_active = 1'b0;
      end
      if (fifo_flush) begin
        flush_held[0] = held_count(u_fifo_a.rd_gray, u_fifo_a.wr_gray_at_rd);
        flush_held[1] = held_count(u_fifo_b.rd_gray, u_fifo_b.wr_gray_at_rd);
        run_waiting = 1'b1;
        run_active = 1'b0;
      end
      if (pair_pass) begin
        index_a = sample_index(0, fifo_a_data);
        index_b = sample_index(1, fifo_b_data);
        if (run_waiting) begin
          run_waiting = 1'b0;
          run_active = 1'b1;
          run_broken = 1'b0;
          run_offset = index_b - index_a;
          run_pairs = 1;
          runs_started++;
        end else if (run_active) begin
          if (!run_broken && (index_a != run_last_a + 1 || index_b - index_a != run_offset)) begin
            pairing_breaks++;
            fail($sformatf("pair (%0d, %0d) after A sample %0d breaks the run's offset %0d", index_a, index_b,
                           run_last_a, run_offset));
          end
          run_pairs++;
        end
        run_last_a = index_a;
      end

      // ADC A sample index less the slot grid's sample count before it
      if (fifo_a_pop && fifo_a_overflow_step == 4'd0) begin
        numbering_offset = sample_index(0, fifo_a_data)
                           - longint'({u_restart_gap.slot_number, u_restart_gap.sample_number});
      end
    end
  end

  // Figures
  string  figure_names [$];
  longint figure_low [string];
  longint figure_high [string];
  longint figure_min [string];
  longint figure_max [string];
  int     figure_count [string];
  int     figure_outside [string];

  function automatic string field(input string name);
    for (int i = 0; i < name.len(); i++) begin
      if (name[i] == ".") return name.substr(i + 1, name.len() - 1);
    end
    return name;
  endfunction

  // One line a trial with its figures
  task automatic begin_trial(input string name);
    if (trial_values != "") begin
      $display("- %s:%s", trial_name, trial_values);
    end
    trial_name = name;
    trial_values = "";
  endtask

  function automatic string bound_text(input string name);
    if (figure_low[name] == -NO_BOUND && figure_high[name] == NO_BOUND) return "none";
    if (figure_low[name] == -NO_BOUND) return $sformatf("max %0d", figure_high[name]);
    return $sformatf("%0d %0d", figure_low[name], figure_high[name]);
  endfunction

  task automatic record(input string name, input longint value, input longint low = -NO_BOUND,
                        input longint high = NO_BOUND);
    if (!figure_count.exists(name)) begin
      figure_names.push_back(name);
      figure_low[name] = low;
      figure_high[name] = high;
      figure_min[name] = value;
      figure_max[name] = value;
      figure_count[name] = 0;
      figure_outside[name] = 0;
    end
    figure_count[name]++;
    trial_values = {trial_values, $sformatf(" %s %0d", field(name), value)};
    if (value < figure_min[name]) figure_min[name] = value;
    if (value > figure_max[name]) figure_max[name] = value;
    if (value < low || value > high) begin
      figure_outside[name]++;
      errors++;
      $display("BOUND %s = %0d, bound %s, in %s at %0.3f ns", name, value, bound_text(name), trial_name,
               $realtime);
    end
  endtask


  // Stimulus helpers
  // Reset edges are kept 50 ps or more from every clock edge, so that whether an edge sees a reset
  // does not depend on the order of events within one time step.
  function automatic real grid_distance(input real time_now, input real origin, input real spacing);
    real position;
    position = (time_now - origin) / spacing;
    position = position - $floor(position);
    return (position < 0.5 ? position : 1.0 - position) * spacing;
  endfunction

  task automatic clear_of_edges();
    while (grid_distance($realtime, core_origin, core_period / 2.0) < 0.05
           || grid_distance($realtime, adc_origin[0], adc_period) < 0.05
           || grid_distance($realtime, adc_origin[1], adc_period) < 0.05) begin
      #0.1;
    end
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic samples(input int count);
    #(count * adc_period);
  endtask

  task automatic await_run(input int runs_before, input int limit, output bit ok);
    int waited;
    waited = 0;
    while (runs_started == runs_before && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    ok = runs_started != runs_before;
    if (!ok) begin
      fail($sformatf("no pair passed within %0d core cycles", limit));
    end
  endtask

  // Pairs flowing for a while, then a random pause
  task automatic flowing(output bit ok);
    int waited;
    waited = 0;
    while (!(run_active && run_pairs >= 32) && waited < 4000) begin
      @(negedge core_clk);
      waited++;
    end
    ok = run_active && run_pairs >= 32;
    if (!ok) begin
      fail("pairs do not flow");
      recover();
    end
    #(uniform(0.0, 400.0));
  endtask

  task automatic pulse_host_restart();
    @(posedge core_clk);
    host_restart <= 1'b1;
    @(posedge core_clk);
    host_restart <= 1'b0;
  endtask

  task automatic pulse_adc_reset(input int channel, input real length);
    clear_of_edges();
    adc_rst_n[channel] = 1'b0;
    #(length);
    clear_of_edges();
    adc_rst_n[channel] = 1'b1;
  endtask

  // Both ADC resets are low; each is released its own time after now.
  task automatic release_adc_resets(input real after_a, input real after_b);
    int first;
    first = after_a <= after_b ? 0 : 1;
    #(first == 0 ? after_a : after_b);
    clear_of_edges();
    adc_rst_n[first] = 1'b1;
    #(first == 0 ? after_b - after_a : after_a - after_b);
    clear_of_edges();
    adc_rst_n[1 - first] = 1'b1;
  endtask

  // The length counts the core cycles from the one with restart_begin to the one with restart_done, both
  // included. The data path runs again, and the FIFOs are flushed, in the cycle after.
  task automatic record_length(input string kind, input int restarts_before, input longint low, input longint high);
    if (restarts_done - restarts_before != 1) begin
      fail($sformatf("%0d restarts completed, so the length is not measured", restarts_done - restarts_before));
    end else begin
      record({kind, ".length"}, restart_length, low, high);
    end
  endtask

  task automatic record_start(input string kind, input longint offset_limit);
    record({kind, ".offset"}, run_offset, -offset_limit, offset_limit);
    record({kind, ".held_a"}, flush_held[0]);
    record({kind, ".held_b"}, flush_held[1]);
  endtask

  // A core reset that brings the bench back after a trial in which no run started
  task automatic recover();
    bit ok;
    int runs_before;
    runs_before = runs_started;
    clear_of_edges();
    core_rst_n = 1'b0;
    adc_rst_n = 2'b00;
    adc_stopped[0] = 1'b0;
    adc_stopped[1] = 1'b0;
    #(200.0);
    clear_of_edges();
    core_rst_n = 1'b1;
    release_adc_resets(20.0, 40.0);
    await_run(runs_before, 3000, ok);
    if (!ok) begin
      $display("UNIT FAIL fifo_pairing: no run after a core reset, %0d errors", errors);
      $finish;
    end
  endtask

  // Case 1: power-up and core resets in operation
  task automatic power_up(input int trial, input bit from_time_zero);
    bit     ok;
    int     runs_before;
    int     breaks_before;
    longint drops_before;
    begin_trial($sformatf("power_up %0d", trial));
    runs_before = runs_started;
    drops_before = drops[0] + drops[1];
    if (!from_time_zero) begin
      clear_of_edges();
      core_rst_n = 1'b0;
      adc_rst_n = 2'b00;
    end
    #(uniform(160.0, 400.0));
    clear_of_edges();
    core_rst_n = 1'b1;
    release_adc_resets(uniform(5.0, 300.0), uniform(5.0, 300.0));
    await_run(runs_before, 3000, ok);
    if (!ok) begin
      recover();
      return;
    end
    record_start("power_up", 2);
    breaks_before = pairing_breaks;
    samples($urandom_range(300, 50));
    record("power_up.pairing_breaks", pairing_breaks - breaks_before, 0, 0);
    record("power_up.overflows", drops[0] + drops[1] - drops_before, 0, 0);
  endtask

  task automatic core_reset(input int trial);
    bit     ok;
    int     runs_before;
    int     breaks_before;
    longint drops_before;
    begin_trial($sformatf("core_reset %0d", trial));
    flowing(ok);
    runs_before = runs_started;
    drops_before = drops[0] + drops[1];
    clear_of_edges();
    core_rst_n = 1'b0;
    #(uniform(160.0, 400.0));
    clear_of_edges();
    core_rst_n = 1'b1;
    await_run(runs_before, 3000, ok);
    if (!ok) begin
      recover();
      return;
    end
    record_start("core_reset", 2);
    breaks_before = pairing_breaks;
    samples($urandom_range(300, 50));
    record("core_reset.pairing_breaks", pairing_breaks - breaks_before, 0, 0);
    record("core_reset.overflows", drops[0] + drops[1] - drops_before, 0, 0);
  endtask

  // Case 2: host restarts
  task automatic host_restart_trial(input int trial);
    bit     ok;
    int     runs_before;
    int     breaks_before;
    longint drops_before;
    longint numbering_before;
    int     restarts_before;
    begin_trial($sformatf("host_restart %0d", trial));
    flowing(ok);
    runs_before = runs_started;
    restarts_before = restarts_done;
    drops_before = drops[0] + drops[1];
    numbering_before = numbering_offset;
    pulse_host_restart();
    await_run(runs_before, 400, ok);
    if (!ok) begin
      recover();
      return;
    end
    record_start("host_restart", 1);
    record_length("host_restart", restarts_before, 8, 12);
    core_cycles(4);
    record("host_restart.numbering_shift", numbering_offset - numbering_before, 0, 0);
    breaks_before = pairing_breaks;
    samples($urandom_range(300, 50));
    record("host_restart.pairing_breaks", pairing_breaks - breaks_before, 0, 0);
    record("host_restart.overflows", drops[0] + drops[1] - drops_before, 0, 0);
  endtask

  // Case 3: ADC resets
  // An ADC A sample is unnumbered when the slot grid's count passes over it: the A index less the
  // count, taken at a pop before the reset and again after the new run has started, grows by one for
  // each. Of those, the ADC produced reset_edges while its reset was low at the pin, and two more at
  // the first two edges after it, before the write side starts again. The rest are the samples that
  // FIFO A held when the reset began.
  task automatic adc_reset_trial(input int trial, input int channel);
    bit     ok;
    int     runs_before;
    int     breaks_before;
    int     edges_before;
    longint drops_before;
    longint numbering_before;
    longint unnumbered;
    int     produced;
    int     restarts_before;
    string  kind;
    kind = channel == 0 ? "adc_a_reset" : "adc_b_reset";
    begin_trial($sformatf("%s %0d", kind, trial));
    flowing(ok);
    runs_before = runs_started;
    restarts_before = restarts_done;
    drops_before = drops[0] + drops[1];
    numbering_before = numbering_offset;
    edges_before = reset_edges[channel];
    pulse_adc_reset(channel, uniform(100.0, 300.0));
    produced = reset_edges[channel] - edges_before;
    await_run(runs_before, 3000, ok);
    if (!ok) begin
      recover();
      return;
    end
    record_start(kind, 2);
    record_length(kind, restarts_before, -NO_BOUND, NO_BOUND);
    core_cycles(4);
    unnumbered = numbering_offset - numbering_before;
    if (channel == 0) begin
      record("adc_a_reset.unnumbered", unnumbered);
      record("adc_a_reset.reset_edges", produced);
      record("adc_a_reset.held_lost", unnumbered - produced - 2, 0, 3);
    end else begin
      record("adc_b_reset.numbering_shift", unnumbered, 0, 0);
    end
    breaks_before = pairing_breaks;
    samples($urandom_range(300, 50));
    record({kind, ".pairing_breaks"}, pairing_breaks - breaks_before, 0, 0);
    record({kind, ".overflows"}, drops[0] + drops[1] - drops_before, 0, 0);
  endtask

  // Case 4: one ADC clock stopped until the other FIFO overflows, then a host restart or a reset of
  // the ADC whose clock stopped
  task automatic recovery_trial(input int trial, input bit by_reset);
    bit     ok;
    int     runs_before;
    int     breaks_before;
    int     channel;
    int     stopped;
    int     running;
    longint drops_before;
    int     restarts_before;
    string  kind;
    kind = by_reset ? "recovery_reset" : "recovery_host";
    channel = $urandom_range(1, 0);
    stopped = $urandom_range(800, 300);
    running = $urandom_range(200, 20);
    begin_trial($sformatf("%s %0d (ADC %s stopped %0d, %0d running)", kind, trial, channel == 0 ? "A" : "B",
                          stopped, running));
    flowing(ok);
    drops_before = drops[1 - channel];
    if (channel == 0) @(negedge adc_clk[0]);
    else @(negedge adc_clk[1]);
    adc_stopped[channel] = 1'b1;
    run_broken = 1'b1;
    samples(stopped);
    adc_stopped[channel] = 1'b0;
    record({kind, ".stop_drops"}, drops[1 - channel] - drops_before);
    samples(running);
    runs_before = runs_started;
    restarts_before = restarts_done;
    if (by_reset) begin
      pulse_adc_reset(channel, uniform(100.0, 300.0));
    end else begin
      pulse_host_restart();
    end
    await_run(runs_before, 3000, ok);
    if (!ok) begin
      recover();
      return;
    end
    record_start(kind, by_reset ? 2 : 1);
    record_length(kind, restarts_before, -NO_BOUND, 470);
    breaks_before = pairing_breaks;
    samples(1000);
    record({kind, ".pairing_breaks"}, pairing_breaks - breaks_before, 0, 0);
    record({kind, ".overflows_after"}, drops[0] + drops[1] - done_drops, 0, 0);
  endtask

  // Watchdog in simulated time
  initial begin
    wait (started);
    #(trials * 4.0 * 60000.0);
    $display("UNIT FAIL fifo_pairing: time-out at %0.3f ns, %0d errors", $realtime, errors);
    $finish;
  end

  initial begin
    void'($value$plusargs("core_period=%f", core_period));
    void'($value$plusargs("adc_period=%f", adc_period));
    void'($value$plusargs("trials=%d", trials));
    core_origin = uniform(0.5, 0.5 + core_period);
    adc_origin[0] = uniform(0.5, 0.5 + adc_period);
    adc_origin[1] = adc_origin[0] + uniform(0.0, adc_period);
    $display("clocks: core %0.3f ns, ADC %0.3f ns, ADC B %0.3f ns after ADC A, %0d trials a case", core_period,
             adc_period, adc_origin[1] - adc_origin[0], trials);
    started = 1'b1;

    for (int trial = 0; trial < trials; trial++) begin
      if (trial % 2 == 0) begin
        power_up(trial, trial == 0);
      end else begin
        core_reset(trial);
      end
    end
    for (int trial = 0; trial < trials; trial++) begin
      host_restart_trial(trial);
    end
    for (int trial = 0; trial < trials; trial++) begin
      adc_reset_trial(trial, trial % 2);
    end
    for (int trial = 0; trial < trials; trial++) begin
      recovery_trial(trial, trial % 2 == 1);
    end

    begin_trial("end");
    foreach (figure_names[i]) begin
      $display("FIGURE %s min %0d max %0d trials %0d bound %s outside %0d", figure_names[i],
               figure_min[figure_names[i]], figure_max[figure_names[i]], figure_count[figure_names[i]],
               bound_text(figure_names[i]), figure_outside[figure_names[i]]);
    end
    if (errors == 0) begin
      $display("UNIT PASS fifo_pairing");
    end else begin
      $display("UNIT FAIL fifo_pairing: %0d errors", errors);
    end
    $finish;
  end

endmodule
