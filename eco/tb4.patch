diff --git a/design.json b/design.json
index 91ee5cc..a485e6b 100644
--- a/design.json
+++ b/design.json
@@ -101,7 +101,7 @@
       "+test=resets +seed=1",
       "+test=preset_cycles +seed=2",
       "+test=core_reset_cycles +seed=3",
-      "+test=adc_reset_burst +seed=4",
+      "+test=adc_reset_burst,overflow_restart +seed=4",
       "+test=counter,long_fill +seed=5 +limit_ns=6000000",
       "+test=swap_burst +seed=6",
       "+test=big_difference +seed=7",
diff --git a/tb/pcmp_bench_overflow.svh b/tb/pcmp_bench_overflow.svh
new file mode 100644
index 0000000..5ccebf0
--- /dev/null
+++ b/tb/pcmp_bench_overflow.svh
@@ -0,0 +1,330 @@
+    // Restarts after a FIFO overflow while both ADC clocks run, included into the class pcmp_bench
+
+    // Rounds, and the run that follows each restart in sample times
+    localparam int OVERFLOW_ROUNDS = 10;
+    localparam int OVERFLOW_RUN = 24;
+
+    // The FIFOs hold at most a few samples in normal operation (spec, Pairing). Every word of a run
+    // after a recovery must reach the east port within this many periods of channel A of the
+    // latest word after a restart in normal operation.
+    localparam int FEW_SAMPLES = 3;
+
+    // Times of the ADC edges by their number, from edge_first on, while edge_logging is set
+    real         edge_time_a [longint];
+    real         edge_time_b [longint];
+    longint      edge_first [2];
+    bit          edge_logging;
+    bit          edge_watching;
+    longint      flush_choices [$];
+    real         normal_latency;
+
+    // The sources count an edge in the time step of the edge, so the count is read 1 ps later
+    task automatic edge_watch(int channel);
+      forever begin
+        if (channel == 0)
+          @(posedge vif.adc_a_clk);
+        else
+          @(posedge vif.adc_b_clk);
+        #0.001;
+        if (edge_logging && channel == 0)
+          edge_time_a[vif.adc_index[0]] = $realtime - 0.001;
+        if (edge_logging && channel == 1)
+          edge_time_b[vif.adc_index[1]] = $realtime - 0.001;
+      end
+    endtask
+
+    function automatic void edge_log_start();
+      edge_time_a.delete();
+      edge_time_b.delete();
+      edge_first[0] = vif.adc_index[0];
+      edge_first[1] = vif.adc_index[1];
+      edge_logging = 1'b1;
+    endfunction
+
+    function automatic bit edge_logged(int channel, longint number);
+      return (channel == 0) ? edge_time_a.exists(number) : edge_time_b.exists(number);
+    endfunction
+
+    function automatic real edge_when(int channel, longint number);
+      return (channel == 0) ? edge_time_a[number] : edge_time_b[number];
+    endfunction
+
+    // The distances B - A of the first samples that each ADC writes after a flush at any time
+    // between started and ended, where a write side that leaves reset writes nothing before min_a
+    // or min_b
+    function automatic void flush_distances(real started, real ended, longint min_a, longint min_b);
+      real    times [$];
+      longint a;
+      longint b;
+      longint distance;
+      bit     known;
+      times.push_back(started);
+      foreach (edge_time_a[number])
+        if (edge_time_a[number] > started && edge_time_a[number] <= ended)
+          times.push_back(edge_time_a[number]);
+      foreach (edge_time_b[number])
+        if (edge_time_b[number] > started && edge_time_b[number] <= ended)
+          times.push_back(edge_time_b[number]);
+      times.sort();
+      flush_choices.delete();
+      a = edge_first[0];
+      b = edge_first[1];
+      foreach (times[i]) begin
+        while (edge_logged(0, a + 1) && edge_when(0, a + 1) <= times[i])
+          a++;
+        while (edge_logged(1, b + 1) && edge_when(1, b + 1) <= times[i])
+          b++;
+        distance = ((b > min_b) ? b : min_b) - ((a > min_a) ? a : min_a);
+        known = 1'b0;
+        foreach (flush_choices[j])
+          if (flush_choices[j] == distance)
+            known = 1'b1;
+        if (!known)
+          flush_choices.push_back(distance);
+      end
+      flush_choices.sort();
+    endfunction
+
+    function automatic string flush_text();
+      string text;
+      text = "";
+      foreach (flush_choices[i])
+        text = {text, (i == 0) ? "" : " or ", $sformatf("%0d", flush_choices[i])};
+      return text;
+    endfunction
+
+    // From the capture of the later sample of each word's sixteenth pair to the word at the port,
+    // over the words of segment s whose pairs were captured while the edges were logged
+    function automatic void word_latencies(int s, output real earliest, output real latest, output int count);
+      longint edge_a;
+      longint edge_b;
+      real    captured;
+      real    latency;
+      int     first;
+      int     last;
+      first = segments[s].first_word;
+      last = segment_end(s);
+      earliest = 0.0;
+      latest = 0.0;
+      count = 0;
+      for (int m = 0; first + m < last; m++) begin
+        edge_a = segments[s].a0 + 16 * m + 16;
+        edge_b = segments[s].b0 + 16 * m + 16;
+        if (!edge_logged(0, edge_a) || !edge_logged(1, edge_b))
+          continue;
+        captured = edge_when(0, edge_a);
+        if (edge_when(1, edge_b) > captured)
+          captured = edge_when(1, edge_b);
+        latency = word_time[first + m] - captured;
+        if (count == 0 || latency < earliest)
+          earliest = latency;
+        if (count == 0 || latency > latest)
+          latest = latency;
+        count++;
+      end
+    endfunction
+
+    // Words that leave the port from here on come from a lost pairing and are not compared
+    task automatic new_unchecked_segment(string name);
+      new_searched_segment(name, -1, 0);
+      segments[segments.size() - 1].high = 0;
+      segments[segments.size() - 1].resolved = 1'b1;
+    endtask
+
+    // Both clocks stop after their next edges, so that the two indices keep their distance
+    task automatic adc_pause_apart();
+      vif.adc_stop_at[0] = vif.adc_index[0] + 1;
+      vif.adc_stop_at[1] = vif.adc_index[1] + 1;
+      wait (!vif.adc_run[0] && !vif.adc_run[1]);
+    endtask
+
+    // A restart with both ADC clocks running, by CONTROL.RESTART or by a reset of the ADC whose clock
+    // had stopped (channel), then a run of OVERFLOW_RUN sample times. Neither FIFO may overflow
+    // after the restart, the run must pair the samples that a flush gives, and its words must reach
+    // the port as soon as after a restart in normal operation (normal, which measures that time).
+    task automatic overflow_restart_run(string name, int channel, bit by_reset, int reset_periods, bit normal);
+      logic [11:0] counter [2];
+      logic [31:0] stopped_count;
+      logic [31:0] other_count;
+      longint      min_index [2];
+      longint      distance;
+      real         started;
+      real         ended;
+      real         earliest;
+      real         latest;
+      bit          allowed;
+      int          other;
+      int          words_before;
+      int          count;
+      int          s;
+      counter[0] = ADDR_FIFO_A_OVERFLOWS;
+      counter[1] = ADDR_FIFO_B_OVERFLOWS;
+      other = 1 - channel;
+      min_index[0] = 0;
+      min_index[1] = 0;
+
+      // The FIFO of the clock that stopped held almost nothing, so it must not overflow from here on
+      reg_write(ADDR_STATUS, 32'(1 << channel));
+      reg_read(counter[channel], stopped_count);
+      edge_log_start();
+      new_searched_segment(name, -1, vif.adc_index[0]);
+      s = segments.size() - 1;
+      words_before = words.size();
+
+      if (by_reset) begin
+        real period;
+        period = (channel == 0) ? adc_period : adc_b_period;
+        adc_quiet_point();
+        segments[s].low = vif.adc_index[0];
+        if (channel == 0)
+          vif.adc_a_rst_n_drive = 1'b0;
+        else
+          vif.adc_b_rst_n_drive = 1'b0;
+        #(period * real'(reset_periods));
+        if (channel == 0)
+          vif.adc_a_rst_n_drive = 1'b1;
+        else
+          vif.adc_b_rst_n_drive = 1'b1;
+        min_index[channel] = vif.adc_index[channel] + 2;
+        // The flush comes once the core has seen the release through its reset synchronizer. It
+        // keeps the samples that the pointer synchronizer has not yet passed, and the first of
+        // them can have been written up to two core cycles before the release.
+        started = $realtime - 2.0 * periods.core;
+      end else begin
+        started = $realtime;
+        reg_write(ADDR_CONTROL, control | (32'd1 << CONTROL_RESTART));
+      end
+      wait_restart_done(name);
+      ended = $realtime;
+      segments[s].min_a = min_index[0];
+      segments[s].min_b = min_index[1];
+
+      // The other FIFO drops samples until the restart has emptied it, and its count holds from then on
+      reg_read(counter[other], other_count);
+      reg_write(ADDR_STATUS, 32'(1 << other));
+      #(4.0 * sample_time);
+      close_search_window();
+      flow_for(OVERFLOW_RUN - 4);
+
+      if (by_reset)
+        stopped_count = 32'd0;
+      reg_expect(counter[channel], 32'h0000_FFFF, stopped_count,
+                 $sformatf("%s: FIFO_%s_OVERFLOWS after the restart", name, (channel == 0) ? "A" : "B"));
+      reg_expect(counter[other], 32'h0000_FFFF, other_count,
+                 $sformatf("%s: FIFO_%s_OVERFLOWS after the restart", name, (other == 0) ? "A" : "B"));
+      reg_expect(ADDR_STATUS, 32'h0000_000F, 32'd0, {name, ": STATUS overflow and drop bits after the restart"});
+
+      resolve_segments(name);
+      if (!segments[s].exact || segments[s].a0 < 0) begin
+        fail({name, ": the run after the restart was not placed, so its pairing and timing are not known"});
+        return;
+      end
+
+      // Pairing: the k-th pair after the flush is made of the k-th sample that each ADC wrote after it
+      flush_distances(started, ended, min_index[0], min_index[1]);
+      distance = segments[s].b0 - segments[s].a0;
+      allowed = 1'b0;
+      foreach (flush_choices[i])
+        if (flush_choices[i] == distance)
+          allowed = 1'b1;
+      if (!allowed)
+        fail($sformatf("%s: the run pairs ADC A index %0d with B index %0d (B - A = %0d), but a flush after the restart began gives B - A = %s",
+                       name, segments[s].a0, segments[s].b0, distance, flush_text()));
+
+      // Latency of every word of the run whose pairs were logged
+      word_latencies(s, earliest, latest, count);
+      if (count < OVERFLOW_RUN / 2)
+        fail($sformatf("%s: only %0d words of the run have a known latency", name, count));
+      if (normal) begin
+        normal_latency = latest;
+      end else if (latest > normal_latency + real'(FEW_SAMPLES) * adc_period) begin
+        fail($sformatf("%s: words of the run reach the port up to %0.1f ns after their last pair, %0.1f ns later than after a normal restart, so the FIFOs hold more than %0d samples",
+                       name, latest, latest - normal_latency, FEW_SAMPLES));
+      end
+      $display("%s: run from word %0d pairs ADC A index %0d with B index %0d (B - A = %0d, a flush gives %s), %0d words %0.1f to %0.1f ns after their last pair",
+               name, segments[s].first_word, segments[s].a0, segments[s].b0, distance, flush_text(), count,
+               earliest, latest);
+      if (segments[s].first_word > words_before)
+        $display("%s: %0d words of the run before reached the port after the restart began", name,
+                 segments[s].first_word - words_before);
+    endtask
+
+    // Ten recoveries from a FIFO overflow, each with its own draws: the ADC clock that stops and
+    // for how long, how long both run again before the restart, and whether the restart is a
+    // CONTROL.RESTART or a reset of the ADC whose clock stopped. The engine stays stopped, so that
+    // no queue of updates lengthens a restart.
+    task automatic test_overflow_restart();
+      logic [11:0] counter [2];
+      logic [31:0] earlier;
+      logic [31:0] later;
+      logic [31:0] status;
+      string       name;
+      real         period;
+      int          channel;
+      int          other;
+      int          stopped;
+      int          together;
+      int          reset_periods;
+      bit          by_reset;
+      counter[0] = ADDR_FIFO_A_OVERFLOWS;
+      counter[1] = ADDR_FIFO_B_OVERFLOWS;
+      ready_mode = READY_HIGH;
+      power_on();
+      if (!edge_watching) begin
+        edge_watching = 1'b1;
+        fork
+          edge_watch(0);
+          edge_watch(1);
+        join_none
+      end
+
+      // first run from a pause, which decides TAPS_PER_BRANCH and the slot grid
+      adc_pause();
+      drain("overflow restart, pause");
+      close_search_window();
+      nco_step = NCO_STEP_VALUE;
+      reg_write(ADDR_NCO_STEP, nco_step);
+      host_restart_paused("overflow restart, first run");
+      adc_free_run();
+      flow_for(20);
+      overflow_restart_run("normal restart", 0, 1'b0, 0, 1'b1);
+
+      for (int round = 0; round < OVERFLOW_ROUNDS; round++) begin
+        channel = int'(test_random.range(1));
+        other = 1 - channel;
+        stopped = int'(test_random.range(800, 300));
+        together = int'(test_random.range(200, 20));
+        by_reset = test_random.range(1) == 1;
+        reset_periods = int'(test_random.range(16, 8));
+        period = (channel == 0) ? adc_period : adc_b_period;
+        name = $sformatf("round %0d (ADC %s stopped for %0d sample times, %0d samples together, %s)", round,
+                         (channel == 0) ? "A" : "B", stopped, together,
+                         by_reset ? $sformatf("ADC %s reset for %0d cycles", (channel == 0) ? "A" : "B", reset_periods)
+                                  : "RESTART");
+
+        // The other FIFO fills and overflows while one clock stands still
+        edge_logging = 1'b0;
+        reg_read(counter[other], earlier);
+        vif.adc_stop_at[channel] = vif.adc_index[channel] + 1;
+        wait (!vif.adc_run[channel]);
+        #(real'(stopped) * sample_time);
+        reg_read(counter[other], later);
+        reg_read(ADDR_STATUS, status);
+        if (later[15:0] == earlier[15:0] || !status[other])
+          fail($sformatf("%s: FIFO %s did not overflow (count %0d, then %0d, STATUS %h), so the case was not made",
+                         name, (other == 0) ? "A" : "B", earlier[15:0], later[15:0], status));
+
+        // Both run again at a new phase, with the pairing lost until the restart. The register reads
+        // end on a pclk edge, so the fraction of a period comes after them.
+        #(random_fraction(period));
+        new_unchecked_segment({name, ", lost pairing"});
+        vif.adc_stop_at[channel] = -1;
+        vif.adc_run[channel] = 1'b1;
+        #(real'(together) * period);
+        overflow_restart_run(name, channel, by_reset, reset_periods, 1'b0);
+      end
+
+      adc_pause_apart();
+      drain("overflow restart, end");
+      check_segments("overflow restart");
+    endtask
diff --git a/tb/pcmp_bench_pkg.sv b/tb/pcmp_bench_pkg.sv
index 3e224ec..d23ad54 100644
--- a/tb/pcmp_bench_pkg.sv
+++ b/tb/pcmp_bench_pkg.sv
@@ -1029,6 +1029,7 @@ package pcmp_bench_pkg;
     `include "pcmp_bench_tests.svh"
     `include "pcmp_bench_gaps.svh"
     `include "pcmp_bench_decode.svh"
+    `include "pcmp_bench_overflow.svh"
 
     // Run control
     task automatic main();
diff --git a/tb/pcmp_bench_tests.svh b/tb/pcmp_bench_tests.svh
index a75a80e..3af7df6 100644
--- a/tb/pcmp_bench_tests.svh
+++ b/tb/pcmp_bench_tests.svh
@@ -1514,6 +1514,7 @@
         "restart_gap": test_restart_gap();
         "register_decode": test_register_decode();
         "drop_numbering": test_drop_numbering();
+        "overflow_restart": test_overflow_restart();
         default: fail({"unknown test ", name});
       endcase
     endtask
