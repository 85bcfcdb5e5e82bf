// Sequences and checks of the pcmp testbench, driven through the port interface
`timescale 1ns/1ps
package pcmp_bench_pkg;
  import pcmp_tb_pkg::*;

  class pcmp_bench;
    localparam real ADC_PERIOD     = 12.5;
    localparam real PCLK_PERIOD    = 20.0;
    localparam real CORE_RESET_MIN = 160.0;
    localparam real PRESET_MIN     = 160.0;
    localparam real ADC_RESET_MIN  = 100.0;
    localparam real SAMPLE_TIME    = 200.0;
    localparam int  APB_TIMEOUT    = 4000;
    localparam logic [31:0] NCO_STEP_VALUE = 32'h2345_6789;

    virtual pcmp_tb_if vif;
    string       test;
    int unsigned seed;
    int          failures;

    function new(virtual pcmp_tb_if bus);
      vif = bus;
      failures = 0;
    endfunction

    // Reporting
    function automatic void fail(string message);
      failures++;
      $display("BENCH FAIL %0t: %s", $time, message);
    endfunction

    function automatic void expect_value(string what, logic [63:0] got, logic [63:0] expected);
      if (got !== expected)
        fail($sformatf("%s is %h, expected %h", what, got, expected));
    endfunction

    // ADC sources (driven by pcmp_tb). Each channel counts its rising edges, and sample i
    // is captured at edge i + 1. A channel may be stopped after a given edge, which lets
    // the bench offer an exact number of pairs and hold the data path still while it
    // changes the configuration.
    adc_stimulus stimulus;
    real         adc_start_delay;


    task automatic adc_free_run();
      vif.adc_stop_at[0] = -1;
      vif.adc_stop_at[1] = -1;
      if (!vif.adc_run[0])
        vif.adc_run[0] = 1'b1;
      if (!vif.adc_run[1]) begin
        #(adc_start_delay);
        vif.adc_run[1] = 1'b1;
      end
    endtask

    // A point far from every edge of both running ADC clocks. A reset that starts or ends
    // on an ADC edge would leave it open which edge is the first after it, and the bench
    // counts those edges.
    task automatic adc_quiet_point();
      realtime edge_a;
      realtime offset;
      @(posedge vif.adc_a_clk);
      edge_a = $realtime;
      @(posedge vif.adc_b_clk);
      offset = $realtime - edge_a;
      if (ADC_PERIOD - offset > offset)
        #((ADC_PERIOD - offset) / 2.0);
      else
        #(ADC_PERIOD - offset / 2.0);
    endtask

    // Both stop at the same index, so that every sample written has its partner
    task automatic adc_pause();
      longint target;
      target = (vif.adc_index[0] > vif.adc_index[1]) ? vif.adc_index[0] : vif.adc_index[1];
      if (vif.adc_run[0] || vif.adc_run[1])
        target++;
      for (int channel = 0; channel < 2; channel++) begin
        vif.adc_stop_at[channel] = target;
        if (vif.adc_index[channel] < target)
          vif.adc_run[channel] = 1'b1;
      end
      wait (!vif.adc_run[0] && !vif.adc_run[1]);
    endtask

    function automatic real random_fraction(real period);
      return period * real'($urandom_range(999, 1)) / 1000.0;
    endfunction

    // Offer exactly pairs more samples on each channel, from a pause
    task automatic adc_offer(longint pairs);
      vif.adc_stop_at[0] = vif.adc_index[0] + pairs;
      vif.adc_stop_at[1] = vif.adc_index[1] + pairs;
      vif.adc_run[0] = 1'b1;
      #(adc_start_delay);
      vif.adc_run[1] = 1'b1;
      wait (!vif.adc_run[0] && !vif.adc_run[1]);
    endtask

    // Capture mode for a number of scan_clk edges, with both ADC ports driven by pcmp_tb.
    // The ADC clocks must stand still meanwhile.
    task automatic capture(int edges);
      vif.capture_left = edges;
      wait (vif.capture_left == 0);
      wait (vif.scan_mode === 1'b0);
    endtask

    // Phase stream sink: always ready, short random stalls, or held low
    typedef enum int {READY_HIGH, READY_RANDOM, READY_LOW} ready_mode_t;
    ready_mode_t ready_mode;
    int          stall_left;
    int          drain_left;

    task automatic ready_source();
      forever begin
        @(posedge vif.stream_clk);
        case (ready_mode)
        READY_HIGH: vif.phs_ready_drive = 1'b1;
        READY_LOW: vif.phs_ready_drive = 1'b0;
        default: begin
          // Each stall is followed by 128 ready cycles, so that the output FIFO drains and the
          // stalls stay inside the interface's no-loss envelope (7 sample times low, then drained).
          if (stall_left > 0) begin
            stall_left--;
            vif.phs_ready_drive = 1'b0;
            if (stall_left == 0)
              drain_left = 128;
          end else if (drain_left > 0) begin
            drain_left--;
            vif.phs_ready_drive = 1'b1;
          end else if ($urandom_range(63) == 0) begin
            stall_left = int'($urandom_range(64, 1));
            vif.phs_ready_drive = 1'b0;
          end else begin
            vif.phs_ready_drive = 1'b1;
          end
        end
        endcase
      end
    endtask

    // Ledger: every word seen at the east port since the last core reset, each marked if
    // the engine ran when it came. The bench only starts and stops the engine while no
    // word is in flight, so the marked words are the engine's samples in count order,
    // except words that a restart left at the east port (see resolve_segments).
    logic [31:0]     words [$];
    bit              word_taken [$];
    logic [31:0]     samples [$];
    int              sample_word [$];
    int              taken_count;
    bit              taking;
    engine_event_t   events [$];
    longint unsigned core_cycles;

    task automatic stream_monitor();
      forever begin
        @(posedge vif.stream_clk);
        core_cycles++;
        if (vif.core_rst_n === 1'b1 && vif.phs_valid === 1'b1 && vif.phs_ready === 1'b1) begin
          words.push_back(vif.phs_data);
          word_taken.push_back(taking);
          if (taking)
            taken_count++;
        end
      end
    endtask

    function automatic void rebuild_samples();
      samples.delete();
      sample_word.delete();
      foreach (words[i])
        if (word_taken[i]) begin
          samples.push_back(words[i]);
          sample_word.push_back(i);
        end
    endfunction

    // Data path segments: each starts at a data path restart, with the first pair taken
    // from the ADC indices a0 and b0. Where the restart is not aligned to a pause, a0 and
    // b0 are searched for between low and high (the ADC indices around the restart).
    typedef struct {
      int          first_word;
      longint      first_sample;
      bit          exact;
      longint      a0;
      longint      b0;
      longint      low;
      longint      high;
      longint      min_a;
      longint      min_b;
      int          gap;
      bit          resolved;
      logic [31:0] step;
      string       name;
    } segment_t;

    segment_t          segments [$];
    datapath_reference datapath;
    int                taps;
    logic [31:0]       nco_step;

    task automatic new_exact_segment(string name);
      segment_t segment;
      segment.first_word = words.size();
      segment.first_sample = -1;
      segment.exact = 1'b1;
      segment.a0 = vif.adc_index[0];
      segment.b0 = vif.adc_index[1];
      segment.low = 0;
      segment.high = 0;
      segment.min_a = 0;
      segment.min_b = 0;
      segment.gap = 0;
      segment.resolved = 1'b0;
      segment.step = nco_step;
      segment.name = name;
      segments.push_back(segment);
    endtask

    // A segment whose first word is known by its engine count (RESTART_COUNT) or, for
    // first_sample = -1, is the next word after a core reset
    task automatic new_searched_segment(string name, longint first_sample, longint low);
      segment_t segment;
      segment.first_word = (first_sample < 0) ? words.size() : -1;
      segment.first_sample = first_sample;
      segment.exact = 1'b0;
      segment.a0 = -1;
      segment.b0 = -1;
      segment.low = low;
      segment.high = -1;
      segment.min_a = 0;
      segment.min_b = 0;
      segment.gap = 0;
      segment.resolved = 1'b0;
      segment.step = nco_step;
      segment.name = name;
      segments.push_back(segment);
    endtask

    // APB master. A transfer that presetn cuts short is abandoned (apb_aborted).
    logic [31:0] apb_rdata;
    bit          apb_error;
    bit          apb_aborted;
    int          apb_cycles;

    task automatic apb_idle();
      vif.psel_drive = 1'b0;
      vif.penable_drive = 1'b0;
      vif.pwrite_drive = 1'b0;
      vif.pstrb_drive = 4'h0;
    endtask

    // With immediate set the setup phase starts at once instead of at the next edge, so that
    // a transfer can begin in the first cycle after a reset ends.
    task automatic apb_transfer(bit write, logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                                bit immediate = 1'b0);
      int cycles;
      apb_aborted = 1'b0;
      apb_error = 1'b0;
      apb_rdata = 'x;
      if (!immediate) begin
        @(posedge vif.pclk);
        while (vif.presetn !== 1'b1)
          @(posedge vif.pclk);
      end
      vif.psel_drive = 1'b1;
      vif.penable_drive = 1'b0;
      vif.pwrite_drive = write;
      vif.paddr_drive = address;
      vif.pwdata_drive = write ? data : 32'd0;
      vif.pstrb_drive = write ? strobe : 4'h0;
      @(posedge vif.pclk);
      cycles = 1;
      if (vif.presetn !== 1'b1) begin
        apb_aborted = 1'b1;
        apb_cycles = cycles;
        apb_idle();
        return;
      end
      vif.penable_drive = 1'b1;
      forever begin
        @(posedge vif.pclk);
        cycles++;
        if (vif.presetn !== 1'b1) begin
          apb_aborted = 1'b1;
          break;
        end
        if (vif.pready === 1'b1) begin
          apb_rdata = vif.prdata;
          apb_error = vif.pslverr;
          break;
        end
        if (cycles > APB_TIMEOUT) begin
          fail($sformatf("APB %s of %h never completed", write ? "write" : "read", address));
          apb_aborted = 1'b1;
          break;
        end
      end
      apb_cycles = cycles;
      apb_idle();
    endtask

    task automatic reg_read(logic [11:0] address, output logic [31:0] value);
      apb_transfer(1'b0, address, 32'd0, 4'h0);
      if (apb_aborted || apb_error)
        fail($sformatf("read of %h ended with %s", address, apb_aborted ? "no response" : "pslverr"));
      value = apb_rdata;
    endtask

    task automatic reg_write(logic [11:0] address, logic [31:0] value, logic [3:0] strobe = 4'hF);
      apb_transfer(1'b1, address, value, strobe);
      if (apb_aborted || apb_error)
        fail($sformatf("write of %h to %h ended with %s", value, address, apb_aborted ? "no response" : "pslverr"));
    endtask

    task automatic reg_expect(logic [11:0] address, logic [31:0] mask, logic [31:0] expected, string what);
      logic [31:0] value;
      reg_read(address, value);
      if ((value & mask) !== (expected & mask))
        fail($sformatf("%s (%h) reads %h, expected %h under mask %h", what, address, value, expected, mask));
    endtask

    task automatic read_wide(logic [11:0] low_address, output logic [63:0] value);
      logic [31:0] low;
      logic [31:0] high;
      reg_read(low_address, low);
      reg_read(low_address + 12'd4, high);
      value = {high, low};
    endtask

    task automatic read_state(output logic [31:0] value);
      reg_read(ADDR_STATE, value);
    endtask

    // Engine control
    logic [31:0] control;

    // Events at a count that the DUT reported (RESTART_COUNT, SWAP_COUNT) go in count order
    function automatic void insert_event(event_kind_t kind, longint unsigned count, logic [35:0] value = '0);
      engine_event_t entry;
      int place;
      entry.kind = kind;
      entry.count = count;
      entry.value = value;
      place = events.size();
      while (place > 0 && events[place - 1].count > count)
        place--;
      events.insert(place, entry);
    endfunction

    // Events at a quiet point take the DUT's present count
    task automatic add_event(event_kind_t kind, logic [35:0] value = '0);
      logic [63:0] count;
      read_wide(ADDR_COUNT_LO, count);
      insert_event(kind, count, value);
    endtask

    // Waits for the restart to end: no restart in progress and neither ADC in reset
    task automatic wait_restart_done(string what);
      logic [31:0] state;
      int polls;
      #1000;
      polls = 0;
      forever begin
        read_state(state);
        if (state[STATE_RESTARTING] == 1'b0 && state[STATE_ADC_A_RST] == 1'b0 && state[STATE_ADC_B_RST] == 1'b0)
          break;
        polls++;
        if (polls > 200) begin
          fail($sformatf("%s: restart never ended (STATE %h)", what, state));
          break;
        end
      end
    endtask

    // Waits until the data path and the engine hold nothing and the stream is empty
    task automatic drain(string what);
      logic [31:0] state;
      int polls;
      ready_mode_t mode;
      mode = ready_mode;
      ready_mode = READY_HIGH;
      #2000;
      polls = 0;
      forever begin
        read_state(state);
        if (state[STATE_BUSY] == 1'b0 && vif.phs_valid !== 1'b1)
          break;
        polls++;
        if (polls > 200) begin
          fail($sformatf("%s: pipeline never drained (STATE %h, phs_valid %b)", what, state, vif.phs_valid));
          break;
        end
      end
      ready_mode = mode;
    endtask

    // A host restart of the data path with the ADCs stopped, so that the first pair is known
    task automatic host_restart_paused(string name);
      reg_write(ADDR_CONTROL, control | (32'd1 << CONTROL_RESTART));
      wait_restart_done(name);
      add_event(EVENT_RESTART);
      new_exact_segment(name);
    endtask

    task automatic engine_start(bit load, logic [35:0] value = '0);
      if (load) begin
        reg_write(ADDR_N_LO, value[31:0]);
        reg_write(ADDR_N_HI, {28'd0, value[35:32]});
        add_event(EVENT_LOAD, value);
      end
      control[CONTROL_RUN] = 1'b1;
      reg_write(ADDR_CONTROL, control);
      wait_restart_done("engine start");
      add_event(EVENT_RESTART);
      taking = 1'b1;
    endtask

    task automatic engine_stop();
      logic [31:0] state;
      control[CONTROL_RUN] = 1'b0;
      reg_write(ADDR_CONTROL, control);
      taking = 1'b0;
      read_state(state);
      if (state[STATE_RUNNING])
        fail($sformatf("engine still running after RUN was cleared (STATE %h)", state));
    endtask

    task automatic set_half(bit half);
      reg_write(ADDR_HALF, {31'd0, half});
    endtask

    task automatic wait_swap_done(string what);
      logic [31:0] half;
      int polls;
      polls = 0;
      forever begin
        reg_read(ADDR_HALF, half);
        if (!half[HALF_PENDING])
          break;
        polls++;
        if (polls > 200) begin
          fail($sformatf("%s: swap still pending (HALF %h)", what, half));
          break;
        end
      end
    endtask

    // A swap written while the flow is stopped takes effect at the current count
    task automatic swap_paused(bit half, string what);
      set_half(half);
      add_event(EVENT_SWAP, {35'd0, half});
      wait_swap_done(what);
    endtask

    // Reference replay from the last core reset
    task automatic replay(engine_reference reference);
      int next;
      resolve_segments("reference");
      rebuild_samples();
      reference.core_reset();
      next = 0;
      for (int c = 0; c <= samples.size(); c++) begin
        while (next < events.size() && events[next].count == longint'(c)) begin
          case (events[next].kind)
            EVENT_RESTART: reference.restart();
            EVENT_SWAP: reference.swap(events[next].value[0]);
            default: reference.load(events[next].value);
          endcase
          next++;
        end
        if (c < samples.size())
          reference.take(samples[c]);
      end
      if (next != events.size())
        fail($sformatf("%0d engine events lie beyond the last sample", events.size() - next));
    endtask

    // Indices and counts at a quiet point, against the reference
    task automatic check_indices(string what);
      engine_reference reference;
      logic [31:0] low;
      logic [31:0] high;
      logic [63:0] wide;
      logic [31:0] half;
      logic [31:0] state;
      reference = new();
      replay(reference);
      reg_read(ADDR_N_LO, low);
      reg_read(ADDR_N_HI, high);
      expect_value({what, ": N"}, {high[3:0], low}, reference.n);
      read_wide(ADDR_COUNT_LO, wide);
      expect_value({what, ": COUNT"}, wide, reference.count);
      read_wide(ADDR_SWAP_N_LO, wide);
      expect_value({what, ": SWAP_N"}, wide[35:0], reference.swap_n);
      read_wide(ADDR_SWAP_COUNT_LO, wide);
      expect_value({what, ": SWAP_COUNT"}, wide, reference.swap_count);
      read_wide(ADDR_RESTART_N_LO, wide);
      expect_value({what, ": RESTART_N"}, wide[35:0], reference.restart_n);
      read_wide(ADDR_RESTART_COUNT_LO, wide);
      expect_value({what, ": RESTART_COUNT"}, wide, reference.restart_count);
      reg_read(ADDR_HALF, half);
      expect_value({what, ": HALF"}, {half[HALF_SHADOW], half[HALF_PENDING], half[HALF_ACTIVE]},
                   {!reference.active, 1'b0, reference.active});
      read_state(state);
      expect_value({what, ": STATE restart flag of the shadow half"}, state[STATE_RESTARTED],
                   reference.restart_flag[!reference.active]);
      reg_read(ADDR_RESTARTS, low);
      expect_value({what, ": RESTARTS"}, low, reference.restarts[!reference.active]);
      read_wide(ADDR_FIRST_RESTART_N_LO, wide);
      expect_value({what, ": FIRST_RESTART_N"}, wide, reference.first_n[!reference.active]);
      read_wide(ADDR_FIRST_RESTART_COUNT_LO, wide);
      expect_value({what, ": FIRST_RESTART_COUNT"}, wide, reference.first_count[!reference.active]);
      read_wide(ADDR_LAST_RESTART_N_LO, wide);
      expect_value({what, ": LAST_RESTART_N"}, wide, reference.last_n[!reference.active]);
      read_wide(ADDR_LAST_RESTART_COUNT_LO, wide);
      expect_value({what, ": LAST_RESTART_COUNT"}, wide, reference.last_count[!reference.active]);
    endtask

    // Every shadow bin against the reference (or only those that a given octave limit holds)
    task automatic check_shadow(string what, int octaves = 32);
      engine_reference reference;
      logic [31:0] low;
      logic [31:0] high;
      logic [63:0] expected;
      int mismatches;
      int nonzero;
      logic [31:0] status;
      reference = new();
      replay(reference);
      mismatches = 0;
      nonzero = 0;
      for (int b = 0; b < 8 * octaves; b++) begin
        reg_read(ADDR_BINS + 12'(8 * b), low);
        reg_read(ADDR_BINS + 12'(8 * b + 4), high);
        expected = reference.shadow_bin(b);
        if (expected != 0)
          nonzero++;
        if ({high, low} !== expected) begin
          mismatches++;
          if (mismatches <= 8)
            fail($sformatf("%s: shadow bin %0d (octave %0d, lag %0d) is %h, expected %h",
                           what, b, b / 8, b % 8 + 8, {high, low}, expected));
        end
      end
      if (mismatches > 8)
        fail($sformatf("%s: %0d shadow bins differ in all", what, mismatches));
      reg_read(ADDR_STATUS, status);
      expect_value({what, ": STATUS saturation bits"}, status[5:4],
                   {reference.saturated[1], reference.saturated[0]});
      $display("%s: %0d shadow bins compared, %0d of them non-zero, %0d terms in the reference",
               what, 8 * octaves, nonzero, reference.terms);
    endtask

    // Words of every segment against the data path reference. TAPS_PER_BRANCH is not
    // visible at the ports, so the first exact segment decides it among 1, 2 and 3.
    // Words 0 to 2 of a run (those that its first pairs reach at three taps a branch) are
    // left out of every match and checked with the rest, so that a fault in them is
    // reported as such and does not hide the run.
    function automatic int segment_end(int index);
      for (int next = index + 1; next < segments.size(); next++) begin
        if (segments[next].first_word >= 0)
          return segments[next].first_word;
        if (segments[next].first_sample >= 0 && segments[next].first_sample < longint'(sample_word.size()))
          return sample_word[segments[next].first_sample];
      end
      return words.size();
    endfunction

    function automatic bit words_match(logic [31:0] expected [$], int first, int from, int count);
      for (int i = from; i < count; i++)
        if (first + i >= words.size() || words[first + i] !== expected[i])
          return 1'b0;
      return 1'b1;
    endfunction

    // The first pair of a segment that starts at word first: every candidate in the window
    // whose words 3 to 10 match, the one nearest the present distance of the two indices
    function automatic bit search_pair(int s, int first, int count, longint low, longint high,
                                       output longint a0, output longint b0);
      logic [31:0] expected [$];
      int needed;
      longint best;
      bit found;
      needed = (count < 11) ? count : 11;
      found = 1'b0;
      best = 0;
      if (needed < 6)
        return 1'b0;

      // Most candidates differ in word 3 already, so that word is tried alone first, and the
      // window's samples are computed once
      stimulus.keep(0, low, high + 16 * needed);
      stimulus.keep(1, low + segments[s].b0 - 2, high + segments[s].b0 + 2 + 16 * needed);
      for (longint a = low; a <= high; a++)
        for (longint b = a + segments[s].b0 - 2; b <= a + segments[s].b0 + 2; b++) begin
          datapath.run(stimulus, taps, a, b, segments[s].step, 4, expected);
          if (!words_match(expected, first, 3, 4))
            continue;
          datapath.run(stimulus, taps, a, b, segments[s].step, needed, expected);
          if (words_match(expected, first, 3, needed)) begin
            longint distance;
            distance = b - a - segments[s].b0;
            if (distance < 0)
              distance = -distance;
            if (!found || distance < best) begin
              found = 1'b1;
              best = distance;
              a0 = a;
              b0 = b;
            end
          end
        end
      stimulus.forget();
      return found;
    endfunction

    function automatic void choose_taps(string what);
      logic [31:0] expected [$];
      int first;
      int count;
      if (taps != 0)
        return;
      for (int s = 0; s < segments.size() && taps == 0; s++) begin
        first = segments[s].first_word;
        count = segment_end(s) - first;
        if (!segments[s].exact || first < 0 || count < 9)
          continue;
        for (int t = 1; t <= 3; t++) begin
          datapath.run(stimulus, t, segments[s].a0, segments[s].b0, segments[s].step, 9, expected);
          if (words_match(expected, first, 3, 9))
            taps = t;
        end
        if (taps == 0) begin
          fail($sformatf("%s: segment %s matches the data path at no TAPS_PER_BRANCH", what, segments[s].name));
          taps = 2;
        end
        $display("data path words match TAPS_PER_BRANCH = %0d", taps);
      end
    endfunction

    // Places every segment: a segment after a restart in mid-traffic starts at the engine
    // count in RESTART_COUNT, and its pair is searched. Words between the last sample before
    // the restart and the first word of the new run reached the east port after the
    // restart began; the data path must discard them, so each one is a fault.
    task automatic resolve_segments(string what);
      longint a0;
      longint b0;
      int base;
      bit found;
      choose_taps(what);
      if (taps == 0)
        return;
      for (int s = 0; s < segments.size(); s++) begin
        if (segments[s].resolved || segments[s].exact && segments[s].first_word >= 0) begin
          segments[s].resolved = 1'b1;
          continue;
        end
        if (segments[s].high < 0)
          return;
        rebuild_samples();
        if (segments[s].first_word >= 0)
          base = segments[s].first_word;
        else if (segments[s].first_sample < longint'(sample_word.size()))
          base = sample_word[segments[s].first_sample];
        else
          base = words.size();
        found = 1'b0;
        if (segment_end(s) - base < 6) begin
          segments[s].first_word = base;
          segments[s].resolved = 1'b1;
          if (segment_end(s) > base)
            $display("%s: segment %s has only %0d words, not compared", what, segments[s].name, segment_end(s) - base);
          continue;
        end
        for (int extra = 0; extra <= 6 && !found; extra++) begin
          if (search_pair(s, base + extra, segment_end(s) - base - extra, segments[s].low, segments[s].high, a0, b0)) begin
            found = 1'b1;
            segments[s].first_word = base + extra;
            for (int w = base; w < base + extra; w++) begin
              if (segments[s].first_sample < 0) begin
                $display("%s: word %0d (%h) comes before the run of segment %s", what, w, words[w], segments[s].name);
              end else begin
                word_taken[w] = 1'b0;
                fail($sformatf("%s: word %0d (%h) left the east port after the restart of segment %s began, and the engine did not take it",
                               what, w, words[w], segments[s].name));
              end
            end
          end
        end
        segments[s].resolved = 1'b1;
        if (!found) begin
          segments[s].first_word = base;
          fail($sformatf("%s: segment %s (from word %0d, engine count %0d) matches no first pair from ADC index %0d to %0d",
                         what, segments[s].name, base, segments[s].first_sample, segments[s].low, segments[s].high));
          for (int w = base; w < base + 12 && w < words.size(); w++)
            $display("%s: segment %s word %0d is %h", what, segments[s].name, w - base, words[w]);
          if (search_pair(s, base, segment_end(s) - base, segments[s].low - 64, segments[s].high + 64, a0, b0))
            $display("%s: segment %s matches the first pair at ADC A index %0d, B index %0d",
                     what, segments[s].name, a0, b0);
          continue;
        end
        $display("%s: segment %s starts at word %0d, ADC A index %0d, B index %0d (searched %0d to %0d, B - A was %0d then)",
                 what, segments[s].name, segments[s].first_word, a0, b0, segments[s].low, segments[s].high, segments[s].b0);
        segments[s].a0 = a0;
        segments[s].b0 = b0;
        segments[s].exact = 1'b1;
        if (a0 < segments[s].min_a || b0 < segments[s].min_b)
          fail($sformatf("%s: segment %s takes a sample written before the third edge after its reset (first A %0d, B %0d)",
                         what, segments[s].name, segments[s].min_a, segments[s].min_b));
      end
    endtask

    task automatic check_segments(string what);
      logic [31:0] expected [$];
      int first;
      int count;
      int checked;
      int skipped;
      int mismatches;
      longint a0;
      longint b0;
      resolve_segments(what);
      rebuild_samples();
      checked = 0;
      for (int s = 0; s < segments.size(); s++) begin
        first = segments[s].first_word;
        count = segment_end(s) - first;
        if (count <= 0 || !segments[s].exact)
          continue;
        datapath.run(stimulus, taps, segments[s].a0, segments[s].b0, segments[s].step, count + segments[s].gap, expected);
        skipped = 0;
        mismatches = 0;
        for (int i = 0; i < count; i++) begin
          if (words[first + i] !== expected[i + skipped]) begin
            if (skipped == 0 && segments[s].gap > 0) begin
              skipped = segments[s].gap;
              $display("%s: segment %s resumes after %0d dropped words at word %0d", what, segments[s].name, skipped, i);
              if (words[first + i] === expected[i + skipped])
                continue;
            end
            mismatches++;
            if (mismatches <= 3)
              fail($sformatf("%s: segment %s word %0d is %h, expected %h", what, segments[s].name, i,
                             words[first + i], expected[i + skipped]));
          end
        end
        if (mismatches > 3)
          fail($sformatf("%s: segment %s has %0d words that differ", what, segments[s].name, mismatches));
        if (mismatches > 3 && !words_match(expected, first, 3, (count < 11) ? count : 11)) begin
          segments[s].b0 = segments[s].b0 - segments[s].a0;
          if (search_pair(s, first, count, segments[s].a0 - 64, segments[s].a0 + 64, a0, b0))
            $display("%s: segment %s matches the first pair at ADC A index %0d, B index %0d instead",
                     what, segments[s].name, a0, b0);
          segments[s].b0 = segments[s].b0 + segments[s].a0;
        end
        if (segments[s].gap > 0 && skipped == 0)
          fail($sformatf("%s: segment %s shows no gap of %0d dropped words", what, segments[s].name, segments[s].gap));
        checked += count;
      end
      $display("%s: %0d east-port words compared in %0d segments", what, checked, segments.size());
    endtask

    // Window of a searched segment: from the ADC index at its restart to the index now, and
    // the present distance between the two channels' indices
    task automatic close_search_window();
      for (int s = 0; s < segments.size(); s++) begin
        if (!segments[s].exact && segments[s].high < 0) begin
          segments[s].high = vif.adc_index[0];
          segments[s].b0 = vif.adc_index[1] - vif.adc_index[0];
        end
      end
    endtask

    // Resets
    task automatic clear_ledger();
      words.delete();
      samples.delete();
      sample_word.delete();
      word_taken.delete();
      taken_count = 0;
      events.delete();
      segments.delete();
      taking = 1'b0;
      control = 32'd0;
      nco_step = 32'd0;
    endtask

    task automatic wait_pclk(int cycles);
      repeat (cycles) @(posedge vif.pclk);
    endtask

    // All four resets together at their minimum lengths, from whatever state the DUT holds
    task automatic power_on();
      vif.core_rst_n_drive = 1'b0;
      vif.presetn_drive = 1'b0;
      vif.adc_a_rst_n_drive = 1'b0;
      vif.adc_b_rst_n_drive = 1'b0;
      apb_idle();
      adc_free_run();
      adc_quiet_point();
      vif.core_rst_n_drive = 1'b0;
      vif.presetn_drive = 1'b0;
      vif.adc_a_rst_n_drive = 1'b0;
      vif.adc_b_rst_n_drive = 1'b0;
      #(ADC_RESET_MIN);
      vif.adc_a_rst_n_drive = 1'b1;
      vif.adc_b_rst_n_drive = 1'b1;
      #(CORE_RESET_MIN - ADC_RESET_MIN);
      vif.core_rst_n_drive = 1'b1;
      vif.presetn_drive = 1'b1;
      clear_ledger();
      new_searched_segment("after power-on", -1, vif.adc_index[0]);
      vif.checks_on = 1'b1;
      reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after power-on");
    endtask

    // Stop the ADCs, set the NCO, restart the data path and start the engine
    task automatic exact_start(bit load, logic [35:0] value, string name);
      adc_pause();
      drain({name, " (pause)"});
      close_search_window();
      nco_step = NCO_STEP_VALUE;
      reg_write(ADDR_NCO_STEP, nco_step);
      host_restart_paused(name);
      engine_start(load, value);
    endtask

    task automatic check_registers_reset(string what);
      reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, {what, ": ID"});
      reg_expect(ADDR_CONTROL, 32'h0000_0003, 32'd0, {what, ": CONTROL"});
      reg_expect(ADDR_NCO_STEP, 32'hFFFF_FFFF, 32'd0, {what, ": NCO_STEP"});
      reg_expect(ADDR_HALF, 32'h0000_0301, 32'h0000_0200, {what, ": HALF"});
      reg_expect(ADDR_STATUS, 32'h0000_003F, 32'd0, {what, ": STATUS"});
      reg_expect(ADDR_STATE, 32'h0000_0063, 32'd0, {what, ": STATE"});
      reg_expect(ADDR_FIFO_A_OVERFLOWS, 32'h0000_FFFF, 32'd0, {what, ": FIFO_A_OVERFLOWS"});
      reg_expect(ADDR_FIFO_B_OVERFLOWS, 32'h0000_FFFF, 32'd0, {what, ": FIFO_B_OVERFLOWS"});
      reg_expect(ADDR_OUTPUT_DROPS, 32'hFFFF_FFFF, 32'd0, {what, ": OUTPUT_DROPS"});
      reg_expect(ADDR_QUEUE_DROPS, 32'hFFFF_FFFF, 32'd0, {what, ": QUEUE_DROPS"});
      reg_expect(ADDR_N_LO, 32'hFFFF_FFFF, 32'd0, {what, ": N_LO"});
      reg_expect(ADDR_N_HI, 32'h0000_000F, 32'd0, {what, ": N_HI"});
      reg_expect(ADDR_SWAP_N_LO, 32'hFFFF_FFFF, 32'd0, {what, ": SWAP_N_LO"});
      reg_expect(ADDR_SWAP_N_HI, 32'h0000_000F, 32'd0, {what, ": SWAP_N_HI"});
      reg_expect(ADDR_RESTART_N_LO, 32'hFFFF_FFFF, 32'd0, {what, ": RESTART_N_LO"});
      reg_expect(ADDR_RESTART_N_HI, 32'h0000_000F, 32'd0, {what, ": RESTART_N_HI"});
      reg_expect(ADDR_COUNT_LO, 32'hFFFF_FFFF, 32'd0, {what, ": COUNT_LO"});
      reg_expect(ADDR_COUNT_HI, 32'hFFFF_FFFF, 32'd0, {what, ": COUNT_HI"});
      reg_expect(ADDR_SWAP_COUNT_LO, 32'hFFFF_FFFF, 32'd0, {what, ": SWAP_COUNT_LO"});
      reg_expect(ADDR_SWAP_COUNT_HI, 32'hFFFF_FFFF, 32'd0, {what, ": SWAP_COUNT_HI"});
      reg_expect(ADDR_RESTART_COUNT_LO, 32'hFFFF_FFFF, 32'd0, {what, ": RESTART_COUNT_LO"});
      reg_expect(ADDR_RESTART_COUNT_HI, 32'hFFFF_FFFF, 32'd0, {what, ": RESTART_COUNT_HI"});
      reg_expect(ADDR_RESTARTS, 32'hFFFF_FFFF, 32'd0, {what, ": RESTARTS"});
      for (logic [11:0] address = ADDR_FIRST_RESTART_N_LO; address <= ADDR_LAST_RESTART_COUNT_HI; address += 12'd4)
        reg_expect(address, 32'hFFFF_FFFF, 32'd0, $sformatf("%s: restart record word at %h", what, address));
    endtask

    task automatic check_counters_zero(string what);
      reg_expect(ADDR_STATUS, 32'h0000_003F, 32'd0, {what, ": STATUS"});
      reg_expect(ADDR_FIFO_A_OVERFLOWS, 32'h0000_FFFF, 32'd0, {what, ": FIFO_A_OVERFLOWS"});
      reg_expect(ADDR_FIFO_B_OVERFLOWS, 32'h0000_FFFF, 32'd0, {what, ": FIFO_B_OVERFLOWS"});
      reg_expect(ADDR_OUTPUT_DROPS, 32'hFFFF_FFFF, 32'd0, {what, ": OUTPUT_DROPS"});
      reg_expect(ADDR_QUEUE_DROPS, 32'hFFFF_FFFF, 32'd0, {what, ": QUEUE_DROPS"});
    endtask


    `include "pcmp_bench_tests.svh"

    // Run control
    task automatic main();
      int first;
      if (!$value$plusargs("test=%s", test))
        test = "scenario";
      if (!$value$plusargs("seed=%d", seed))
        seed = 1;
      void'($urandom(seed));
      stimulus = new(seed, NCO_STEP_VALUE);
      datapath = new();
      taps = 0;
      vif.adc_index[0] = 0;
      vif.adc_index[1] = 0;
      vif.adc_stop_at[0] = -1;
      vif.adc_stop_at[1] = -1;
      adc_start_delay = real'($urandom_range(12400, 100)) / 1000.0;
      ready_mode = READY_HIGH;
      stall_left = 0;
      drain_left = 0;
      vif.phs_ready_drive = 1'b1;
      vif.paddr_drive = 12'd0;
      vif.pwdata_drive = 32'd0;
      vif.psel_drive = 1'b0;
      vif.penable_drive = 1'b0;
      vif.pwrite_drive = 1'b0;
      vif.pstrb_drive = 4'h0;
      vif.core_rst_n_drive = 1'b1;
      vif.presetn_drive = 1'b1;
      vif.adc_a_rst_n_drive = 1'b1;
      vif.adc_b_rst_n_drive = 1'b1;
      core_cycles = 0;
      fork
        ready_source();
        stream_monitor();
      join_none
      $display("test %s, seed %0d", test, seed);

      // The resets fall after the start, so that a two-state start with a reset already low
      // still sees the edge that its asynchronous reset waits for
      #1;

      // +test may list several tests, run one after the other
      first = 0;
      for (int i = 0; i <= test.len(); i++) begin
        if (i == test.len() || test[i] == ",") begin
          if (i > first)
            run_test(test.substr(first, i - 1));
          first = i + 1;
        end
      end
    endtask

  endclass

endpackage
