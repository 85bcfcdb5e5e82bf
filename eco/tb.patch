diff --git a/design.json b/design.json
index 5160509..752c8e6 100644
--- a/design.json
+++ b/design.json
@@ -97,7 +97,7 @@
     "plusargs": [
       "+test=scenario +case=workload",
       "+test=scenario +case=burst_2p28,burst_2p32,burst_2p36,keep_fill",
-      "+test=scenario +case=restart,two_resets,restart_retry",
+      "+test=scenario +case=restart,two_resets,restart_retry,slot_grid",
       "+test=resets +seed=1",
       "+test=preset_cycles +seed=2",
       "+test=core_reset_cycles +seed=3",
@@ -105,7 +105,7 @@
       "+test=counter,long_fill +seed=5 +limit_ns=6000000",
       "+test=swap_burst +seed=6",
       "+test=big_difference +seed=7",
-      "+test=backpressure +seed=8",
+      "+test=backpressure,restart_gap +seed=8",
       "+test=apb_errors,capture +seed=9"
     ],
     "timescale": "1ns/1ps"
diff --git b/tb/pcmp_bench_gaps.svh b/tb/pcmp_bench_gaps.svh
new file mode 100644
index 0000000..e754a3b
--- /dev/null
+++ b/tb/pcmp_bench_gaps.svh
@@ -0,0 +1,634 @@
+    // Gaps of the east stream after restarts in mid-traffic, included into the class pcmp_bench
+
+    // One gap: the restarts that fell in it, what they did to channel A, and the registers that
+    // the host read once it had closed. times hold when the gap was surely open and when its
+    // first word reached the east port.
+    typedef struct {
+      string       name;
+      int          segment;
+      int          restarts;
+      int          adc_a_resets;
+      longint      lost_low;
+      longint      drops_before;
+      int          first_run;
+      bit          inexact;
+      bit          exact_slots;
+      bit          triggered;
+      real         opened;
+      real         began;
+      logic [31:0] restart_gap;
+      logic [31:0] gap_word;
+      logic [31:0] gap_missed;
+    } gap_t;
+
+    typedef struct {
+      real  began;
+      real  ended;
+      bit   open;
+      string what;
+    } open_read_t;
+
+    gap_t        gap_list [$];
+    open_read_t  open_reads [$];
+    longint      grid_base;
+    longint      gap_low;
+    longint      gap_min_a;
+    longint      gap_min_b;
+    real         gap_second;
+    int          sweep_outcome [2];
+
+    function automatic void note_open(real began, bit open, string what);
+      open_read_t read;
+      read.began = began;
+      read.ended = $realtime;
+      read.open = open;
+      read.what = what;
+      open_reads.push_back(read);
+    endfunction
+
+    task automatic gap_state(string what, output logic [31:0] state);
+      real began;
+      began = $realtime;
+      read_state(state);
+      note_open(began, state[STATE_GAP_OPEN], {what, ", STATE"});
+    endtask
+
+    task automatic gap_registers(string what, output logic [31:0] restart_gap, output logic [31:0] word,
+                                 output logic [31:0] missed);
+      real began;
+      began = $realtime;
+      reg_read(ADDR_RESTART_GAP, restart_gap);
+      note_open(began, restart_gap[GAP_OPEN], {what, ", RESTART_GAP"});
+      reg_read(ADDR_GAP_WORD, word);
+      reg_read(ADDR_GAP_MISSED, missed);
+    endtask
+
+    function automatic void gap_begin(string name, bit exact_slots = 1'b1);
+      gap_t gap;
+      gap.name = name;
+      gap.segment = -1;
+      gap.restarts = 0;
+      gap.adc_a_resets = 0;
+      gap.lost_low = 0;
+      gap.drops_before = 0;
+      gap.first_run = -1;
+      gap.inexact = 1'b0;
+      gap.exact_slots = exact_slots;
+      gap.triggered = 1'b0;
+      gap.began = $realtime;
+      gap.opened = -1.0;
+      gap_list.push_back(gap);
+    endfunction
+
+    // The first trigger of the gap; opened is when the stop has surely reached the core
+    function automatic void gap_trigger(real opened);
+      int last;
+      last = gap_list.size() - 1;
+      if (gap_list[last].triggered)
+        return;
+      gap_list[last].triggered = 1'b1;
+      gap_list[last].began = $realtime;
+      gap_list[last].opened = opened;
+    endfunction
+
+    // While the gap is open the registers keep the values of the gap before, with OPEN at 1
+    task automatic gap_check_held(string what);
+      logic [31:0] restart_gap;
+      logic [31:0] word;
+      logic [31:0] missed;
+      int last;
+      gap_registers(what, restart_gap, word, missed);
+      last = gap_list.size() - 2;
+      if (last < 0)
+        expect_value({what, ": RESTART_GAP, GAP_WORD and GAP_MISSED before the first gap closed"},
+                     {restart_gap, word, missed}, {32'h10, 64'd0});
+      else if (restart_gap[GAP_OPEN])
+        expect_value({what, ": gap registers while the gap is open"}, {restart_gap, word, missed},
+                     {gap_list[last].restart_gap | 32'h10, gap_list[last].gap_word, gap_list[last].gap_missed});
+    endtask
+
+    // An ADC reset at its minimum length on one channel or both, away from the ADC edges
+    task automatic gap_adc_reset(int channel, string what);
+      longint low_a;
+      longint release_a;
+      longint release_b;
+      int last;
+      last = gap_list.size() - 1;
+      adc_quiet_point();
+      low_a = vif.adc_index[0];
+      gap_second = $realtime;
+      gap_trigger($realtime + 60.0);
+      if (channel != 1)
+        vif.adc_a_rst_n_drive = 1'b0;
+      if (channel != 0)
+        vif.adc_b_rst_n_drive = 1'b0;
+      #(ADC_RESET_MIN);
+      if (channel != 1)
+        vif.adc_a_rst_n_drive = 1'b1;
+      if (channel != 0)
+        vif.adc_b_rst_n_drive = 1'b1;
+      release_a = vif.adc_index[0];
+      release_b = vif.adc_index[1];
+      gap_list[last].restarts++;
+      if (channel != 1) begin
+        gap_list[last].adc_a_resets++;
+        gap_list[last].lost_low += release_a + 2 - low_a;
+        gap_list[last].inexact = 1'b1;
+        gap_min_a = release_a + 2;
+      end
+      if (channel != 0)
+        gap_min_b = release_b + 2;
+    endtask
+
+    task automatic gap_host_restart(string what);
+      int last;
+      last = gap_list.size() - 1;
+      gap_second = $realtime;
+      reg_write(ADDR_CONTROL, control | (32'd1 << CONTROL_RESTART));
+      gap_trigger($realtime);
+      gap_list[last].restarts++;
+    endtask
+
+    // Polls STATE until the restart has ended; every read must still show the gap open
+    task automatic gap_wait_restart(string what);
+      logic [31:0] state;
+      int polls;
+      polls = 0;
+      forever begin
+        gap_state(what, state);
+        if (!state[STATE_RESTARTING] && !state[STATE_ADC_A_RST] && !state[STATE_ADC_B_RST])
+          break;
+        polls++;
+        if (polls > 400) begin
+          fail($sformatf("%s: restart never ended (STATE %h)", what, state));
+          break;
+        end
+      end
+    endtask
+
+    // The restarts of the gap have ended: the engine's count places the run that closes it. The
+    // engine also took the words that the output FIFO dropped, which the ledger lacks, so after
+    // a drop the count is taken back by them and the engine is no longer replayed.
+    task automatic gap_restarted(string what);
+      logic [63:0] count;
+      int last;
+      last = gap_list.size() - 1;
+      read_wide(ADDR_RESTART_COUNT_LO, count);
+      if (gap_list[last].drops_before == 0)
+        for (int r = 0; r < gap_list[last].restarts; r++)
+          insert_event(EVENT_RESTART, count);
+      new_searched_segment(what, count - gap_list[last].drops_before, gap_low);
+      segments[segments.size() - 1].min_a = gap_min_a;
+      segments[segments.size() - 1].min_b = gap_min_b;
+      gap_list[last].segment = segments.size() - 1;
+    endtask
+
+    // What the host does: wait until the gap has closed, then read RESTART_GAP, GAP_WORD,
+    // GAP_MISSED and RESTART_GAP again, and repeat if GAPS changed meanwhile
+    task automatic gap_read(string what);
+      logic [31:0] first;
+      logic [31:0] again;
+      logic [31:0] word;
+      logic [31:0] missed;
+      logic [31:0] state;
+      real began;
+      int polls;
+      int last;
+      last = gap_list.size() - 1;
+      polls = 0;
+      do begin
+        began = $realtime;
+        reg_read(ADDR_RESTART_GAP, first);
+        note_open(began, first[GAP_OPEN], {what, ", RESTART_GAP"});
+        polls++;
+      end while (first[GAP_OPEN] && polls < 400);
+      if (first[GAP_OPEN])
+        fail({what, ": the gap never closed"});
+      forever begin
+        reg_read(ADDR_GAP_WORD, word);
+        reg_read(ADDR_GAP_MISSED, missed);
+        reg_read(ADDR_RESTART_GAP, again);
+        if (again[2:0] == first[2:0] || polls > 400)
+          break;
+        first = again;
+        polls++;
+      end
+      gap_list[last].restart_gap = again;
+      gap_list[last].gap_word = word;
+      gap_list[last].gap_missed = missed;
+      gap_state(what, state);
+    endtask
+
+    // A new gap whose triggers start now, from the present ADC A index
+    task automatic gap_group(string name);
+      gap_begin(name);
+      gap_low = vif.adc_index[0];
+      gap_min_a = 0;
+      gap_min_b = 0;
+    endtask
+
+    task automatic gap_close(string name);
+      gap_wait_restart(name);
+      gap_restarted(name);
+      gap_read(name);
+      flow_for(4);
+      close_search_window();
+      flow_for(14);
+    endtask
+
+    // Every register read from the gap's sure opening until its first word reached the port must
+    // show it open, and every read after that word and before the next gap's first trigger closed
+    function automatic void check_open_reads(string what);
+      int checked;
+      int mismatches;
+      checked = 0;
+      mismatches = 0;
+      foreach (open_reads[i]) begin
+        bit known;
+        bit expected;
+        known = 1'b0;
+        expected = 1'b0;
+        for (int g = 0; g < gap_list.size(); g++) begin
+          real closed;
+          real next;
+          if (gap_list[g].segment < 0 || segments[gap_list[g].segment].first_word < 0
+              || segments[gap_list[g].segment].first_word >= word_time.size())
+            continue;
+          closed = word_time[segments[gap_list[g].segment].first_word];
+          next = (g + 1 < gap_list.size()) ? gap_list[g + 1].began : 1.0e30;
+          if (open_reads[i].began >= gap_list[g].opened && open_reads[i].ended < closed) begin
+            known = 1'b1;
+            expected = 1'b1;
+          end else if (open_reads[i].began > closed && open_reads[i].ended < next) begin
+            known = 1'b1;
+            expected = 1'b0;
+          end
+        end
+        if (!known)
+          continue;
+        checked++;
+        if (open_reads[i].open != expected) begin
+          mismatches++;
+          if (mismatches <= 4)
+            fail($sformatf("%s: %s read from %0.1f to %0.1f ns shows the gap %s", what, open_reads[i].what,
+                           open_reads[i].began, open_reads[i].ended, open_reads[i].open ? "open" : "closed"));
+        end
+      end
+      if (mismatches > 4)
+        fail($sformatf("%s: %0d reads of STATE bit 7 or RESTART_GAP.OPEN are wrong", what, mismatches));
+      $display("%s: %0d of %0d reads of the open flag checked, the others overlap an opening or a closing",
+               what, checked, open_reads.size());
+    endfunction
+
+    // The registers of every gap against the slots and word numbers that the ports show. A run's
+    // first pair is a multiple of 16 samples of channel A after the first sample numbered since
+    // the core reset, and a word's number is its place at the east port plus the words dropped
+    // before it (OUTPUT_DROPS). An ADC A reset takes samples that the block cannot number, so
+    // there the bench takes the grid from GAP_MISSED and holds the samples lost to those of the
+    // reset and its first two edges after, plus at most the FIFO's 16 words that it held.
+    localparam int FIFO_WORDS = 16;
+
+    task automatic check_gaps(string what);
+      longint base;
+      longint offset;
+      longint slot;
+      longint first;
+      longint lost;
+      logic [31:0] missed_before;
+      logic [31:0] drops;
+      int closed;
+      resolve_segments(what);
+      rebuild_samples();
+      reg_read(ADDR_OUTPUT_DROPS, drops);
+      if (gap_list.size() > 0 && drops != gap_list[gap_list.size() - 1].drops_before)
+        fail($sformatf("%s: %0d words were dropped at the east port, %0d of them before the last gap", what, drops,
+                       gap_list[gap_list.size() - 1].drops_before));
+      base = grid_base;
+      missed_before = 32'd0;
+      closed = 0;
+      for (int g = 0; g < gap_list.size(); g++) begin
+        int s;
+        int closes;
+        string name;
+        name = gap_list[g].name;
+        s = gap_list[g].segment;
+        closes = 1;
+        if (gap_list[g].first_run >= 0 && s >= 0
+            && segments[s].first_word > segments[gap_list[g].first_run].first_word)
+          closes = 2;
+        closed += closes;
+        expect_value($sformatf("%s: gap %0d (%s) RESTART_GAP", what, g, name), gap_list[g].restart_gap,
+                     {27'd0, 1'b0, gap_list[g].inexact, 3'(closed % 8)});
+        if (s < 0 || !segments[s].exact || segments[s].a0 < 0) begin
+          fail($sformatf("%s: gap %0d (%s): the run that closes it was not placed", what, g, name));
+          continue;
+        end
+        first = segments[s].first_word + gap_list[g].drops_before;
+        expect_value($sformatf("%s: gap %0d (%s) GAP_WORD", what, g, name), gap_list[g].gap_word, first);
+        offset = segments[s].a0 - base;
+        if (gap_list[g].exact_slots) begin
+          if (offset % 16 != 0 || offset < 0)
+            fail($sformatf("%s: gap %0d (%s): the run starts at ADC A index %0d, %0d samples after the first numbered (%0d), not at a slot",
+                           what, g, name, segments[s].a0, offset, base));
+          slot = offset / 16;
+          expect_value($sformatf("%s: gap %0d (%s) GAP_MISSED", what, g, name), gap_list[g].gap_missed, 32'(slot - first));
+        end else begin
+          slot = longint'(gap_list[g].gap_missed) + first;
+          lost = segments[s].a0 - 16 * slot - base;
+          if (lost < gap_list[g].lost_low || lost > gap_list[g].lost_low + FIFO_WORDS * gap_list[g].adc_a_resets)
+            fail($sformatf("%s: gap %0d (%s): GAP_MISSED %0d places the run so that ADC A lost %0d samples, outside %0d to %0d",
+                           what, g, name, gap_list[g].gap_missed, lost, gap_list[g].lost_low,
+                           gap_list[g].lost_low + FIFO_WORDS * gap_list[g].adc_a_resets));
+          else
+            $display("%s: gap %0d (%s): ADC A lost %0d samples, %0d of them held in FIFO A", what, g, name, lost,
+                     lost - gap_list[g].lost_low);
+          base = base + lost;
+        end
+        $display("%s: gap %0d (%s) spans %0d slots in %0d gaps, closed by word %0d in slot %0d, RESTART_GAP %h",
+                 what, g, name, 32'(gap_list[g].gap_missed - missed_before), closes, first, slot,
+                 gap_list[g].restart_gap);
+        if (gap_list[g].first_run >= 0)
+          sweep_outcome[closes - 1]++;
+        missed_before = gap_list[g].gap_missed;
+      end
+      check_open_reads(what);
+    endtask
+
+    // Power-up with ADC A leaving reset after the core, so that its first sample is known: the
+    // third edge after the reset ends. ADC B stays in reset for a random time, while the core
+    // numbers and drops ADC A's samples, so the first run starts some slots after sample 0.
+    task automatic gap_power_on();
+      real hold;
+      longint release_b;
+      vif.core_rst_n_drive = 1'b0;
+      vif.presetn_drive = 1'b0;
+      vif.adc_a_rst_n_drive = 1'b0;
+      vif.adc_b_rst_n_drive = 1'b0;
+      apb_idle();
+      ready_mode = READY_HIGH;
+      adc_free_run();
+      adc_quiet_point();
+      #(CORE_RESET_MIN);
+      vif.core_rst_n_drive = 1'b1;
+      vif.presetn_drive = 1'b1;
+      clear_ledger();
+      gap_list.delete();
+      open_reads.delete();
+      gap_group("power-up");
+      gap_trigger($realtime);
+      gap_list[0].inexact = 1'b1;
+      #(100.0);
+      adc_quiet_point();
+      vif.adc_a_rst_n_drive = 1'b1;
+      grid_base = vif.adc_index[0] + 2;
+      vif.checks_on = 1'b1;
+      hold = 500.0 + real'($urandom_range(700));
+      fork
+        #(hold);
+        gap_check_held("power-up, ADC B in reset");
+      join
+      adc_quiet_point();
+      vif.adc_b_rst_n_drive = 1'b1;
+      release_b = vif.adc_index[1];
+      $display("power-up: ADC A numbered from index %0d, ADC B released %0.1f ns later at index %0d",
+               grid_base, hold, release_b);
+      new_searched_segment("after the power-up", -1, grid_base);
+      segments[0].placed = 1'b1;
+      segments[0].min_a = grid_base;
+      segments[0].min_b = release_b + 2;
+      gap_list[0].segment = 0;
+      gap_read("power-up");
+      flow_for(4);
+      close_search_window();
+      flow_for(10);
+    endtask
+
+    // A stop in each core cycle around the first word of a run. An ADC B reset is released when
+    // channel A is 4 to 7 samples into a slot, so that its run starts at the next slot, and a
+    // second ADC B reset follows, from 11 ns after the run's first word reaches the port to 58 ns
+    // before it in steps of 3 ns. While the stop comes before that word leaves the data path, the
+    // two resets make one gap. From the cycle of the word on, the word closes the first gap and
+    // the second reset opens another (interface, Where requests meet), so GAPS goes up by two.
+    // The first trial, with no second reset, measures when the run's first word reaches the port
+    // after the slot's first sample.
+    localparam int SWEEP_TRIALS = 24;
+
+    task automatic gap_sweep_release(longint base, output real slot_start);
+      longint place;
+      forever begin
+        adc_quiet_point();
+        place = ((vif.adc_index[0] - base) % 16 + 16) % 16;
+        if (place >= 4 && place <= 7)
+          break;
+      end
+      vif.adc_b_rst_n_drive = 1'b1;
+      slot_start = $realtime + ADC_PERIOD * real'(16 - place);
+      gap_min_b = vif.adc_index[1] + 2;
+    endtask
+
+    task automatic gap_sweep();
+      longint base;
+      real slot_start;
+      real first_word;
+      real target;
+      int last;
+      string name;
+
+      // the grid as the last gap placed it
+      resolve_segments("sweep");
+      last = gap_list.size() - 1;
+      base = segments[gap_list[last].segment].a0
+             - 16 * (longint'(gap_list[last].gap_missed) + segments[gap_list[last].segment].first_word
+                     + gap_list[last].drops_before);
+      sweep_outcome[0] = 0;
+      sweep_outcome[1] = 0;
+      first_word = 0.0;
+      for (int trial = 0; trial <= SWEEP_TRIALS; trial++) begin
+        name = $sformatf("second ADC B reset, trial %0d", trial);
+        gap_group(name);
+        last = gap_list.size() - 1;
+        adc_quiet_point();
+        gap_trigger($realtime + 60.0);
+        vif.adc_b_rst_n_drive = 1'b0;
+        #(ADC_RESET_MIN);
+        gap_sweep_release(base, slot_start);
+        #(100.0);
+        new_searched_segment({name, ", first run"}, -1, gap_low);
+        segments[segments.size() - 1].placed = 1'b1;
+        segments[segments.size() - 1].min_b = gap_min_b;
+        if (trial == 0) begin
+          gap_list[last].segment = segments.size() - 1;
+          gap_read(name);
+          first_word = word_time[segments[segments.size() - 1].first_word] - slot_start;
+          $display("sweep: the first word of a run reaches the port %0.1f ns after the slot's first sample", first_word);
+        end else begin
+          gap_list[last].first_run = segments.size() - 1;
+          target = slot_start + first_word + 14.0 - 3.0 * real'(trial);
+          if (target > $realtime)
+            #(target - $realtime);
+          gap_low = vif.adc_index[0];
+          vif.adc_b_rst_n_drive = 1'b0;
+          #(ADC_RESET_MIN);
+          adc_quiet_point();
+          vif.adc_b_rst_n_drive = 1'b1;
+          gap_min_b = vif.adc_index[1] + 2;
+          gap_wait_restart(name);
+          new_searched_segment({name, ", second run"}, -1, gap_low);
+          segments[segments.size() - 1].placed = 1'b1;
+          segments[segments.size() - 1].min_b = gap_min_b;
+          gap_list[last].segment = segments.size() - 1;
+          gap_read(name);
+        end
+        flow_for(4);
+        close_search_window();
+        flow_for(6);
+      end
+    endtask
+
+    // Restarts in mid-traffic by every trigger, alone, joined and back to back, each followed by
+    // the host's read of the gap registers; then the words, the engine and every gap at once
+    task automatic test_restart_gap();
+      logic [31:0] state;
+      logic [31:0] drops;
+      gap_power_on();
+
+      // a host restart with the ADCs stopped; its first pair is the next that starts a slot
+      adc_pause();
+      drain("gap pause");
+      close_search_window();
+      nco_step = NCO_STEP_VALUE;
+      reg_write(ADDR_NCO_STEP, nco_step);
+      gap_group("host restart at a pause");
+      gap_host_restart("host restart at a pause");
+      gap_wait_restart("host restart at a pause");
+      add_event(EVENT_RESTART);
+      new_exact_segment("host restart at a pause");
+      gap_list[gap_list.size() - 1].segment = segments.size() - 1;
+      engine_start(1'b0);
+      gap_check_held("host restart at a pause");
+      adc_free_run();
+      gap_read("host restart at a pause");
+      flow_for(16);
+
+      // one trigger each
+      gap_group("host restart");
+      gap_host_restart("host restart");
+      gap_check_held("host restart");
+      gap_close("host restart");
+
+      gap_group("ADC B reset");
+      gap_adc_reset(1, "ADC B reset");
+      gap_check_held("ADC B reset");
+      gap_close("ADC B reset");
+
+      gap_group("ADC A reset");
+      gap_list[gap_list.size() - 1].exact_slots = 1'b0;
+      gap_adc_reset(0, "ADC A reset");
+      gap_close("ADC A reset");
+
+      // joined: a host restart while ADC B is held in reset, then both ADC resets overlapping
+      gap_group("host restart during an ADC B reset");
+      adc_quiet_point();
+      gap_trigger($realtime + 60.0);
+      vif.adc_b_rst_n_drive = 1'b0;
+      #(ADC_RESET_MIN);
+      gap_host_restart("host restart during an ADC B reset");
+      gap_state("host restart during an ADC B reset", state);
+      if (!state[STATE_ADC_B_RST] || !state[STATE_RESTARTING])
+        fail($sformatf("host restart during an ADC B reset: the reset's restart was not in progress (STATE %h)", state));
+      gap_check_held("host restart during an ADC B reset");
+      adc_quiet_point();
+      vif.adc_b_rst_n_drive = 1'b1;
+      gap_min_b = vif.adc_index[1] + 2;
+      gap_list[gap_list.size() - 1].restarts = 1;
+      gap_close("host restart during an ADC B reset");
+
+      gap_group("ADC A and B resets overlapping");
+      gap_list[gap_list.size() - 1].exact_slots = 1'b0;
+      fork
+        gap_adc_reset(0, "ADC A and B resets overlapping");
+        begin
+          #(40.0);
+          gap_adc_reset(1, "ADC A and B resets overlapping");
+        end
+      join
+      gap_list[gap_list.size() - 1].restarts = 1;
+      gap_close("ADC A and B resets overlapping");
+
+      // back to back: a second trigger once the first restart has ended and before its first word
+      gap_group("host restart, then ADC B reset");
+      gap_host_restart("host restart, then ADC B reset");
+      gap_wait_restart("host restart, then ADC B reset");
+      gap_adc_reset(1, "host restart, then ADC B reset");
+      gap_check_back_to_back("host restart, then ADC B reset");
+      gap_close("host restart, then ADC B reset");
+
+      gap_group("ADC B reset, then ADC A reset");
+      gap_list[gap_list.size() - 1].exact_slots = 1'b0;
+      gap_adc_reset(1, "ADC B reset, then ADC A reset");
+      gap_wait_restart("ADC B reset, then ADC A reset");
+      gap_adc_reset(0, "ADC B reset, then ADC A reset");
+      gap_check_back_to_back("ADC B reset, then ADC A reset");
+      gap_close("ADC B reset, then ADC A reset");
+
+      // an exact trigger that follows an ADC A reset leaves the gap inexact
+      gap_group("ADC A reset, then host restart");
+      gap_list[gap_list.size() - 1].exact_slots = 1'b0;
+      gap_adc_reset(0, "ADC A reset, then host restart");
+      gap_wait_restart("ADC A reset, then host restart");
+      gap_host_restart("ADC A reset, then host restart");
+      gap_check_back_to_back("ADC A reset, then host restart");
+      gap_close("ADC A reset, then host restart");
+
+      pause_and_drain("restart gap");
+      check_overflows("restart gap");
+      swap_paused(1'b1, "restart gap");
+      check_indices("restart gap");
+      check_shadow("restart gap", 8);
+
+      // A stop in the cycle of the word that closes a gap. The engine is stopped meanwhile, so
+      // that no queued burst delays a restart's end and moves its run by a slot.
+      engine_stop();
+      adc_free_run();
+      flow_for(10);
+      gap_sweep();
+      pause_and_drain("sweep");
+      engine_start(1'b0);
+
+      // words that the full output FIFO drops keep their numbers
+      adc_free_run();
+      flow_for(10);
+      ready_mode = READY_LOW;
+      #(20.0 * SAMPLE_TIME);
+      ready_mode = READY_HIGH;
+      flow_for(12);
+      reg_read(ADDR_OUTPUT_DROPS, drops);
+      if (drops == 0)
+        fail("restart gap: a stall of 20 sample times dropped no word");
+      segments[segments.size() - 1].gap = drops;
+      gap_group("host restart after dropped words");
+      gap_list[gap_list.size() - 1].drops_before = drops;
+      gap_host_restart("host restart after dropped words");
+      gap_close("host restart after dropped words");
+      pause_and_drain("restart gap, dropped words");
+      check_segments("restart gap");
+      check_gaps("restart gap");
+      $display("restart gap: %0d sweep trials made one gap and %0d two", sweep_outcome[0], sweep_outcome[1]);
+      if (sweep_outcome[0] == 0 || sweep_outcome[1] == 0)
+        fail("restart gap: the sweep did not pass the cycle of the first word");
+    endtask
+
+    // A back-to-back case holds only if no word of the first restart's run reached the port
+    // before the second trigger began (gap_second); words of the run before may still leave
+    // the output FIFO
+    function automatic void gap_check_back_to_back(string what);
+      int last;
+      int late;
+      last = gap_list.size() - 1;
+      late = 0;
+      for (int w = 0; w < words.size(); w++)
+        if (word_time[w] > gap_list[last].opened + 100.0 && word_time[w] < gap_second)
+          late++;
+      if (late != 0)
+        fail($sformatf("%s: %0d words reached the east port between the two triggers, so the case is not back to back", what, late));
+    endfunction
diff --git a/tb/pcmp_bench_pkg.sv b/tb/pcmp_bench_pkg.sv
index b5ec2dc..2db4ce4 100644
--- a/tb/pcmp_bench_pkg.sv
+++ b/tb/pcmp_bench_pkg.sv
@@ -100,6 +100,7 @@ package pcmp_bench_pkg;
     // Capture mode for a number of scan_clk edges, with both ADC ports driven by pcmp_tb.
     // The ADC clocks must stand still meanwhile.
     task automatic capture(int edges);
+      vif.capture_extra = 0;
       vif.capture_left = edges;
       wait (vif.capture_left == 0);
       wait (vif.scan_mode === 1'b0);
@@ -144,6 +145,7 @@ package pcmp_bench_pkg;
     // word is in flight, so the marked words are the engine's samples in count order,
     // except words that a restart left at the east port (see resolve_segments).
     logic [31:0]     words [$];
+    real             word_time [$];
     bit              word_taken [$];
     logic [31:0]     samples [$];
     int              sample_word [$];
@@ -158,6 +160,7 @@ package pcmp_bench_pkg;
         core_cycles++;
         if (vif.core_rst_n === 1'b1 && vif.phs_valid === 1'b1 && vif.phs_ready === 1'b1) begin
           words.push_back(vif.phs_data);
+          word_time.push_back($realtime);
           word_taken.push_back(taking);
           if (taking)
             taken_count++;
@@ -177,7 +180,10 @@ package pcmp_bench_pkg;
 
     // Data path segments: each starts at a data path restart, with the first pair taken
     // from the ADC indices a0 and b0. Where the restart is not aligned to a pause, a0 and
-    // b0 are searched for between low and high (the ADC indices around the restart).
+    // b0 are searched for between low and high (the ADC indices around the restart). After a
+    // restart at a pause the first pair is the first of a slot of channel A, within 15 pairs
+    // of the indices at the pause, and the two channels keep their distance (paused). A segment
+    // whose first word is known from the ledger takes no extra words before it (placed).
     typedef struct {
       int          first_word;
       longint      first_sample;
@@ -190,6 +196,8 @@ package pcmp_bench_pkg;
       longint      min_b;
       int          gap;
       bit          resolved;
+      bit          paused;
+      bit          placed;
       logic [31:0] step;
       string       name;
     } segment_t;
@@ -203,15 +211,17 @@ package pcmp_bench_pkg;
       segment_t segment;
       segment.first_word = words.size();
       segment.first_sample = -1;
-      segment.exact = 1'b1;
-      segment.a0 = vif.adc_index[0];
-      segment.b0 = vif.adc_index[1];
-      segment.low = 0;
-      segment.high = 0;
+      segment.exact = 1'b0;
+      segment.a0 = -1;
+      segment.b0 = vif.adc_index[1] - vif.adc_index[0];
+      segment.low = vif.adc_index[0];
+      segment.high = vif.adc_index[0] + 15;
       segment.min_a = 0;
       segment.min_b = 0;
       segment.gap = 0;
       segment.resolved = 1'b0;
+      segment.paused = 1'b1;
+      segment.placed = 1'b1;
       segment.step = nco_step;
       segment.name = name;
       segments.push_back(segment);
@@ -232,6 +242,8 @@ package pcmp_bench_pkg;
       segment.min_b = 0;
       segment.gap = 0;
       segment.resolved = 1'b0;
+      segment.paused = 1'b0;
+      segment.placed = 1'b0;
       segment.step = nco_step;
       segment.name = name;
       segments.push_back(segment);
@@ -615,6 +627,8 @@ package pcmp_bench_pkg;
       return found;
     endfunction
 
+    // The first segment after a pause with enough words decides TAPS_PER_BRANCH, with its first
+    // pair tried at each of its 16 places
     function automatic void choose_taps(string what);
       logic [31:0] expected [$];
       int first;
@@ -624,13 +638,14 @@ package pcmp_bench_pkg;
       for (int s = 0; s < segments.size() && taps == 0; s++) begin
         first = segments[s].first_word;
         count = segment_end(s) - first;
-        if (!segments[s].exact || first < 0 || count < 9)
+        if (!segments[s].paused || first < 0 || count < 9)
           continue;
-        for (int t = 1; t <= 3; t++) begin
-          datapath.run(stimulus, t, segments[s].a0, segments[s].b0, segments[s].step, 9, expected);
-          if (words_match(expected, first, 3, 9))
-            taps = t;
-        end
+        for (int t = 1; t <= 3; t++)
+          for (longint a = segments[s].low; a <= segments[s].high; a++) begin
+            datapath.run(stimulus, t, a, a + segments[s].b0, segments[s].step, 9, expected);
+            if (words_match(expected, first, 3, 9))
+              taps = t;
+          end
         if (taps == 0) begin
           fail($sformatf("%s: segment %s matches the data path at no TAPS_PER_BRANCH", what, segments[s].name));
           taps = 2;
@@ -673,7 +688,7 @@ package pcmp_bench_pkg;
             $display("%s: segment %s has only %0d words, not compared", what, segments[s].name, segment_end(s) - base);
           continue;
         end
-        for (int extra = 0; extra <= 6 && !found; extra++) begin
+        for (int extra = 0; extra <= (segments[s].placed ? 0 : 6) && !found; extra++) begin
           if (search_pair(s, base + extra, segment_end(s) - base - extra, segments[s].low, segments[s].high, a0, b0)) begin
             found = 1'b1;
             segments[s].first_word = base + extra;
@@ -702,6 +717,9 @@ package pcmp_bench_pkg;
         end
         $display("%s: segment %s starts at word %0d, ADC A index %0d, B index %0d (searched %0d to %0d, B - A was %0d then)",
                  what, segments[s].name, segments[s].first_word, a0, b0, segments[s].low, segments[s].high, segments[s].b0);
+        if (segments[s].paused && b0 - a0 != segments[s].b0)
+          fail($sformatf("%s: segment %s pairs ADC A index %0d with B index %0d, but the channels stopped %0d apart",
+                         what, segments[s].name, a0, b0, segments[s].b0));
         segments[s].a0 = a0;
         segments[s].b0 = b0;
         segments[s].exact = 1'b1;
@@ -759,8 +777,28 @@ package pcmp_bench_pkg;
         checked += count;
       end
       $display("%s: %0d east-port words compared in %0d segments", what, checked, segments.size());
+      check_slot_grid(what);
     endtask
 
+    // Every run starts at a slot of channel A, so the first ADC A indices of the runs since a
+    // core reset lie a multiple of 16 apart. The samples of an ADC A reset are not numbered, and
+    // the run after it sets the grid afresh.
+    function automatic void check_slot_grid(string what);
+      longint grid;
+      longint place;
+      grid = -1;
+      for (int s = 0; s < segments.size(); s++) begin
+        if (!segments[s].exact || segments[s].a0 < 0)
+          continue;
+        place = segments[s].a0 % 16;
+        if (grid < 0 || segments[s].min_a > 0)
+          grid = place;
+        else if (place != grid)
+          fail($sformatf("%s: segment %s starts at ADC A index %0d, off the slot grid of the runs before it (%0d modulo 16)",
+                         what, segments[s].name, segments[s].a0, grid));
+      end
+    endfunction
+
     // Window of a searched segment: from the ADC index at its restart to the index now, and
     // the present distance between the two channels' indices
     task automatic close_search_window();
@@ -775,6 +813,7 @@ package pcmp_bench_pkg;
     // Resets
     task automatic clear_ledger();
       words.delete();
+      word_time.delete();
       samples.delete();
       sample_word.delete();
       word_taken.delete();
@@ -864,6 +903,7 @@ package pcmp_bench_pkg;
 
 
     `include "pcmp_bench_tests.svh"
+    `include "pcmp_bench_gaps.svh"
 
     // Run control
     task automatic main();
diff --git a/tb/pcmp_bench_tests.svh b/tb/pcmp_bench_tests.svh
index 13e1276..361a8f6 100644
--- a/tb/pcmp_bench_tests.svh
+++ b/tb/pcmp_bench_tests.svh
@@ -688,15 +688,16 @@
 
     // APB error responses, byte strobes, write-one-to-clear and the FIFO overflow count
     task automatic test_apb_errors();
-      logic [11:0] unmapped [6] = '{12'h07C, 12'h080, 12'h0FC, 12'h100, 12'h400, 12'h7FC};
-      logic [11:0] read_only [23] = '{ADDR_ID, ADDR_STATE, ADDR_FIFO_A_OVERFLOWS, ADDR_FIFO_B_OVERFLOWS,
+      logic [11:0] unmapped [6] = '{12'h088, 12'h08C, 12'h0FC, 12'h100, 12'h400, 12'h7FC};
+      logic [11:0] read_only [26] = '{ADDR_ID, ADDR_STATE, ADDR_FIFO_A_OVERFLOWS, ADDR_FIFO_B_OVERFLOWS,
                                        ADDR_SWAP_N_LO, ADDR_SWAP_N_HI, ADDR_RESTART_N_LO, ADDR_RESTART_N_HI,
                                        ADDR_COUNT_LO, ADDR_COUNT_HI, ADDR_SWAP_COUNT_LO, ADDR_SWAP_COUNT_HI,
                                        ADDR_RESTART_COUNT_LO, ADDR_RESTART_COUNT_HI, ADDR_RESTARTS,
                                        ADDR_FIRST_RESTART_N_LO, ADDR_FIRST_RESTART_N_HI,
                                        ADDR_FIRST_RESTART_COUNT_LO, ADDR_FIRST_RESTART_COUNT_HI,
                                        ADDR_LAST_RESTART_N_LO, ADDR_LAST_RESTART_N_HI,
-                                       ADDR_LAST_RESTART_COUNT_LO, ADDR_LAST_RESTART_COUNT_HI};
+                                       ADDR_LAST_RESTART_COUNT_LO, ADDR_LAST_RESTART_COUNT_HI,
+                                       ADDR_RESTART_GAP, ADDR_GAP_WORD, ADDR_GAP_MISSED};
       logic [11:0] bin_addresses [4] = '{12'h800, 12'h804, 12'hBF8, 12'hFFC};
     logic [11:0] misaligned [5] = '{12'h009, 12'h00A, 12'h023, 12'h802, 12'hFFF};
       logic [31:0] old_value;
@@ -746,13 +747,22 @@
       check_indices("after refused writes");
       check_shadow("after refused writes", 4);
 
-      // byte strobes
+      // byte strobes, one lane at a time in each register that takes them
       for (int lane = 0; lane < 4; lane++) begin
         reg_write(ADDR_OUTPUT_DROPS, 32'd0);
         reg_write(ADDR_OUTPUT_DROPS, 32'hA5C3_F00F, 4'(1 << lane));
         reg_expect(ADDR_OUTPUT_DROPS, 32'hFFFF_FFFF, 32'hA5C3_F00F & (32'hFF << (8 * lane)),
                    $sformatf("OUTPUT_DROPS after a write of lane %0d", lane));
+        reg_write(ADDR_QUEUE_DROPS, 32'd0);
+        reg_write(ADDR_QUEUE_DROPS, 32'h5A3C_0FF0, 4'(1 << lane));
+        reg_expect(ADDR_QUEUE_DROPS, 32'hFFFF_FFFF, 32'h5A3C_0FF0 & (32'hFF << (8 * lane)),
+                   $sformatf("QUEUE_DROPS after a write of lane %0d", lane));
+        reg_write(ADDR_NCO_STEP, 32'd0);
+        reg_write(ADDR_NCO_STEP, 32'hC33C_A55A, 4'(1 << lane));
+        reg_expect(ADDR_NCO_STEP, 32'hFFFF_FFFF, 32'hC33C_A55A & (32'hFF << (8 * lane)),
+                   $sformatf("NCO_STEP after a write of lane %0d", lane));
       end
+      reg_write(ADDR_NCO_STEP, nco_step);
       reg_write(ADDR_QUEUE_DROPS, 32'h0000_0077);
       reg_expect(ADDR_QUEUE_DROPS, 32'hFFFF_FFFF, 32'h0000_0077, "QUEUE_DROPS after a write");
       reg_write(ADDR_QUEUE_DROPS, 32'd0);
@@ -818,26 +828,44 @@
     // pairs taken on scan_clk continue the run that the functional mode started, word for word
     localparam int CAPTURE_WORDS = 12;
 
+    // The run's start drops up to 15 pairs until channel A is at a slot, so the word counts are
+    // held to the pairs offered after that drop, once the search has placed the first pair.
     task automatic test_capture();
       int first;
+      int segment;
+      int after_capture;
+      int after_run;
+      int extra;
+      longint dropped;
       power_on();
       exact_start(1'b0, '0, "capture");
+      segment = segments.size() - 1;
       first = words.size();
       adc_offer(16 * 8);
       drain("before the capture");
 
-      // 5 pairs beyond whole words stay in the decimators until the ADC clocks resume
+      // pairs beyond whole words stay in the decimators until the ADC clocks resume
       capture(16 * CAPTURE_WORDS + 5);
+      extra = vif.capture_extra;
       drain("after the capture");
-      expect_value("words from the pairs taken in the capture mode", words.size() - first, 8 + CAPTURE_WORDS);
+      after_capture = words.size() - first;
       adc_offer(16 * 4 + 11);
       drain("capture");
-      expect_value("words of the run through the capture mode", words.size() - first, 8 + CAPTURE_WORDS + 5);
+      after_run = words.size() - first;
       check_overflows("capture");
       check_indices("capture");
       swap_paused(1'b1, "capture");
       check_shadow("capture", 4);
       check_segments("capture");
+      dropped = segments[segment].exact ? segments[segment].a0 - segments[segment].low : 0;
+      if (!segments[segment].exact)
+        fail("capture: the run's first pair was not found");
+      $display("capture: the start dropped %0d pairs, and %0d edges of scan_clk passed while the capture mode ended",
+               dropped, extra);
+      expect_value("words from the pairs taken in the capture mode", after_capture,
+                   (16 * (8 + CAPTURE_WORDS) + 5 + extra - dropped) / 16);
+      expect_value("words of the run through the capture mode", after_run,
+                   (16 * (8 + CAPTURE_WORDS + 5) + extra - dropped) / 16);
     endtask
 
     // One interval long enough for the first term of octave 10 (its 17th update, at n = 16384).
@@ -911,7 +939,7 @@
 
     task automatic load_case(string name);
       string folder;
-      folder = {"tests/cases/", name};
+      folder = {"tests/cases/release_1_1/", name};
       foreach (case_steps[i])
         case_steps[i] = '0;
       foreach (case_phase_1[i]) begin
@@ -1247,9 +1275,17 @@
       reg_read(ADDR_HALF, value);
       read_state(state);
       expect_value($sformatf("case %s check %0d: HALF.SHADOW, the shadow's restart flag and FILL_KEPT", name, block),
-                   {state[STATE_FILL_KEPT], state[STATE_RESTARTED], value[HALF_SHADOW]}, case_checks[line + 8]);
-      expect_value($sformatf("case %s check %0d: STATE bits 31:7", name, block), state[31:7], '0);
+                   {state[STATE_FILL_KEPT], state[STATE_RESTARTED], value[HALF_SHADOW]}, case_checks[line + 8][2:0]);
+      expect_value($sformatf("case %s check %0d: STATE bit 7", name, block), state[STATE_GAP_OPEN],
+                   case_checks[line + 8][3]);
+      expect_value($sformatf("case %s check %0d: STATE bits 31:8", name, block), state[31:8], '0);
       shadow = value[HALF_SHADOW];
+      reg_read(ADDR_RESTART_GAP, value);
+      expect_value($sformatf("case %s check %0d: RESTART_GAP", name, block), value, case_bin_line(case_taps, line + 4));
+      reg_read(ADDR_GAP_WORD, value);
+      expect_value($sformatf("case %s check %0d: GAP_WORD", name, block), value, case_bin_line(case_taps, line + 5));
+      reg_read(ADDR_GAP_MISSED, value);
+      expect_value($sformatf("case %s check %0d: GAP_MISSED", name, block), value, case_bin_line(case_taps, line + 6));
       reg_read(ADDR_STATUS, value);
       expect_value($sformatf("case %s check %0d: STATUS bits 6 to 4", name, block), value & 32'h70,
                    case_bin_line(case_taps, line + 3));
@@ -1445,6 +1481,7 @@
         "apb_errors": test_apb_errors();
         "capture": test_capture();
         "long_fill": test_long_fill();
+        "restart_gap": test_restart_gap();
         default: fail({"unknown test ", name});
       endcase
     endtask
diff --git a/tb/pcmp_tb.sv b/tb/pcmp_tb.sv
index 8d12ddc..3e59f7d 100644
--- a/tb/pcmp_tb.sv
+++ b/tb/pcmp_tb.sv
@@ -181,20 +181,31 @@ module pcmp_tb;
       bus.adc_a_data = bench.stimulus.sample(0, bus.adc_index[0]);
       bus.adc_b_data = bench.stimulus.sample(1, bus.adc_index[1]);
       bus.scan_mode = 1'b1;
-      while (bus.capture_left > 0) begin
-        @(posedge scan_clk);
-        bus.adc_index[0] = bus.adc_index[0] + 1;
-        bus.adc_index[1] = bus.adc_index[1] + 1;
-        bus.capture_left = bus.capture_left - 1;
-        @(negedge scan_clk);
-        bus.adc_a_data = bench.stimulus.sample(0, bus.adc_index[0]);
-        bus.adc_b_data = bench.stimulus.sample(1, bus.adc_index[1]);
-      end
+      wait (bus.capture_left == 0);
       wait_clocks_low();
       bus.scan_mode = 1'b0;
     end
   end
 
+  // Every rising edge of scan_clk in the capture mode takes a pair. The wait for all three
+  // clocks to be low before scan_mode falls can let more edges pass than the bench asked for,
+  // so those take the next samples too and are counted in capture_extra.
+  always @(posedge scan_clk)
+    if (bus.scan_mode === 1'b1) begin
+      bus.adc_index[0] = bus.adc_index[0] + 1;
+      bus.adc_index[1] = bus.adc_index[1] + 1;
+      if (bus.capture_left > 0)
+        bus.capture_left = bus.capture_left - 1;
+      else
+        bus.capture_extra = bus.capture_extra + 1;
+    end
+
+  always @(negedge scan_clk)
+    if (bus.scan_mode === 1'b1) begin
+      bus.adc_a_data = bench.stimulus.sample(0, bus.adc_index[0]);
+      bus.adc_b_data = bench.stimulus.sample(1, bus.adc_index[1]);
+    end
+
   always @(bus.core_clk or scan_clk or bus.scan_mode)
     bus.stream_clk = bus.scan_mode ? scan_clk : bus.core_clk;
 
diff --git a/tb/pcmp_tb_if.sv b/tb/pcmp_tb_if.sv
index e62a9f6..f7a11c5 100644
--- a/tb/pcmp_tb_if.sv
+++ b/tb/pcmp_tb_if.sv
@@ -30,10 +30,12 @@ interface pcmp_tb_if;
   longint      adc_stop_at [2];
   bit          checks_on;
 
-  // Capture mode: scan_mode as driven, the scan_clk edges still to take, and the clock of the
-  // DUT's core domain as the bench sees it (core_clk, or scan_clk while scan_mode is 1)
+  // Capture mode: scan_mode as driven, the scan_clk edges still to take and those taken beyond
+  // them, and the clock of the DUT's core domain as the bench sees it (core_clk, or scan_clk
+  // while scan_mode is 1)
   logic        scan_mode = 1'b0;
   int          capture_left = 0;
+  int          capture_extra = 0;
   logic        stream_clk;
 
   // Inputs as the bench writes them; pcmp_tb passes them on to the DUT
diff --git a/tb/pcmp_tb_pkg.sv b/tb/pcmp_tb_pkg.sv
index 6f8bc83..5901a93 100644
--- a/tb/pcmp_tb_pkg.sv
+++ b/tb/pcmp_tb_pkg.sv
@@ -34,6 +34,9 @@ package pcmp_tb_pkg;
   localparam logic [11:0] ADDR_LAST_RESTART_N_HI      = 12'h070;
   localparam logic [11:0] ADDR_LAST_RESTART_COUNT_LO  = 12'h074;
   localparam logic [11:0] ADDR_LAST_RESTART_COUNT_HI  = 12'h078;
+  localparam logic [11:0] ADDR_RESTART_GAP            = 12'h07C;
+  localparam logic [11:0] ADDR_GAP_WORD               = 12'h080;
+  localparam logic [11:0] ADDR_GAP_MISSED             = 12'h084;
   localparam logic [11:0] ADDR_BINS             = 12'h800;
 
   localparam logic [31:0] ID_VALUE = 32'h5043_4D50;
@@ -59,6 +62,9 @@ package pcmp_tb_pkg;
   localparam int STATE_ADC_B_RST  = 4;
   localparam int STATE_RESTARTED  = 5;
   localparam int STATE_FILL_KEPT  = 6;
+  localparam int STATE_GAP_OPEN   = 7;
+  localparam int GAP_INEXACT      = 3;
+  localparam int GAP_OPEN         = 4;
 
   localparam real PI = 3.14159265358979323846;
   localparam real ADC_RATE_HZ = 80.0e6;
