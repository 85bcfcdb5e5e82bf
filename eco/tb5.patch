diff --git a/design.json b/design.json
index a485e6b..1796f10 100644
--- a/design.json
+++ b/design.json
@@ -100,7 +100,7 @@
       "+test=scenario +case=restart,two_resets,restart_retry,slot_grid",
       "+test=resets +seed=1",
       "+test=preset_cycles +seed=2",
-      "+test=core_reset_cycles +seed=3",
+      "+test=core_reset_cycles,core_reset_gap +seed=3",
       "+test=adc_reset_burst,overflow_restart +seed=4",
       "+test=counter,long_fill +seed=5 +limit_ns=6000000",
       "+test=swap_burst +seed=6",
diff --git a/tb/pcmp_bench_core_gap.svh b/tb/pcmp_bench_core_gap.svh
new file mode 100644
index 0000000..ff85810
--- /dev/null
+++ b/tb/pcmp_bench_core_gap.svh
@@ -0,0 +1,231 @@
+    // The first gap after a core reset in mid-traffic, included into the class pcmp_bench
+
+    // How a round resets: the core reset alone, all four resets with both ADC resets released
+    // before the core reset ends (as at power-up), or the core reset with the reset of ADC A or of
+    // ADC B released a few periods of its clock after the core reset ends
+    typedef enum int {CORE_ALONE, CORE_JOINT, CORE_A_LATE, CORE_B_LATE} core_gap_kind_t;
+
+    localparam int CORE_GAP_ROUNDS = 10;
+
+    // In the joint rounds the ADC resets end at least this many periods of channel A before the
+    // core reset. An ADC reset that ends with the core reset may be seen either way, because the
+    // two synchronizers can release a cycle apart (spec, Slot grid and restart gaps).
+    localparam int CORE_GAP_EARLY = 3;
+
+    // A late ADC reset that is held this many periods of its clock or longer is read in STATE
+    // while it lasts
+    localparam int CORE_GAP_HELD = 24;
+
+    function automatic core_gap_kind_t core_gap_kind(int round);
+      case (round)
+        0, 6: return CORE_JOINT;
+        3, 7, 8: return CORE_A_LATE;
+        4, 9: return CORE_B_LATE;
+        default: return CORE_ALONE;
+      endcase
+    endfunction
+
+    // Periods of the late ADC clock from the end of the core reset to the end of its own reset. Up
+    // to two, the fifth edge after the core reset is the first that its write side takes, and from
+    // three on the third edge after its own reset.
+    function automatic int core_gap_late(int round);
+      case (round)
+        3: return int'(test_random.range(2, 1));
+        4: return int'(test_random.range(6, 1));
+        7, 9: return int'(test_random.range(56, 40));
+        8: return int'(test_random.range(6, 3));
+        default: return 0;
+      endcase
+    endfunction
+
+    // Time of the last rising edge of core_clk, for the phase of each release
+    real         core_edge_time;
+    bit          core_edge_watching;
+
+    task automatic core_edge_watch();
+      forever begin
+        @(posedge vif.core_clk);
+        core_edge_time = $realtime;
+      end
+    endtask
+
+    // The end of a late ADC reset, and the first sample that its write side takes
+    task automatic core_gap_release(core_gap_kind_t kind, inout longint first_a, inout longint first_b);
+      if (kind == CORE_A_LATE) begin
+        vif.adc_a_rst_n_drive = 1'b1;
+        if (vif.adc_index[0] + 2 > first_a)
+          first_a = vif.adc_index[0] + 2;
+      end else begin
+        vif.adc_b_rst_n_drive = 1'b1;
+        if (vif.adc_index[1] + 2 > first_b)
+          first_b = vif.adc_index[1] + 2;
+      end
+    endtask
+
+    // One core reset in mid-traffic, then the host's wait for the first word after it and its read
+    // of the gap registers, then the run's words and the gap against the ports
+    task automatic core_gap_round(int round);
+      core_gap_kind_t kind;
+      string       name;
+      string       late_text;
+      real         length;
+      real         release_at;
+      real         early;
+      real         phase;
+      real         began;
+      real         released;
+      real         read_end;
+      real         late_period;
+      int          late;
+      int          words_before;
+      int          high;
+      int          polls;
+      longint      first_a;
+      longint      first_b;
+      logic [31:0] value;
+      logic [31:0] state;
+
+      kind = core_gap_kind(round);
+      late = core_gap_late(round);
+      length = core_reset_min;
+      if (round == 2 || round == 6 || round == 7 || round == 9)
+        length = core_reset_min + pclk_period * real'(test_random.range(32000, 1000)) / 1000.0;
+      case (kind)
+        CORE_JOINT: late_text = ", all four resets";
+        CORE_A_LATE: late_text = $sformatf(", ADC A released %0d periods after it", late);
+        CORE_B_LATE: late_text = $sformatf(", ADC B released %0d periods after it", late);
+        default: late_text = "";
+      endcase
+      late_period = (kind == CORE_B_LATE) ? adc_b_period : adc_period;
+      name = $sformatf("core reset round %0d (%0.1f ns%s)", round, length, late_text);
+
+      // the data path runs with its first gap closed
+      ready_mode = READY_HIGH;
+      adc_free_run();
+      words_before = words.size();
+      flow_for(int'(test_random.range(6, 2)));
+      #(random_fraction(sample_time));
+      reg_read(ADDR_RESTART_GAP, value);
+      if (value[GAP_OPEN] || words.size() < words_before + 2)
+        fail($sformatf("%s: before the reset RESTART_GAP is %h and %0d words came, so the data path was not running with its gap closed",
+                       name, value, words.size() - words_before));
+
+      // The release falls a drawn whole number of channel A periods after a point away from the
+      // ADC edges, so that it lies away from them too and takes every phase of the core clock.
+      adc_quiet_point();
+      release_at = $realtime + adc_period * real'(int'($ceil(length / adc_period)) + int'(test_random.range(31)));
+      #(release_at - length - $realtime);
+      vif.core_rst_n_drive = 1'b0;
+      if (kind == CORE_JOINT) begin
+        vif.presetn_drive = 1'b0;
+        vif.adc_a_rst_n_drive = 1'b0;
+        vif.adc_b_rst_n_drive = 1'b0;
+        high = int'($floor((length - adc_reset_min) / adc_period));
+        if (high < CORE_GAP_EARLY)
+          fail($sformatf("%s: the core reset is too short to end the ADC resets %0d periods before it", name, CORE_GAP_EARLY));
+        early = adc_period * real'(test_random.range(high, CORE_GAP_EARLY));
+        #(length - early);
+        vif.adc_a_rst_n_drive = 1'b1;
+        vif.adc_b_rst_n_drive = 1'b1;
+        #(early);
+      end else begin
+        if (kind == CORE_A_LATE)
+          vif.adc_a_rst_n_drive = 1'b0;
+        if (kind == CORE_B_LATE)
+          vif.adc_b_rst_n_drive = 1'b0;
+        #(length);
+      end
+      vif.core_rst_n_drive = 1'b1;
+      vif.presetn_drive = 1'b1;
+      phase = $realtime - core_edge_time;
+
+      // A write side takes its first sample at the fifth edge after the core reset ends, or at the
+      // third after its own reset ends if that comes later (interface, Resets), and the numbering of
+      // channel A starts there.
+      first_a = vif.adc_index[0] + 4;
+      first_b = vif.adc_index[1] + 4;
+      clear_ledger();
+      gap_list.delete();
+      open_reads.delete();
+      gap_group(name);
+      gap_trigger($realtime);
+      gap_list[0].inexact = (kind == CORE_A_LATE);
+      vif.checks_on = 1'b1;
+      if (late >= CORE_GAP_HELD) begin
+        fork
+          begin
+            #(late_period * real'(late));
+            core_gap_release(kind, first_a, first_b);
+            released = $realtime;
+          end
+          begin
+            gap_state(name, state);
+            read_end = $realtime;
+            expect_value({name, ": STATE bits 6 to 0 while one ADC is in reset after the core reset"}, state[6:0],
+                         7'(1 << ((kind == CORE_A_LATE) ? STATE_ADC_A_RST : STATE_ADC_B_RST)));
+            gap_check_held(name);
+          end
+        join
+        if (read_end >= released)
+          fail($sformatf("%s: the read of STATE ended at %0.1f ns, after the ADC left reset at %0.1f ns", name, read_end,
+                         released));
+      end else if (late > 0) begin
+        #(late_period * real'(late));
+        core_gap_release(kind, first_a, first_b);
+      end
+      grid_base = first_a;
+      new_searched_segment({name, ", first run"}, -1, first_a);
+      segments[0].placed = 1'b1;
+      segments[0].min_a = first_a;
+      segments[0].min_b = first_b;
+      gap_list[0].segment = 0;
+
+      // No restart follows a core reset, and neither ADC is in reset once both have left it
+      // (spec, Restart records). Bit 7 is held to the gap by the open reads.
+      gap_state(name, state);
+      expect_value({name, ": STATE bits 6 to 0 after the reset"}, state[6:0], 7'd0);
+
+      // The host waits until RESTART_GAP.OPEN is 0 and reads the gap. Until then the registers
+      // keep their reset values with OPEN set.
+      polls = 0;
+      do begin
+        began = $realtime;
+        reg_read(ADDR_RESTART_GAP, value);
+        note_open(began, value[GAP_OPEN], {name, ", RESTART_GAP"});
+        if (value[GAP_OPEN])
+          expect_value({name, ": RESTART_GAP while the first gap is open"}, value, 32'h10);
+        polls++;
+      end while (value[GAP_OPEN] && polls < 400);
+      gap_read(name);
+      read_state(state);
+      expect_value({name, ": STATE bits 6 to 0 after the first gap"}, state[6:0], 7'd0);
+      reg_expect(ADDR_STATUS, 32'(1 << STATUS_RESTARTED), 32'd0, {name, ": STATUS bit 6 after the first gap"});
+      $display("%s: released %0.2f ns after a core_clk edge, ADC A numbered from index %0d, B written from %0d, RESTART_GAP %h, GAP_WORD %0d, GAP_MISSED %0d",
+               name, phase, first_a, first_b, gap_list[0].restart_gap, gap_list[0].gap_word, gap_list[0].gap_missed);
+
+      flow_for(4);
+      close_search_window();
+      flow_for(10);
+      check_segments(name);
+      check_gaps(name);
+    endtask
+
+    // Core resets in mid-traffic at the minimum length and longer, alone, with all four resets and
+    // with one ADC reset released after the core reset. A first run from a pause decides
+    // TAPS_PER_BRANCH.
+    task automatic test_core_reset_gap();
+      if (!core_edge_watching) begin
+        core_edge_watching = 1'b1;
+        fork
+          core_edge_watch();
+        join_none
+      end
+      power_on();
+      ready_mode = READY_HIGH;
+      exact_start(1'b0, '0, "core reset gap, first run");
+      adc_offer(16 * 12);
+      drain("core reset gap, first run");
+      check_segments("core reset gap, first run");
+      for (int round = 0; round < CORE_GAP_ROUNDS; round++)
+        core_gap_round(round);
+    endtask
diff --git a/tb/pcmp_bench_pkg.sv b/tb/pcmp_bench_pkg.sv
index d23ad54..c01f009 100644
--- a/tb/pcmp_bench_pkg.sv
+++ b/tb/pcmp_bench_pkg.sv
@@ -1030,6 +1030,7 @@ package pcmp_bench_pkg;
     `include "pcmp_bench_gaps.svh"
     `include "pcmp_bench_decode.svh"
     `include "pcmp_bench_overflow.svh"
+    `include "pcmp_bench_core_gap.svh"
 
     // Run control
     task automatic main();
diff --git a/tb/pcmp_bench_tests.svh b/tb/pcmp_bench_tests.svh
index 3af7df6..95205d4 100644
--- a/tb/pcmp_bench_tests.svh
+++ b/tb/pcmp_bench_tests.svh
@@ -1515,6 +1515,7 @@
         "register_decode": test_register_decode();
         "drop_numbering": test_drop_numbering();
         "overflow_restart": test_overflow_restart();
+        "core_reset_gap": test_core_reset_gap();
         default: fail({"unknown test ", name});
       endcase
     endtask
