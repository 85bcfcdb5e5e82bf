diff --git a/tb/pcmp_bench_decode.svh b/tb/pcmp_bench_decode.svh
index 65aa5b2..6414898 100644
--- a/tb/pcmp_bench_decode.svh
+++ b/tb/pcmp_bench_decode.svh
@@ -303,7 +303,7 @@
         begin
           fork
             wait (taken_count >= start + 2);
-            #(20000);
+            #(100.0 * sample_time);
           join_any
           disable fork;
         end
@@ -364,12 +364,9 @@
       size = 6;
       largest = 10;
       windows = 0;
-      while (writes.size() > 0 || enders.size() > 0) begin
-        if (windows >= addresses.size()) begin
-          fail($sformatf("swap pending: %0d writes and %0d shadow reads or HALF aliases never fell inside a pending swap",
-                         writes.size(), enders.size()));
-          break;
-        end
+      // A checked loop: the simulator can read windows and size stale after a loop left by break
+      // (runs/restart_gap_sweep.rst), and the summary below prints them.
+      do begin
         decode_burst_swap("swap pending");
         decode_n_open = 1'b0;
         windows++;
@@ -423,7 +420,10 @@
         decode_check_bins("swap pending");
         if (alias_done || decode_since_readback >= decode_group)
           decode_readback("swap pending");
-      end
+      end while ((writes.size() > 0 || enders.size() > 0) && windows < addresses.size());
+      if (writes.size() > 0 || enders.size() > 0)
+        fail($sformatf("swap pending: %0d writes and %0d shadow reads or HALF aliases never fell inside a pending swap",
+                       writes.size(), enders.size()));
       decode_readback("swap pending");
       decode_check_bins("swap pending");
       $display("register decode: %0d accesses in %0d windows of a pending swap, the last of %0d", addresses.size(),
@@ -447,9 +447,9 @@
             apb_transfer(1'b1, ADDR_HALF, {31'd0, !decode_half}, 4'hF);
           begin
             wait_pclk(5);
-            #(random_fraction(PCLK_PERIOD));
+            #(random_fraction(pclk_period));
             vif.presetn_drive = 1'b0;
-            #(PRESET_MIN);
+            #(preset_min);
             vif.presetn_drive = 1'b1;
           end
         join
@@ -486,12 +486,12 @@
         access.address = addresses[i];
         access.write = test_random.range(1);
         access.strobe = access.write ? decode_strobe() : 4'h0;
-        #(random_fraction(PCLK_PERIOD));
+        #(random_fraction(pclk_period));
         case (state)
           DECODE_CORE_RESET: begin
             what = "first cycle after a core reset";
             vif.core_rst_n_drive = 1'b0;
-            #(CORE_RESET_MIN);
+            #(core_reset_min);
             vif.core_rst_n_drive = 1'b1;
             low = vif.adc_index[0];
             clear_ledger();
@@ -502,7 +502,7 @@
           DECODE_PRESET: begin
             what = "first cycle after presetn";
             vif.presetn_drive = 1'b0;
-            #(PRESET_MIN);
+            #(preset_min);
             vif.presetn_drive = 1'b1;
           end
           default: begin
@@ -513,7 +513,7 @@
               vif.adc_a_rst_n_drive = 1'b0;
             else
               vif.adc_b_rst_n_drive = 1'b0;
-            #(ADC_RESET_MIN);
+            #(adc_reset_min);
             vif.adc_a_rst_n_drive = 1'b1;
             vif.adc_b_rst_n_drive = 1'b1;
             release_index = vif.adc_index[i % 2];
@@ -595,7 +595,7 @@
           end
           DECODE_PRESET: begin
             // the gap that the last core reset opened closes with the first word
-            #2000;
+            #(10.0 * sample_time);
             decode_n_open = !control[CONTROL_RUN];
             decode_take_model("before the presetn pulses");
             decode_after_resets(few, DECODE_PRESET);
@@ -679,9 +679,9 @@
       received = words.size();
       ready_mode = READY_LOW;
       adc_offer(16 * produced);
-      #(2000);
+      #(core_time(2000.0));
       ready_mode = READY_HIGH;
-      #(2000);
+      #(core_time(2000.0));
       expect_value({what, ": words received from the stall"}, words.size() - received, OUTPUT_FIFO_WORDS);
     endtask
 
diff --git a/tb/pcmp_bench_gaps.svh b/tb/pcmp_bench_gaps.svh
index bfe08c0..3c7eb67 100644
--- a/tb/pcmp_bench_gaps.svh
+++ b/tb/pcmp_bench_gaps.svh
@@ -20,6 +20,8 @@
       logic [31:0] gap_word;
       logic [31:0] gap_missed;
       real         slot_start;
+      longint      release_index;
+      real         release_time;
     } gap_t;
 
     typedef struct {
@@ -30,13 +32,15 @@
     } open_read_t;
 
     // The restart-gap sweep (gap_sweep): trials, the first trial's offset from the measured first
-    // word and the step, and how far a first word that reached the port may lie from that measure:
-    // three core cycles, since the two ADC clocks' phases against the core clock each move a run's
-    // first word by up to a cycle, in the first trial and in the trial alike
+    // word and the step, and how far a run's first word may lie from that measure: three core
+    // cycles, since the two ADC clocks' phases against the core clock each move a run's first word
+    // by up to a cycle, in the first trial and in the trial alike. The times are those at the
+    // specification's core clock, and scale with the core period (core_time), because the window
+    // brackets the core cycle in which a word leaves the data path.
     localparam int SWEEP_TRIALS = 40;
-    localparam real SWEEP_FIRST_NS = 35.0;
-    localparam real SWEEP_STEP_NS = 3.0;
-    localparam real SWEEP_TOLERANCE_NS = 37.0;
+    localparam real SWEEP_FIRST = 35.0;
+    localparam real SWEEP_STEP = 3.0;
+    localparam real SWEEP_TOLERANCE = 37.0;
 
     gap_t        gap_list [$];
     open_read_t  open_reads [$];
@@ -47,6 +51,9 @@
     real         gap_second;
     int          sweep_outcome [2];
     real         sweep_first_word;
+    int          sweep_checked;
+    real         sweep_earliest;
+    real         sweep_latest;
     int          sweep_ready_low;
     bit          sweep_watching;
 
@@ -91,6 +98,8 @@
       gap.began = $realtime;
       gap.opened = -1.0;
       gap.slot_start = -1.0;
+      gap.release_index = -1;
+      gap.release_time = -1.0;
       gap_list.push_back(gap);
     endfunction
 
@@ -131,12 +140,12 @@
       adc_quiet_point();
       low_a = vif.adc_index[0];
       gap_second = $realtime;
-      gap_trigger($realtime + 60.0);
+      gap_trigger($realtime + core_time(60.0));
       if (channel != 1)
         vif.adc_a_rst_n_drive = 1'b0;
       if (channel != 0)
         vif.adc_b_rst_n_drive = 1'b0;
-      #(ADC_RESET_MIN);
+      #(adc_reset_min);
       if (channel != 1)
         vif.adc_a_rst_n_drive = 1'b1;
       if (channel != 0)
@@ -208,6 +217,7 @@
       real began;
       int polls;
       int last;
+      bit changed;
       last = gap_list.size() - 1;
       polls = 0;
       do begin
@@ -218,15 +228,17 @@
       end while (first[GAP_OPEN] && polls < 400);
       if (first[GAP_OPEN])
         fail({what, ": the gap never closed"});
-      forever begin
+      // a checked loop, since the simulator can read a local stale after a loop left by break
+      do begin
         reg_read(ADDR_GAP_WORD, word);
         reg_read(ADDR_GAP_MISSED, missed);
         reg_read(ADDR_RESTART_GAP, again);
-        if (again[2:0] == first[2:0] || polls > 400)
-          break;
-        first = again;
-        polls++;
-      end
+        changed = again[2:0] != first[2:0] && polls <= 400;
+        if (changed) begin
+          first = again;
+          polls++;
+        end
+      end while (changed);
       gap_list[last].restart_gap = again;
       gap_list[last].gap_word = word;
       gap_list[last].gap_missed = missed;
@@ -320,6 +332,9 @@
       base = grid_base;
       missed_before = 32'd0;
       closed = 0;
+      sweep_checked = 0;
+      sweep_earliest = 0.0;
+      sweep_latest = 0.0;
       for (int g = 0; g < gap_list.size(); g++) begin
         int s;
         int closes;
@@ -368,13 +383,33 @@
               && segments[gap_list[g].first_run].first_word < word_time.size()) begin
             real late;
             late = word_time[segments[gap_list[g].first_run].first_word] - gap_list[g].slot_start - sweep_first_word;
-            if (late > SWEEP_TOLERANCE_NS || late < -SWEEP_TOLERANCE_NS)
+            if (late > core_time(SWEEP_TOLERANCE) || late < -core_time(SWEEP_TOLERANCE))
               fail($sformatf("%s: gap %0d (%s): the first run's first word reached the port %0.1f ns from the time that the first trial measured",
                              what, g, name, late));
           end
+          // so did the second run's, whose slot start comes from its first pair, since channel A
+          // runs on unbroken through the trial; this reaches the trials whose first run gave no word
+          if (segments[s].first_word < word_time.size()) begin
+            real late;
+            late = word_time[segments[s].first_word] - gap_list[g].release_time
+                   - adc_period * real'(segments[s].a0 - gap_list[g].release_index) - sweep_first_word;
+            sweep_checked++;
+            if (sweep_checked == 1 || late < sweep_earliest)
+              sweep_earliest = late;
+            if (sweep_checked == 1 || late > sweep_latest)
+              sweep_latest = late;
+            if (late > core_time(SWEEP_TOLERANCE) || late < -core_time(SWEEP_TOLERANCE))
+              fail($sformatf("%s: gap %0d (%s): the second run's first word reached the port %0.1f ns from the time that the first trial measured",
+                             what, g, name, late));
+          end else begin
+            fail($sformatf("%s: gap %0d (%s): the second run gave no word", what, g, name));
+          end
         end
         missed_before = gap_list[g].gap_missed;
       end
+      if (sweep_checked > 0)
+        $display("%s: the second runs of %0d sweep trials gave their first word %0.1f to %0.1f ns from the first trial's time",
+                 what, sweep_checked, sweep_earliest, sweep_latest);
       check_open_reads(what);
     endtask
 
@@ -392,7 +427,7 @@
       ready_mode = READY_HIGH;
       adc_free_run();
       adc_quiet_point();
-      #(CORE_RESET_MIN);
+      #(core_reset_min);
       vif.core_rst_n_drive = 1'b1;
       vif.presetn_drive = 1'b1;
       clear_ledger();
@@ -401,12 +436,12 @@
       gap_group("power-up");
       gap_trigger($realtime);
       gap_list[0].inexact = 1'b1;
-      #(100.0);
+      #(adc_time(100.0));
       adc_quiet_point();
       vif.adc_a_rst_n_drive = 1'b1;
       grid_base = vif.adc_index[0] + 2;
       vif.checks_on = 1'b1;
-      hold = 500.0 + real'(test_random.range(700));
+      hold = adc_time(500.0 + real'(test_random.range(700)));
       fork
         #(hold);
         gap_check_held("power-up, ADC B in reset");
@@ -442,6 +477,7 @@
     // its value from before the loop once the loop has ended (runs/restart_gap_sweep.rst).
     task automatic gap_sweep_release(longint base, output real slot_start);
       longint place;
+      int last;
       do begin
         adc_quiet_point();
         place = ((vif.adc_index[0] - base) % 16 + 16) % 16;
@@ -449,8 +485,11 @@
       if (place < 4 || place > 7)
         fail($sformatf("sweep: the release is %0d samples into its slot, not 4 to 7", place));
       vif.adc_b_rst_n_drive = 1'b1;
-      slot_start = $realtime + ADC_PERIOD * real'(16 - place);
+      slot_start = $realtime + adc_period * real'(16 - place);
       gap_min_b = vif.adc_index[1] + 2;
+      last = gap_list.size() - 1;
+      gap_list[last].release_index = vif.adc_index[0];
+      gap_list[last].release_time = $realtime;
     endtask
 
     // Counts the core cycles from start on in which phs_ready is low, while sweep_watching is set
@@ -487,11 +526,11 @@
         gap_group(name);
         last = gap_list.size() - 1;
         adc_quiet_point();
-        gap_trigger($realtime + 60.0);
+        gap_trigger($realtime + core_time(60.0));
         vif.adc_b_rst_n_drive = 1'b0;
-        #(ADC_RESET_MIN);
+        #(adc_reset_min);
         gap_sweep_release(base, slot_start);
-        #(100.0);
+        #(adc_time(100.0));
         new_searched_segment({name, ", first run"}, -1, gap_low);
         segments[segments.size() - 1].placed = 1'b1;
         segments[segments.size() - 1].min_b = gap_min_b;
@@ -514,12 +553,13 @@
         end else begin
           gap_list[last].first_run = segments.size() - 1;
           gap_list[last].slot_start = slot_start;
-          target = slot_start + first_word + SWEEP_FIRST_NS + SWEEP_STEP_NS - SWEEP_STEP_NS * real'(trial);
+          target = slot_start + first_word + core_time(SWEEP_FIRST) + core_time(SWEEP_STEP)
+                   - core_time(SWEEP_STEP) * real'(trial);
           if (target > $realtime)
             #(target - $realtime);
           gap_low = vif.adc_index[0];
           vif.adc_b_rst_n_drive = 1'b0;
-          #(ADC_RESET_MIN);
+          #(adc_reset_min);
           adc_quiet_point();
           vif.adc_b_rst_n_drive = 1'b1;
           gap_min_b = vif.adc_index[1] + 2;
@@ -581,9 +621,9 @@
       // joined: a host restart while ADC B is held in reset, then both ADC resets overlapping
       gap_group("host restart during an ADC B reset");
       adc_quiet_point();
-      gap_trigger($realtime + 60.0);
+      gap_trigger($realtime + core_time(60.0));
       vif.adc_b_rst_n_drive = 1'b0;
-      #(ADC_RESET_MIN);
+      #(adc_reset_min);
       gap_host_restart("host restart during an ADC B reset");
       gap_state("host restart during an ADC B reset", state);
       if (!state[STATE_ADC_B_RST] || !state[STATE_RESTARTING])
@@ -600,7 +640,7 @@
       fork
         gap_adc_reset(0, "ADC A and B resets overlapping");
         begin
-          #(40.0);
+          #(adc_time(40.0));
           gap_adc_reset(1, "ADC A and B resets overlapping");
         end
       join
@@ -651,7 +691,7 @@
       adc_free_run();
       flow_for(10);
       ready_mode = READY_LOW;
-      #(20.0 * SAMPLE_TIME);
+      #(20.0 * sample_time);
       ready_mode = READY_HIGH;
       flow_for(12);
       reg_read(ADDR_OUTPUT_DROPS, drops);
@@ -679,7 +719,7 @@
       last = gap_list.size() - 1;
       late = 0;
       for (int w = 0; w < words.size(); w++)
-        if (word_time[w] > gap_list[last].opened + 100.0 && word_time[w] < gap_second)
+        if (word_time[w] > gap_list[last].opened + core_time(100.0) && word_time[w] < gap_second)
           late++;
       if (late != 0)
         fail($sformatf("%s: %0d words reached the east port between the two triggers, so the case is not back to back", what, late));
diff --git a/tb/pcmp_bench_pkg.sv b/tb/pcmp_bench_pkg.sv
index ddb405a..3e224ec 100644
--- a/tb/pcmp_bench_pkg.sv
+++ b/tb/pcmp_bench_pkg.sv
@@ -3,6 +3,54 @@
 package pcmp_bench_pkg;
   import pcmp_tb_pkg::*;
 
+  // Clock periods of a run. +period_ns sets the core clock (the sign-off adds it to every run), and
+  // +adc_a_period_ns, +adc_b_period_ns, +pclk_period_ns and +scan_period_ns the others. Each
+  // defaults to the specification's period.
+  localparam real CORE_DEFAULT_NS = 12.121;
+  localparam real ADC_DEFAULT_NS  = 12.5;
+  localparam real PCLK_DEFAULT_NS = 20.0;
+  localparam real SCAN_DEFAULT_NS = 50.0;
+
+  typedef struct {
+    real core;
+    real adc_a;
+    real adc_b;
+    real pclk;
+    real scan;
+  } clock_periods_t;
+
+  function automatic clock_periods_t clock_periods();
+    clock_periods_t periods;
+    if (!$value$plusargs("period_ns=%f", periods.core))
+      periods.core = CORE_DEFAULT_NS;
+    if (!$value$plusargs("adc_a_period_ns=%f", periods.adc_a))
+      periods.adc_a = ADC_DEFAULT_NS;
+    if (!$value$plusargs("adc_b_period_ns=%f", periods.adc_b))
+      periods.adc_b = ADC_DEFAULT_NS;
+    if (!$value$plusargs("pclk_period_ns=%f", periods.pclk))
+      periods.pclk = PCLK_DEFAULT_NS;
+    if (!$value$plusargs("scan_period_ns=%f", periods.scan))
+      periods.scan = SCAN_DEFAULT_NS;
+    return periods;
+  endfunction
+
+  // The largest ratio of a period to its default, and at least 1
+  function automatic real clock_stretch(clock_periods_t periods);
+    real stretch;
+    stretch = 1.0;
+    if (periods.core / CORE_DEFAULT_NS > stretch)
+      stretch = periods.core / CORE_DEFAULT_NS;
+    if (periods.adc_a / ADC_DEFAULT_NS > stretch)
+      stretch = periods.adc_a / ADC_DEFAULT_NS;
+    if (periods.adc_b / ADC_DEFAULT_NS > stretch)
+      stretch = periods.adc_b / ADC_DEFAULT_NS;
+    if (periods.pclk / PCLK_DEFAULT_NS > stretch)
+      stretch = periods.pclk / PCLK_DEFAULT_NS;
+    if (periods.scan / SCAN_DEFAULT_NS > stretch)
+      stretch = periods.scan / SCAN_DEFAULT_NS;
+    return stretch;
+  endfunction
+
   // A random stream of the bench's own (SplitMix64), seeded from +seed and a stream number. The
   // simulator's $urandom is one stream shared by every process, the SRAM model's undefined reads
   // among them, so its values at a given draw depend on how often the design clocks the macros.
@@ -42,15 +90,45 @@ package pcmp_bench_pkg;
   endclass
 
   class pcmp_bench;
-    localparam real ADC_PERIOD     = 12.5;
-    localparam real PCLK_PERIOD    = 20.0;
-    localparam real CORE_RESET_MIN = 160.0;
-    localparam real PRESET_MIN     = 160.0;
-    localparam real ADC_RESET_MIN  = 100.0;
-    localparam real SAMPLE_TIME    = 200.0;
     localparam int  APB_TIMEOUT    = 4000;
     localparam logic [31:0] NCO_STEP_VALUE = 32'h2345_6789;
 
+    // Times of the run, from its clock periods. adc_period is channel A's, which places the slots;
+    // a sample time is 16 pairs of the slower channel. The minimum reset lengths are the
+    // interface's: 8 pclk cycles for the core reset and presetn, 8 cycles of the slower ADC clock
+    // for an ADC reset.
+    clock_periods_t periods;
+    real         adc_period;
+    real         adc_b_period;
+    real         pclk_period;
+    real         sample_time;
+    real         core_reset_min;
+    real         preset_min;
+    real         adc_reset_min;
+
+    function automatic void set_times();
+      real slower;
+      periods = clock_periods();
+      adc_period = periods.adc_a;
+      adc_b_period = periods.adc_b;
+      pclk_period = periods.pclk;
+      slower = (adc_period > adc_b_period) ? adc_period : adc_b_period;
+      sample_time = 16.0 * slower;
+      core_reset_min = 8.0 * pclk_period;
+      preset_min = 8.0 * pclk_period;
+      adc_reset_min = 8.0 * slower;
+    endfunction
+
+    // A time given at the specification's core clock (or ADC clock), scaled to the run's, for waits
+    // and margins that the core's cycles (or the ADC samples) pace
+    function automatic real core_time(real at_default);
+      return at_default * (periods.core / CORE_DEFAULT_NS);
+    endfunction
+
+    function automatic real adc_time(real at_default);
+      return at_default * (adc_period / ADC_DEFAULT_NS);
+    endfunction
+
     virtual pcmp_tb_if vif;
     string       test;
     int unsigned seed;
@@ -64,6 +142,7 @@ package pcmp_bench_pkg;
     function new(virtual pcmp_tb_if bus);
       vif = bus;
       failures = 0;
+      set_times();
     endfunction
 
     // Reporting
@@ -99,6 +178,8 @@ package pcmp_bench_pkg;
     // A point far from every edge of both running ADC clocks. A reset that starts or ends
     // on an ADC edge would leave it open which edge is the first after it, and the bench
     // counts those edges.
+    // In the instrument both ADC clocks come from one reference. A run that gives them different
+    // periods takes the middle of the longer of the two gaps after the B edge.
     task automatic adc_quiet_point();
       realtime edge_a;
       realtime offset;
@@ -106,10 +187,10 @@ package pcmp_bench_pkg;
       edge_a = $realtime;
       @(posedge vif.adc_b_clk);
       offset = $realtime - edge_a;
-      if (ADC_PERIOD - offset > offset)
-        #((ADC_PERIOD - offset) / 2.0);
+      if (adc_period - offset > offset + (adc_b_period - adc_period))
+        #((adc_period - offset) / 2.0);
       else
-        #(ADC_PERIOD - offset / 2.0);
+        #(adc_b_period - offset / 2.0 + (adc_period - adc_b_period) / 2.0);
     endtask
 
     // Both stop at the same index, so that every sample written has its partner
@@ -310,6 +391,7 @@ package pcmp_bench_pkg;
     task automatic apb_transfer(bit write, logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                                 bit immediate = 1'b0);
       int cycles;
+      bit ended;
       apb_aborted = 1'b0;
       apb_error = 1'b0;
       apb_rdata = 'x;
@@ -333,24 +415,23 @@ package pcmp_bench_pkg;
         return;
       end
       vif.penable_drive = 1'b1;
-      forever begin
+      // a checked loop, since the simulator can read a local stale after a loop left by break
+      do begin
         @(posedge vif.pclk);
         cycles++;
+        ended = 1'b1;
         if (vif.presetn !== 1'b1) begin
           apb_aborted = 1'b1;
-          break;
-        end
-        if (vif.pready === 1'b1) begin
+        end else if (vif.pready === 1'b1) begin
           apb_rdata = vif.prdata;
           apb_error = vif.pslverr;
-          break;
-        end
-        if (cycles > APB_TIMEOUT) begin
+        end else if (cycles > APB_TIMEOUT) begin
           fail($sformatf("APB %s of %h never completed", write ? "write" : "read", address));
           apb_aborted = 1'b1;
-          break;
+        end else begin
+          ended = 1'b0;
         end
-      end
+      end while (!ended);
       apb_cycles = cycles;
       apb_idle();
     endtask
@@ -414,7 +495,7 @@ package pcmp_bench_pkg;
     task automatic wait_restart_done(string what);
       logic [31:0] state;
       int polls;
-      #1000;
+      #(core_time(1000.0));
       polls = 0;
       forever begin
         read_state(state);
@@ -435,7 +516,7 @@ package pcmp_bench_pkg;
       ready_mode_t mode;
       mode = ready_mode;
       ready_mode = READY_HIGH;
-      #2000;
+      #(core_time(2000.0));
       polls = 0;
       forever begin
         read_state(state);
@@ -885,10 +966,10 @@ package pcmp_bench_pkg;
       vif.presetn_drive = 1'b0;
       vif.adc_a_rst_n_drive = 1'b0;
       vif.adc_b_rst_n_drive = 1'b0;
-      #(ADC_RESET_MIN);
+      #(adc_reset_min);
       vif.adc_a_rst_n_drive = 1'b1;
       vif.adc_b_rst_n_drive = 1'b1;
-      #(CORE_RESET_MIN - ADC_RESET_MIN);
+      #(core_reset_min - adc_reset_min);
       vif.core_rst_n_drive = 1'b1;
       vif.presetn_drive = 1'b1;
       clear_ledger();
@@ -968,7 +1049,7 @@ package pcmp_bench_pkg;
       vif.adc_index[1] = 0;
       vif.adc_stop_at[0] = -1;
       vif.adc_stop_at[1] = -1;
-      adc_start_delay = real'(test_random.range(12400, 100)) / 1000.0;
+      adc_start_delay = adc_period * real'(test_random.range(12400, 100)) / 12500.0;
       ready_mode = READY_HIGH;
       stall_left = 0;
       drain_left = 0;
@@ -989,6 +1070,11 @@ package pcmp_bench_pkg;
         stream_monitor();
       join_none
       $display("test %s, seed %0d", test, seed);
+      $display("clock periods: core %0.3f ns, ADC A %0.3f ns, ADC B %0.3f ns, pclk %0.3f ns, scan_clk %0.3f ns",
+               periods.core, periods.adc_a, periods.adc_b, periods.pclk, periods.scan);
+      if (periods.core <= 0.0 || periods.adc_a <= 0.0 || periods.adc_b <= 0.0 || periods.pclk <= 0.0
+          || periods.scan <= 0.0)
+        fail("a clock period is not positive");
 
       // The resets fall after the start, so that a two-state start with a reset already low
       // still sees the edge that its asynchronous reset waits for
diff --git a/tb/pcmp_bench_tests.svh b/tb/pcmp_bench_tests.svh
index 6deb854..a75a80e 100644
--- a/tb/pcmp_bench_tests.svh
+++ b/tb/pcmp_bench_tests.svh
@@ -5,14 +5,14 @@
     localparam logic [35:0] BELOW_2_36 = 36'h0_0000_0000 - 36'd40;
 
     task automatic flow_for(int sample_times);
-      #(SAMPLE_TIME * real'(sample_times));
+      #(sample_time * real'(sample_times));
     endtask
 
     task automatic wait_samples(int count);
       int polls;
       polls = 0;
       while (taken_count < count) begin
-        #(SAMPLE_TIME);
+        #(sample_time);
         polls++;
         if (polls > 4 * count + 100) begin
           fail($sformatf("the engine took %0d samples, waiting for %0d", taken_count, count));
@@ -44,7 +44,7 @@
       new_searched_segment(what, count, low);
       segments[segments.size() - 1].min_a = min_a;
       segments[segments.size() - 1].min_b = min_b;
-      #(4.0 * SAMPLE_TIME);
+      #(4.0 * sample_time);
       close_search_window();
     endtask
 
@@ -97,9 +97,9 @@
       flow_for(40);
 
       // ADC A, then ADC B
-      adc_reset(0, ADC_RESET_MIN, "ADC A reset");
+      adc_reset(0, adc_reset_min, "ADC A reset");
       flow_for(30);
-      adc_reset(1, ADC_RESET_MIN, "ADC B reset");
+      adc_reset(1, adc_reset_min, "ADC B reset");
       flow_for(30);
       check_overflows("after the ADC resets");
 
@@ -109,9 +109,9 @@
         apb_transfer(1'b0, ADDR_NCO_STEP, 32'd0, 4'h0);
         begin
           wait_pclk(3);
-          #(random_fraction(PCLK_PERIOD));
+          #(random_fraction(pclk_period));
           vif.presetn_drive = 1'b0;
-          #(PRESET_MIN);
+          #(preset_min);
           vif.presetn_drive = 1'b1;
         end
       join
@@ -132,11 +132,11 @@
       // Core reset alone: errors during it, registers and bins cleared after it
       adc_free_run();
       flow_for(10);
-      #(random_fraction(PCLK_PERIOD));
+      #(random_fraction(pclk_period));
       fork
         begin
           vif.core_rst_n_drive = 1'b0;
-          #(CORE_RESET_MIN);
+          #(core_reset_min);
           vif.core_rst_n_drive = 1'b1;
           low = vif.adc_index[0];
           clear_ledger();
@@ -172,10 +172,10 @@
       vif.presetn_drive = 1'b0;
       vif.adc_a_rst_n_drive = 1'b0;
       vif.adc_b_rst_n_drive = 1'b0;
-      #(ADC_RESET_MIN);
+      #(adc_reset_min);
       vif.adc_a_rst_n_drive = 1'b1;
       vif.adc_b_rst_n_drive = 1'b1;
-      #(CORE_RESET_MIN - ADC_RESET_MIN);
+      #(core_reset_min - adc_reset_min);
       vif.core_rst_n_drive = 1'b1;
       vif.presetn_drive = 1'b1;
       low = vif.adc_index[0];
@@ -225,9 +225,9 @@
           begin
             @(posedge vif.pclk);
             repeat (cycle) @(posedge vif.pclk);
-            #(random_fraction(PCLK_PERIOD));
+            #(random_fraction(pclk_period));
             vif.presetn_drive = 1'b0;
-            #(PRESET_MIN);
+            #(preset_min);
             vif.presetn_drive = 1'b1;
           end
         join
@@ -258,9 +258,9 @@
           begin
             @(posedge vif.pclk);
             repeat (cycle) @(posedge vif.pclk);
-            #(random_fraction(PCLK_PERIOD));
+            #(random_fraction(pclk_period));
             vif.presetn_drive = 1'b0;
-            #(PRESET_MIN);
+            #(preset_min);
             vif.presetn_drive = 1'b1;
           end
         join
@@ -295,9 +295,9 @@
             apb_transfer(1'b1, ADDR_HALF, {31'd0, half}, 4'hF);
           begin
             wait_pclk(6);
-            #(random_fraction(PCLK_PERIOD));
+            #(random_fraction(pclk_period));
             vif.presetn_drive = 1'b0;
-            #(PRESET_MIN);
+            #(preset_min);
             vif.presetn_drive = 1'b1;
           end
         join
@@ -308,7 +308,7 @@
           fail($sformatf("read of ID after presetn during a waiting access: %h, error %b", apb_rdata, apb_error));
         reg_expect(ADDR_NCO_STEP, 32'hFFFF_FFFF, nco_step, "NCO_STEP after presetn during a waiting access");
         wait_swap_done("after presetn during a waiting access");
-        #2000;
+        #(core_time(2000.0));
         wait_swap_done("after presetn during a waiting access");
         reg_read(ADDR_HALF, value);
         half = first_half;
@@ -343,9 +343,9 @@
             begin
               @(posedge vif.pclk);
               repeat (cycle) @(posedge vif.pclk);
-              #(random_fraction(PCLK_PERIOD));
+              #(random_fraction(pclk_period));
               vif.core_rst_n_drive = 1'b0;
-              #(CORE_RESET_MIN);
+              #(core_reset_min);
               vif.core_rst_n_drive = 1'b1;
               low = vif.adc_index[0];
               clear_ledger();
@@ -361,7 +361,7 @@
           if (apb_aborted || (!apb_error && apb_rdata !== 32'd0))
             fail($sformatf("first read after the core reset in cycle %0d: NCO_STEP %h, error %b",
                            cycle, apb_rdata, apb_error));
-          #1000;
+          #(core_time(1000.0));
           reg_expect(ADDR_NCO_STEP, 32'hFFFF_FFFF, 32'd0, $sformatf("NCO_STEP after the core reset in cycle %0d", cycle));
           reg_expect(ADDR_CONTROL, 32'h0000_0003, 32'd0, "CONTROL after the core reset");
           reg_expect(ADDR_HALF, 32'h0000_0301, 32'h0000_0200, "HALF after the core reset");
@@ -399,7 +399,7 @@
         adc_free_run();
         wait_samples(position);
         repeat (round) @(posedge vif.adc_a_clk);
-        adc_reset((round == 7) ? 2 : round % 2, ADC_RESET_MIN, $sformatf("ADC reset in round %0d", round));
+        adc_reset((round == 7) ? 2 : round % 2, adc_reset_min, $sformatf("ADC reset in round %0d", round));
         read_wide(ADDR_RESTART_COUNT_LO, count);
         if (count <= burst)
           fail($sformatf("round %0d: the restart (count %0d) came before the burst sample %0d was done", round, count, burst));
@@ -615,9 +615,9 @@
       adc_free_run();
       flow_for(20);
       for (int i = 0; i < 3; i++) begin
-        #(random_fraction(SAMPLE_TIME));
+        #(random_fraction(sample_time));
         ready_mode = READY_LOW;
-        #(7.0 * SAMPLE_TIME);
+        #(7.0 * sample_time);
         ready_mode = READY_HIGH;
         flow_for(12);
       end
@@ -633,7 +633,7 @@
         low = vif.adc_index[0];
         if (kind == 0) begin
           reg_write(ADDR_CONTROL, control | (32'd1 << CONTROL_RESTART));
-          #(600);
+          #(core_time(600.0));
           if (vif.phs_valid !== 1'b1 || vif.phs_data !== offered)
             fail("the offered word changed during a restart");
           ready_mode = READY_HIGH;
@@ -642,10 +642,10 @@
           longint release_a;
           adc_quiet_point();
           vif.adc_a_rst_n_drive = 1'b0;
-          #(ADC_RESET_MIN);
+          #(adc_reset_min);
           vif.adc_a_rst_n_drive = 1'b1;
           release_a = vif.adc_index[0];
-          #(600);
+          #(core_time(600.0));
           if (vif.phs_valid !== 1'b1 || vif.phs_data !== offered)
             fail("the offered word changed during an ADC reset");
           ready_mode = READY_HIGH;
@@ -665,7 +665,7 @@
       flow_for(10);
       first = words.size();
       ready_mode = READY_LOW;
-      #(20.0 * SAMPLE_TIME);
+      #(20.0 * sample_time);
       ready_mode = READY_HIGH;
       flow_for(20);
       pause_and_drain("long stall");
@@ -784,12 +784,12 @@
         earlier = (round == 2) ? 32'd26 : 32'd0;
         if (round == 2) begin
           adc_offer(8);
-          #500;
+          #(core_time(500.0));
         end
         vif.adc_stop_at[channel] = vif.adc_index[channel] + 40;
         vif.adc_run[channel] = 1'b1;
         wait (!vif.adc_run[channel]);
-        #500;
+        #(core_time(500.0));
         reg_expect(counter, 32'h0000_FFFF, earlier + 32'd24, "overflow count after 40 samples into a stopped pairing");
         reg_expect(ADDR_STATUS, 32'h0000_0003, 32'(1 << channel), "STATUS overflow bit");
         reg_write(ADDR_STATUS, 32'h0000_003C);
@@ -804,7 +804,7 @@
         vif.adc_stop_at[channel] = vif.adc_index[channel] + 2;
         vif.adc_run[channel] = 1'b1;
         wait (!vif.adc_run[channel]);
-        #500;
+        #(core_time(500.0));
         reg_expect(counter, 32'h0000_FFFF, earlier + 32'd26, "overflow count after two samples on the resumed clock");
         reg_expect(ADDR_STATUS, 32'h0000_0003, 32'(1 << channel), "STATUS overflow bit after the resumed clock");
         reg_write(ADDR_STATUS, 32'(1 << channel));
@@ -815,7 +815,7 @@
 
       // an ADC reset clears its overflow count
       adc_free_run();
-      adc_reset(0, ADC_RESET_MIN, "ADC A reset after the overflow");
+      adc_reset(0, adc_reset_min, "ADC A reset after the overflow");
       reg_expect(ADDR_FIFO_A_OVERFLOWS, 32'h0000_FFFF, 32'd0, "FIFO_A_OVERFLOWS after an ADC A reset");
       reg_expect(ADDR_FIFO_B_OVERFLOWS, 32'h0000_FFFF, 32'd26, "FIFO_B_OVERFLOWS after an ADC A reset");
       flow_for(10);
@@ -902,9 +902,9 @@
       // core reset with the ADC clocks running; its words are not compared
       adc_free_run();
       flow_for(2);
-      #(random_fraction(PCLK_PERIOD));
+      #(random_fraction(pclk_period));
       vif.core_rst_n_drive = 1'b0;
-      #(CORE_RESET_MIN);
+      #(core_reset_min);
       vif.core_rst_n_drive = 1'b1;
       clear_ledger();
       new_searched_segment("after the core reset", -1, vif.adc_index[0]);
@@ -1040,11 +1040,11 @@
       apb_idle();
       ready_mode = READY_HIGH;
       adc_free_run();
-      #(CORE_RESET_MIN + random_fraction(ADC_PERIOD));
+      #(core_reset_min + random_fraction(adc_period));
       vif.core_rst_n_drive = 1'b1;
       vif.presetn_drive = 1'b1;
       clear_ledger();
-      #(40.0);
+      #(adc_time(40.0));
       adc_quiet_point();
       vif.adc_a_rst_n_drive = 1'b1;
       vif.adc_b_rst_n_drive = 1'b1;
@@ -1078,10 +1078,10 @@
         adc_pause();
       polls = 0;
       while (words.size() < count && polls < 400) begin
-        #(SAMPLE_TIME);
+        #(sample_time);
         polls++;
       end
-      #(4.0 * SAMPLE_TIME);
+      #(4.0 * sample_time);
       if (longint'(words.size()) != count)
         fail($sformatf("case %s: %0d east-port words, expected %0d", name, words.size(), count));
       choose_case_taps(name);
@@ -1094,12 +1094,12 @@
         @(posedge vif.adc_a_clk);
       else
         @(posedge vif.adc_b_clk);
-      #(ADC_PERIOD / 2.0);
+      #(((channel == 0) ? adc_period : adc_b_period) / 2.0);
       if (channel == 0)
         vif.adc_a_rst_n_drive = 1'b0;
       else
         vif.adc_b_rst_n_drive = 1'b0;
-      #(ADC_RESET_MIN);
+      #(adc_reset_min);
       if (channel == 0)
         vif.adc_a_rst_n_drive = 1'b1;
       else
@@ -1114,6 +1114,10 @@
       logic [31:0] status;
       logic [31:0] state;
       int length;
+      int cut;
+      int attempts;
+      int polls;
+      bit done;
 
       // The response is cut one pclk cycle before pready, when the acknowledge is already on its
       // way through the synchronizer, so that the core has carried the write out. A write of
@@ -1131,20 +1135,45 @@
         vif.adc_stop_at[1] = -1;
         vif.adc_run[1] = 1'b1;
         @(posedge vif.adc_b_clk);
-        #(ADC_PERIOD / 2.0);
+        #(adc_b_period / 2.0);
         vif.adc_b_rst_n_drive = 1'b0;
       end
-      fork
-        apb_transfer(1'b1, ADDR_CONTROL, control | (32'd1 << CONTROL_RESTART), 4'hF);
-        begin
-          @(posedge vif.pclk);
-          repeat (length - 1) @(posedge vif.pclk);
-          #(PCLK_PERIOD / 4.0);
-          vif.presetn_drive = 1'b0;
-          #(PRESET_MIN);
-          vif.presetn_drive = 1'b1;
+      // The interface fixes the access's length only at the specified clocks. At others the
+      // acknowledge's synchronizer can take the RESTART write a pclk cycle shorter than the CONTROL
+      // write, so a write that ends before the cut has asked for a plain restart: that restart is
+      // let finish and its sticky bit cleared, and the cut comes a cycle earlier.
+      cut = length - 1;
+      attempts = 0;
+      do begin
+        fork
+          apb_transfer(1'b1, ADDR_CONTROL, control | (32'd1 << CONTROL_RESTART), 4'hF);
+          begin
+            @(posedge vif.pclk);
+            repeat (cut) @(posedge vif.pclk);
+            #(pclk_period / 4.0);
+            vif.presetn_drive = 1'b0;
+            #(preset_min);
+            vif.presetn_drive = 1'b1;
+          end
+        join
+        attempts++;
+        done = apb_aborted;
+        if (!done && attempts < 3 && cut > 1) begin
+          if (!joined) begin
+            polls = 0;
+            do begin
+              read_state(state);
+              polls++;
+            end while (state[STATE_RESTARTING] && polls < 800);
+            if (state[STATE_RESTARTING])
+              fail({"case ", name, ": the restart of a RESTART write that ended before the cut did not end"});
+            reg_write(ADDR_STATUS, 32'd1 << STATUS_RESTARTED);
+            reg_expect(ADDR_STATUS, 32'd1 << STATUS_RESTARTED, 32'd0,
+                       {"case ", name, ": STATUS bit 6 after the restart of a RESTART write that ended before the cut"});
+          end
+          cut--;
         end
-      join
+      end while (!done && attempts < 3 && cut > 0);
       if (!apb_aborted)
         fail({"case ", name, ": presetn did not take the response of the RESTART write away"});
 
@@ -1159,7 +1188,7 @@
       reg_write(ADDR_CONTROL, control | (32'd1 << CONTROL_RESTART));
       if (joined) begin
         @(posedge vif.adc_b_clk);
-        #(ADC_PERIOD / 2.0);
+        #(adc_b_period / 2.0);
         vif.adc_b_rst_n_drive = 1'b1;
         vif.adc_stop_at[1] = vif.adc_index[1] + 2;
         wait (!vif.adc_run[1]);
@@ -1190,7 +1219,7 @@
       case_stream(16 * longint'(argument[47:40]), offset);
       polls = 0;
       while (words.size() < target && polls < 400) begin
-        #(SAMPLE_TIME / 4.0);
+        #(sample_time / 4.0);
         polls++;
       end
       control[CONTROL_RUN] = 1'b0;
@@ -1214,7 +1243,7 @@
       case_stream(pairs, offset);
       polls = 0;
       while (words.size() < target && polls < 400) begin
-        #(SAMPLE_TIME / 4.0);
+        #(sample_time / 4.0);
         polls++;
       end
       control[CONTROL_RUN] = 1'b0;
@@ -1345,8 +1374,9 @@
             end
           if (mismatches > 4)
             fail($sformatf("case %s check %0d: the host's count differs from the model in %0d bins", name, block, mismatches));
-          $display("case %s check %0d: the host's term count from RESTARTS %0d matches the model in all bins",
-                   name, block, number);
+          if (mismatches == 0)
+            $display("case %s check %0d: the host's term count from RESTARTS %0d matches the model in all bins",
+                     name, block, number);
         end
       end
     endtask
diff --git a/tb/pcmp_tb.sv b/tb/pcmp_tb.sv
index 3e59f7d..558fea6 100644
--- a/tb/pcmp_tb.sv
+++ b/tb/pcmp_tb.sv
@@ -4,13 +4,8 @@
 module pcmp_tb;
   import pcmp_bench_pkg::*;
 
-  localparam real ADC_PERIOD  = 12.5;
-  localparam real PCLK_PERIOD = 20.0;
-  localparam real SCAN_PERIOD = 50.0;
-
   pcmp_tb_if   bus ();
   pcmp_bench   bench;
-  real         core_period;
   bit          finished;
   int          failures;
   logic        scan_clk;
@@ -130,31 +125,35 @@ module pcmp_tb;
   // wakes a process on a write through a virtual interface only after the time step's NBA
   // updates, which would let a clock edge from the class see the data meant for the next.
   initial begin
+    real period;
+    period = clock_periods().adc_a;
     bus.adc_a_clk = 1'b0;
     forever begin
       wait (bus.adc_run[0]);
       bus.adc_a_data = bench.stimulus.sample(0, bus.adc_index[0]);
-      #(ADC_PERIOD / 2.0);
+      #(period / 2.0);
       bus.adc_a_clk = 1'b1;
       bus.adc_index[0] = bus.adc_index[0] + 1;
       if (bus.adc_index[0] == bus.adc_stop_at[0])
         bus.adc_run[0] = 1'b0;
-      #(ADC_PERIOD / 2.0);
+      #(period / 2.0);
       bus.adc_a_clk = 1'b0;
     end
   end
 
   initial begin
+    real period;
+    period = clock_periods().adc_b;
     bus.adc_b_clk = 1'b0;
     forever begin
       wait (bus.adc_run[1]);
       bus.adc_b_data = bench.stimulus.sample(1, bus.adc_index[1]);
-      #(ADC_PERIOD / 2.0);
+      #(period / 2.0);
       bus.adc_b_clk = 1'b1;
       bus.adc_index[1] = bus.adc_index[1] + 1;
       if (bus.adc_index[1] == bus.adc_stop_at[1])
         bus.adc_run[1] = 1'b0;
-      #(ADC_PERIOD / 2.0);
+      #(period / 2.0);
       bus.adc_b_clk = 1'b0;
     end
   end
@@ -209,23 +208,27 @@ module pcmp_tb;
   always @(bus.core_clk or scan_clk or bus.scan_mode)
     bus.stream_clk = bus.scan_mode ? scan_clk : bus.core_clk;
 
-  // Clocks
+  // Clocks, at the periods of the run's arguments (clock_periods)
   initial begin
+    real period;
+    period = clock_periods().core;
     bus.core_clk = 1'b0;
-    if (!$value$plusargs("period_ns=%f", core_period))
-      core_period = 12.121;
-    forever #(core_period / 2.0) bus.core_clk = ~bus.core_clk;
+    forever #(period / 2.0) bus.core_clk = ~bus.core_clk;
   end
 
   initial begin
+    real period;
+    period = clock_periods().pclk;
     bus.pclk = 1'b0;
     #3.1;
-    forever #(PCLK_PERIOD / 2.0) bus.pclk = ~bus.pclk;
+    forever #(period / 2.0) bus.pclk = ~bus.pclk;
   end
 
   initial begin
+    real period;
+    period = clock_periods().scan;
     scan_clk = 1'b0;
-    forever #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;
+    forever #(period / 2.0) scan_clk = ~scan_clk;
   end
 
   initial begin
@@ -243,12 +246,14 @@ module pcmp_tb;
     $finish;
   end
 
-  // Watchdog in simulated time
+  // Watchdog in cycles. +limit_ns gives the limit at the specification's periods, and the watchdog
+  // waits until every clock has made as many cycles as it makes in that time, so that a run on a
+  // slower clock of any kind keeps its margin.
   initial begin
     real limit_ns;
     if (!$value$plusargs("limit_ns=%f", limit_ns))
       limit_ns = 4.0e6;
-    #(limit_ns);
+    #(limit_ns * clock_stretch(clock_periods()));
     if (!finished) begin
       $display("BENCH FAIL: watchdog at %0t, the run did not end", $time);
       $finish;
