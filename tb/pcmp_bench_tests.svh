    // Runs of the testbench, included into the class pcmp_bench

    localparam logic [35:0] BELOW_2_28 = 36'h0_1000_0000 - 36'd40;
    localparam logic [35:0] BELOW_2_32 = 36'h1_0000_0000 - 36'd40;
    localparam logic [35:0] BELOW_2_36 = 36'h0_0000_0000 - 36'd40;

    task automatic flow_for(int sample_times);
      #(SAMPLE_TIME * real'(sample_times));
    endtask

    task automatic wait_samples(int count);
      int polls;
      polls = 0;
      while (taken_count < count) begin
        #(SAMPLE_TIME);
        polls++;
        if (polls > 4 * count + 100) begin
          fail($sformatf("the engine took %0d samples, waiting for %0d", taken_count, count));
          break;
        end
      end
    endtask

    task automatic pause_and_drain(string what);
      adc_pause();
      drain(what);
      close_search_window();
    endtask

    // A swap written while words flow: its boundary comes from SWAP_COUNT
    task automatic swap_in_flow(bit half, string what);
      logic [63:0] count;
      set_half(half);
      wait_swap_done(what);
      read_wide(ADDR_SWAP_COUNT_LO, count);
      insert_event(EVENT_SWAP, count, {35'd0, half});
    endtask

    task automatic record_restart(string what, longint low, longint min_a, longint min_b);
      logic [63:0] count;
      wait_restart_done(what);
      read_wide(ADDR_RESTART_COUNT_LO, count);
      insert_event(EVENT_RESTART, count);
      new_searched_segment(what, count, low);
      segments[segments.size() - 1].min_a = min_a;
      segments[segments.size() - 1].min_b = min_b;
      #(4.0 * SAMPLE_TIME);
      close_search_window();
    endtask

    // An ADC reset of the given length on one channel (or both), away from the ADC edges
    task automatic adc_reset(int channel, real length, string what);
      longint low;
      longint release_a;
      longint release_b;
      adc_quiet_point();
      low = vif.adc_index[0];
      if (channel != 1)
        vif.adc_a_rst_n_drive = 1'b0;
      if (channel != 0)
        vif.adc_b_rst_n_drive = 1'b0;
      #(length);
      vif.adc_a_rst_n_drive = 1'b1;
      vif.adc_b_rst_n_drive = 1'b1;
      release_a = vif.adc_index[0];
      release_b = vif.adc_index[1];
      record_restart(what, low, (channel != 1) ? release_a + 2 : 0, (channel != 0) ? release_b + 2 : 0);
    endtask

    // The count of the sample 40 ahead (the burst after a load 40 below it), and the ledger
    // position at which its word has come
    task automatic burst_ahead(output longint unsigned count, output int position);
      logic [63:0] now;
      read_wide(ADDR_COUNT_LO, now);
      count = now + 40;
      position = taken_count + 41;
    endtask

    task automatic check_overflows(string what);
      reg_expect(ADDR_FIFO_A_OVERFLOWS, 32'h0000_FFFF, 32'd0, {what, ": FIFO_A_OVERFLOWS"});
      reg_expect(ADDR_FIFO_B_OVERFLOWS, 32'h0000_FFFF, 32'd0, {what, ": FIFO_B_OVERFLOWS"});
      reg_expect(ADDR_QUEUE_DROPS, 32'hFFFF_FFFF, 32'd0, {what, ": QUEUE_DROPS"});
      reg_expect(ADDR_STATUS, 32'h0000_000B, 32'd0, {what, ": STATUS overflow and drop bits"});
    endtask

    // Each reset alone in mid-traffic at its minimum length, with an access in the first
    // cycle after it, then all four together
    task automatic test_resets();
      logic [31:0] value;
      logic [63:0] restart_count;
      longint low;
      power_on();
      check_registers_reset("power-on");
      exact_start(1'b0, '0, "resets");
      ready_mode = READY_RANDOM;
      adc_free_run();
      flow_for(40);

      // ADC A, then ADC B
      adc_reset(0, ADC_RESET_MIN, "ADC A reset");
      flow_for(30);
      adc_reset(1, ADC_RESET_MIN, "ADC B reset");
      flow_for(30);
      check_overflows("after the ADC resets");

      // presetn, during a register read; the core must not notice
      read_wide(ADDR_RESTART_COUNT_LO, restart_count);
      fork
        apb_transfer(1'b0, ADDR_NCO_STEP, 32'd0, 4'h0);
        begin
          wait_pclk(3);
          #(random_fraction(PCLK_PERIOD));
          vif.presetn_drive = 1'b0;
          #(PRESET_MIN);
          vif.presetn_drive = 1'b1;
        end
      join
      apb_transfer(1'b0, ADDR_CONTROL, 32'd0, 4'h0, 1'b1);
      if (apb_aborted || apb_error || apb_rdata[CONTROL_RUN] !== 1'b1)
        fail($sformatf("first read after presetn: CONTROL %h, error %b, aborted %b", apb_rdata, apb_error, apb_aborted));
      reg_expect(ADDR_NCO_STEP, 32'hFFFF_FFFF, nco_step, "NCO_STEP after presetn");
      reg_expect(ADDR_RESTART_COUNT_LO, 32'hFFFF_FFFF, restart_count[31:0], "RESTART_COUNT after presetn");
      flow_for(10);

      // Swap inside the flow; the shadow's interval holds both restarts
      swap_in_flow(1'b1, "resets swap");
      pause_and_drain("resets");
      check_indices("after the single resets");
      check_shadow("after the single resets");
      check_segments("after the single resets");

      // Core reset alone: errors during it, registers and bins cleared after it
      adc_free_run();
      flow_for(10);
      #(random_fraction(PCLK_PERIOD));
      fork
        begin
          vif.core_rst_n_drive = 1'b0;
          #(CORE_RESET_MIN);
          vif.core_rst_n_drive = 1'b1;
          low = vif.adc_index[0];
          clear_ledger();
          new_searched_segment("after the core reset", -1, low - 2);
          apb_transfer(1'b0, ADDR_ID, 32'd0, 4'h0, 1'b1);
          if (apb_aborted || (!apb_error && apb_rdata !== ID_VALUE))
            fail($sformatf("first read after the core reset: %h, error %b, aborted %b", apb_rdata, apb_error, apb_aborted));
        end
        begin
          wait_pclk(1);
          apb_transfer(1'b0, ADDR_ID, 32'd0, 4'h0);
          if (!apb_error || apb_aborted)
            fail($sformatf("read during the core reset ended without pslverr (data %h)", apb_rdata));
          if (vif.core_rst_n !== 1'b0)
            fail("read during the core reset did not end at once");
        end
      join
      check_registers_reset("after the core reset");
      check_shadow("after the core reset, half 1");
      swap_paused(1'b1, "swap after the core reset");
      check_shadow("after the core reset, half 0");
      pause_and_drain("after the core reset");
      check_segments("after the core reset");

      // All four together at their minimum lengths, in mid-traffic
      clear_ledger();
      exact_start(1'b0, '0, "before the joint reset");
      adc_free_run();
      flow_for(30);
      check_segments("before the joint reset");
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
      low = vif.adc_index[0];
      clear_ledger();
      new_searched_segment("after the joint reset", -1, low - 2);
      apb_transfer(1'b0, ADDR_ID, 32'd0, 4'h0, 1'b1);
      if (apb_aborted || (!apb_error && apb_rdata !== ID_VALUE))
        fail($sformatf("first read after the joint reset: %h, error %b", apb_rdata, apb_error));
      check_registers_reset("after the joint reset");
      flow_for(10);
      exact_start(1'b0, '0, "after the joint reset");
      adc_free_run();
      flow_for(30);
      pause_and_drain("end of resets");
      check_overflows("end of resets");
      swap_paused(1'b1, "final swap");
      check_indices("end of resets");
      check_shadow("end of resets");
      check_segments("end of resets");
    endtask

    // presetn in each pclk cycle of a HALF write, then the retry and a shadow read; then
    // presetn while a shadow read waits for a long swap
    task automatic test_preset_cycles();
      int length;
      bit half;
      logic [31:0] value;
      int full_every;
      if (!$value$plusargs("full_every=%d", full_every))
        full_every = 4;
      power_on();
      exact_start(1'b0, '0, "preset cycles");
      adc_offer(16 * 24);
      drain("preset cycles");

      // a repeated write of the current half does nothing, and gives the transfer's length
      apb_transfer(1'b1, ADDR_HALF, 32'd0, 4'hF);
      length = apb_cycles;
      $display("a HALF write takes %0d pclk cycles", length);
      check_indices("after a repeated HALF write");

      half = 1'b0;
      for (int cycle = 0; cycle <= length + 1; cycle++) begin
        half = !half;
        fork
          apb_transfer(1'b1, ADDR_HALF, {31'd0, half}, 4'hF);
          begin
            @(posedge vif.pclk);
            repeat (cycle) @(posedge vif.pclk);
            #(random_fraction(PCLK_PERIOD));
            vif.presetn_drive = 1'b0;
            #(PRESET_MIN);
            vif.presetn_drive = 1'b1;
          end
        join
        if (!apb_aborted && apb_error)
          fail($sformatf("HALF write cut by presetn in cycle %0d ended with pslverr", cycle));
        apb_transfer(1'b1, ADDR_HALF, {31'd0, half}, 4'hF, 1'b1);
        if (apb_aborted || apb_error)
          fail($sformatf("HALF retry after presetn in cycle %0d: error %b, aborted %b", cycle, apb_error, apb_aborted));
        add_event(EVENT_SWAP, {35'd0, half});
        wait_swap_done("HALF retry");
        check_indices($sformatf("presetn in cycle %0d of a HALF write", cycle));
        check_shadow($sformatf("presetn in cycle %0d of a HALF write", cycle),
                     (cycle % full_every == 0 || cycle == length + 1) ? 32 : 2);
        adc_offer(16 * 2);
        drain("after a HALF write");
      end

      // presetn in each cycle of a register write: the write happens or not, never half
      reg_write(ADDR_OUTPUT_DROPS, 32'd0);
      apb_transfer(1'b1, ADDR_OUTPUT_DROPS, 32'd0, 4'hF);
      length = apb_cycles;
      for (int cycle = 0; cycle <= length + 1; cycle++) begin
        logic [31:0] pattern;
        bit completed;
        pattern = $urandom() | 32'h1;
        fork
          apb_transfer(1'b1, ADDR_OUTPUT_DROPS, pattern, 4'hF);
          begin
            @(posedge vif.pclk);
            repeat (cycle) @(posedge vif.pclk);
            #(random_fraction(PCLK_PERIOD));
            vif.presetn_drive = 1'b0;
            #(PRESET_MIN);
            vif.presetn_drive = 1'b1;
          end
        join
        completed = !apb_aborted && !apb_error;
        apb_transfer(1'b0, ADDR_OUTPUT_DROPS, 32'd0, 4'h0, 1'b1);
        if (apb_aborted || apb_error)
          fail($sformatf("first read after presetn in cycle %0d of a write: error %b", cycle, apb_error));
        else if (apb_rdata !== pattern && (completed || apb_rdata !== 32'd0))
          fail($sformatf("presetn in cycle %0d of a write: register reads %h, written %h (completed %b)",
                         cycle, apb_rdata, pattern, completed));
        reg_write(ADDR_OUTPUT_DROPS, 32'd0);
      end

      // presetn while a shadow read waits behind the longest burst's swap
      for (int variant = 0; variant < 2; variant++) begin
        bit first_half;
        int start;
        engine_stop();
        engine_start(1'b1, 36'h1_0000_0000 - 36'd24);
        start = taken_count;
        adc_offer(16 * 24);
        drain("before the burst");
        first_half = !half;
        adc_offer(16);
        wait (taken_count == start + 25);
        set_half(first_half);
        add_event(EVENT_SWAP, {35'd0, first_half});
        fork
          if (variant == 0)
            apb_transfer(1'b0, ADDR_BINS, 32'd0, 4'h0);
          else
            apb_transfer(1'b1, ADDR_HALF, {31'd0, half}, 4'hF);
          begin
            wait_pclk(6);
            #(random_fraction(PCLK_PERIOD));
            vif.presetn_drive = 1'b0;
            #(PRESET_MIN);
            vif.presetn_drive = 1'b1;
          end
        join
        if (!apb_aborted)
          $display("the waiting %s ended before presetn", variant == 0 ? "shadow read" : "HALF write");
        apb_transfer(1'b0, ADDR_ID, 32'd0, 4'h0, 1'b1);
        if (apb_aborted || apb_error || apb_rdata !== ID_VALUE)
          fail($sformatf("read of ID after presetn during a waiting access: %h, error %b", apb_rdata, apb_error));
        reg_expect(ADDR_NCO_STEP, 32'hFFFF_FFFF, nco_step, "NCO_STEP after presetn during a waiting access");
        wait_swap_done("after presetn during a waiting access");
        #2000;
        wait_swap_done("after presetn during a waiting access");
        reg_read(ADDR_HALF, value);
        half = first_half;
        if (variant == 1 && value[HALF_ACTIVE] != first_half) begin
          $display("the second change of half reached the core before presetn");
          add_event(EVENT_SWAP, {35'd0, !first_half});
          half = !first_half;
        end
        check_indices("after presetn during a waiting access");
        check_shadow("after presetn during a waiting access");
      end
      check_segments("preset cycles");
    endtask

    // core_rst_n in each pclk cycle of an APB write and of a read
    task automatic test_core_reset_cycles();
      int length;
      longint low;
      power_on();
      apb_transfer(1'b1, ADDR_NCO_STEP, 32'd0, 4'hF);
      length = apb_cycles;
      $display("a register write takes %0d pclk cycles", length);
      for (int kind = 0; kind < 2; kind++) begin
        for (int cycle = 0; cycle <= length + 1; cycle++) begin
          logic [31:0] pattern;
          pattern = $urandom() | 32'h1;
          fork
            if (kind == 0)
              apb_transfer(1'b1, ADDR_NCO_STEP, pattern, 4'hF);
            else
              apb_transfer(1'b0, ADDR_ID, 32'd0, 4'h0);
            begin
              @(posedge vif.pclk);
              repeat (cycle) @(posedge vif.pclk);
              #(random_fraction(PCLK_PERIOD));
              vif.core_rst_n_drive = 1'b0;
              #(CORE_RESET_MIN);
              vif.core_rst_n_drive = 1'b1;
              low = vif.adc_index[0];
              clear_ledger();
              new_searched_segment($sformatf("after the core reset in cycle %0d", cycle), -1, low - 2);
            end
          join
          if (apb_aborted)
            fail($sformatf("access cut by the core reset in cycle %0d never ended", cycle));
          if (kind == 1 && !apb_error && apb_rdata !== ID_VALUE)
            fail($sformatf("read of ID cut by the core reset in cycle %0d returned %h", cycle, apb_rdata));
          wait (vif.core_rst_n === 1'b1);
          apb_transfer(1'b0, ADDR_NCO_STEP, 32'd0, 4'h0, 1'b1);
          if (apb_aborted || (!apb_error && apb_rdata !== 32'd0))
            fail($sformatf("first read after the core reset in cycle %0d: NCO_STEP %h, error %b",
                           cycle, apb_rdata, apb_error));
          #1000;
          reg_expect(ADDR_NCO_STEP, 32'hFFFF_FFFF, 32'd0, $sformatf("NCO_STEP after the core reset in cycle %0d", cycle));
          reg_expect(ADDR_CONTROL, 32'h0000_0003, 32'd0, "CONTROL after the core reset");
          reg_expect(ADDR_HALF, 32'h0000_0301, 32'h0000_0200, "HALF after the core reset");
          reg_expect(ADDR_OUTPUT_DROPS, 32'hFFFF_FFFF, 32'd0, "OUTPUT_DROPS after the core reset");
        end
      end
      check_registers_reset("after the core reset loop");
      flow_for(8);
      pause_and_drain("after the core reset loop");
      check_segments("after the core reset loop");
      exact_start(1'b0, '0, "after the core reset loop");
      adc_offer(16 * 40);
      drain("after the core reset loop");
      swap_paused(1'b1, "after the core reset loop");
      check_indices("after the core reset loop");
      check_shadow("after the core reset loop", 4);
      check_segments("after the core reset loop");
    endtask

    // ADC resets right after the longest burst, one ADC cycle later in each round
    task automatic test_adc_reset_burst();
      longint unsigned burst;
      int position;
      logic [63:0] count;
      power_on();
      exact_start(1'b1, BELOW_2_32, "ADC reset after a burst");
      ready_mode = READY_RANDOM;
      for (int round = 0; round < 8; round++) begin
        if (round > 0) begin
          pause_and_drain("between rounds");
          engine_stop();
          engine_start(1'b1, BELOW_2_32);
        end
        burst_ahead(burst, position);
        adc_free_run();
        wait_samples(position);
        repeat (round) @(posedge vif.adc_a_clk);
        adc_reset((round == 7) ? 2 : round % 2, ADC_RESET_MIN, $sformatf("ADC reset in round %0d", round));
        read_wide(ADDR_RESTART_COUNT_LO, count);
        if (count <= burst)
          fail($sformatf("round %0d: the restart (count %0d) came before the burst sample %0d was done", round, count, burst));
        wait_samples(taken_count + 20);
      end
      pause_and_drain("ADC reset after a burst");
      check_overflows("ADC reset after a burst");
      check_indices("ADC reset after a burst");
      swap_paused(1'b1, "ADC reset after a burst");
      check_indices("ADC reset after a burst, swapped");
      check_shadow("ADC reset after a burst");
      check_segments("ADC reset after a burst");
    endtask

    // Loaded counter: the bursts at 2^28 and 2^32 and the wrap at 2^36
    task automatic test_counter();
      power_on();
      exact_start(1'b1, BELOW_2_28, "burst at 2^28");
      adc_offer(16 * 80);
      drain("burst at 2^28");
      check_overflows("burst at 2^28");
      check_indices("burst at 2^28");
      swap_paused(1'b1, "burst at 2^28");
      check_shadow("burst at 2^28");

      engine_stop();
      engine_start(1'b1, BELOW_2_32);
      adc_offer(16 * 80);
      drain("burst at 2^32");
      check_overflows("burst at 2^32");
      check_indices("burst at 2^32");
      swap_paused(1'b0, "burst at 2^32");
      check_shadow("burst at 2^32");

      // a swap just before the wrap, another after it
      engine_stop();
      engine_start(1'b1, BELOW_2_36);
      adc_offer(16 * 35);
      drain("before the wrap");
      swap_paused(1'b1, "before the wrap");
      check_indices("before the wrap");
      adc_offer(16 * 45);
      drain("after the wrap");
      check_overflows("after the wrap");
      swap_paused(1'b0, "after the wrap");
      check_indices("after the wrap");
      check_shadow("across the wrap");
      check_segments("counter");
    endtask

    // Swaps inside the longest burst: shadow reads at once, a second change back to back,
    // and shadow reads during a burst
    task automatic test_swap_burst();
      logic [31:0] low_words [BINS];
      logic [31:0] high_words [BINS];
      logic [63:0] count;
      logic [31:0] value;
      engine_reference reference;
      longint unsigned burst;
      int position;
      int mismatches;
      longint unsigned boundary_low;
      longint unsigned found;
      int matching;
      power_on();
      exact_start(1'b1, BELOW_2_32, "swap in a burst");
      ready_mode = READY_RANDOM;

      // a swap inside the burst, then every shadow bin at once
      burst_ahead(burst, position);
      adc_free_run();
      wait_samples(position);
      set_half(1'b1);
      for (int b = 0; b < BINS; b++) begin
        reg_read(ADDR_BINS + 12'(8 * b), low_words[b]);
        reg_read(ADDR_BINS + 12'(8 * b + 4), high_words[b]);
      end
      reg_read(ADDR_HALF, value);
      expect_value("HALF after the reads", {value[HALF_SHADOW], value[HALF_PENDING], value[HALF_ACTIVE]}, 3'b001);
      read_wide(ADDR_SWAP_COUNT_LO, count);
      if (count <= burst)
        fail($sformatf("swap boundary at count %0d, before the end of the burst sample %0d", count, burst));
      insert_event(EVENT_SWAP, count, 36'd1);
      reference = new();
      replay(reference);
      mismatches = 0;
      for (int b = 0; b < BINS; b++)
        if ({high_words[b], low_words[b]} !== reference.shadow_bin(b)) begin
          mismatches++;
          if (mismatches <= 8)
            fail($sformatf("shadow read at once after the swap: bin %0d is %h, expected %h", b,
                           {high_words[b], low_words[b]}, reference.shadow_bin(b)));
        end
      $display("shadow read at once after a swap in the burst: boundary at count %0d, %0d terms", count, reference.terms);

      // two changes back to back inside the next burst; the first boundary is searched
      pause_and_drain("second burst");
      engine_stop();
      engine_start(1'b1, BELOW_2_32);
      burst_ahead(burst, position);
      adc_free_run();
      wait_samples(position);
      set_half(1'b0);
      set_half(1'b1);
      wait_swap_done("back-to-back swaps");
      read_wide(ADDR_SWAP_COUNT_LO, count);
      for (int b = 0; b < BINS; b++) begin
        reg_read(ADDR_BINS + 12'(8 * b), low_words[b]);
        reg_read(ADDR_BINS + 12'(8 * b + 4), high_words[b]);
      end
      found = 0;
      matching = 0;
      for (longint unsigned boundary = burst + 1; boundary <= count; boundary++) begin
        insert_event(EVENT_SWAP, boundary, 36'd0);
        insert_event(EVENT_SWAP, count, 36'd1);
        reference = new();
        replay(reference);
        mismatches = 0;
        for (int b = 0; b < BINS; b++)
          if ({high_words[b], low_words[b]} !== reference.shadow_bin(b))
            mismatches++;
        if (mismatches == 0) begin
          matching++;
          if (matching == 1)
            found = boundary;
        end
        void'(events.pop_back());
        for (int e = events.size() - 1; e >= 0; e--)
          if (events[e].kind == EVENT_SWAP && events[e].count == boundary && events[e].value == 36'd0) begin
            events.delete(e);
            break;
          end
      end
      if (matching == 0)
        fail($sformatf("back-to-back swaps: the shadow matches no first boundary from count %0d to %0d", burst + 1, count));
      else begin
        $display("back-to-back swaps: first boundary at count %0d, second at %0d (%0d candidates match)", found, count, matching);
        insert_event(EVENT_SWAP, found, 36'd0);
        insert_event(EVENT_SWAP, count, 36'd1);
      end

      // shadow reads during a burst with no swap pending take their bounded slot
      pause_and_drain("third burst");
      engine_stop();
      engine_start(1'b1, BELOW_2_32);
      reference = new();
      replay(reference);
      burst_ahead(burst, position);
      adc_free_run();
      wait_samples(position);
      mismatches = 0;
      for (int b = 0; b < 32; b++) begin
        logic [63:0] expected;
        logic [31:0] high;
        expected = reference.shadow_bin(b);
        reg_read(ADDR_BINS + 12'(8 * b), value);
        reg_read(ADDR_BINS + 12'(8 * b + 4), high);
        if ({high, value} !== expected)
          mismatches++;
      end
      if (mismatches != 0)
        fail($sformatf("%0d shadow reads during a burst changed", mismatches));
      pause_and_drain("swap in a burst");
      check_overflows("swap in a burst");
      swap_paused(1'b0, "swap in a burst");
      check_indices("swap in a burst");
      check_shadow("swap in a burst");
      check_segments("swap in a burst");
    endtask

    // Second differences beyond 2^23 reach the bins whole; stop and start restart the engine
    task automatic test_big_difference();
      engine_reference reference;
      stimulus.offset_hz[0] = 1.15e6;
      stimulus.offset_hz[1] = -1.15e6;
      stimulus.depth_turns[0] = 0.0;
      stimulus.depth_turns[1] = 0.0;
      power_on();
      exact_start(1'b0, '0, "large second differences");
      stimulus.turn_index = vif.adc_index[0] + 16 * 300;
      adc_offer(16 * 600);
      drain("large second differences");
      swap_paused(1'b1, "large second differences");
      check_indices("large second differences");
      check_shadow("large second differences");
      reference = new();
      replay(reference);
      $display("%0d of %0d terms are 2^46 or more", reference.big_terms, reference.terms);
      if (reference.big_terms == 0)
        fail("the stimulus made no second difference beyond 2^23");

      // stop and start without a load: a restart
      engine_stop();
      engine_start(1'b0);
      check_indices("engine restart");
      adc_offer(16 * 40);
      drain("engine restart");
      swap_paused(1'b0, "engine restart");
      check_indices("engine restart, swapped");
      check_shadow("engine restart", 8);
      check_segments("large second differences");
    endtask

    // phs_ready low for 7 sample times loses nothing; a restart while it is low keeps the
    // offered word; longer stalls drop new words and keep the order
    task automatic test_backpressure();
      logic [31:0] drops;
      logic [31:0] offered;
      logic [63:0] count;
      int first;
      power_on();
      exact_start(1'b0, '0, "back-pressure");
      adc_free_run();
      flow_for(20);
      for (int i = 0; i < 3; i++) begin
        #(random_fraction(SAMPLE_TIME));
        ready_mode = READY_LOW;
        #(7.0 * SAMPLE_TIME);
        ready_mode = READY_HIGH;
        flow_for(12);
      end
      reg_expect(ADDR_OUTPUT_DROPS, 32'hFFFF_FFFF, 32'd0, "OUTPUT_DROPS after stalls of 7 sample times");

      // host restart, then an ADC reset, each while a word waits
      for (int kind = 0; kind < 2; kind++) begin
        longint low;
        ready_mode = READY_LOW;
        wait (vif.phs_valid === 1'b1 && vif.phs_ready === 1'b0);
        @(posedge vif.core_clk);
        offered = vif.phs_data;
        low = vif.adc_index[0];
        if (kind == 0) begin
          reg_write(ADDR_CONTROL, control | (32'd1 << CONTROL_RESTART));
          #(600);
          if (vif.phs_valid !== 1'b1 || vif.phs_data !== offered)
            fail("the offered word changed during a restart");
          ready_mode = READY_HIGH;
          record_restart("host restart while phs_ready is low", low, 0, 0);
        end else begin
          longint release_a;
          adc_quiet_point();
          vif.adc_a_rst_n_drive = 1'b0;
          #(ADC_RESET_MIN);
          vif.adc_a_rst_n_drive = 1'b1;
          release_a = vif.adc_index[0];
          #(600);
          if (vif.phs_valid !== 1'b1 || vif.phs_data !== offered)
            fail("the offered word changed during an ADC reset");
          ready_mode = READY_HIGH;
          record_restart("ADC reset while phs_ready is low", low, release_a + 2, 0);
        end
        flow_for(20);
      end
      reg_expect(ADDR_OUTPUT_DROPS, 32'hFFFF_FFFF, 32'd0, "OUTPUT_DROPS after restarts while phs_ready is low");
      pause_and_drain("back-pressure");
      swap_paused(1'b1, "back-pressure");
      check_indices("back-pressure");
      check_shadow("back-pressure", 8);
      check_segments("back-pressure");

      // a stall of 20 sample times: dropped words are counted, the engine still takes them
      adc_free_run();
      flow_for(10);
      first = words.size();
      ready_mode = READY_LOW;
      #(20.0 * SAMPLE_TIME);
      ready_mode = READY_HIGH;
      flow_for(20);
      pause_and_drain("long stall");
      reg_read(ADDR_OUTPUT_DROPS, drops);
      read_wide(ADDR_COUNT_LO, count);
      $display("a stall of 20 sample times dropped %0d words", drops);
      if (drops < 10 || drops > 13)
        fail($sformatf("a stall of 20 sample times dropped %0d words", drops));
      resolve_segments("long stall");
      rebuild_samples();
      expect_value("COUNT after the long stall (the engine takes dropped words)", count, samples.size() + drops);
      reg_expect(ADDR_STATUS, 32'h0000_0004, 32'h0000_0004, "STATUS output drop bit");
      segments[segments.size() - 1].gap = drops;
      check_segments("long stall");
      reg_write(ADDR_STATUS, 32'h0000_0004);
      reg_expect(ADDR_STATUS, 32'h0000_003F, 32'd0, "STATUS after clearing the output drop bit");
      reg_write(ADDR_OUTPUT_DROPS, 32'd0);
      reg_expect(ADDR_OUTPUT_DROPS, 32'hFFFF_FFFF, 32'd0, "OUTPUT_DROPS after it was written");
    endtask

    // APB error responses, byte strobes, write-one-to-clear and the FIFO overflow count
    task automatic test_apb_errors();
      logic [11:0] unmapped [6] = '{12'h07C, 12'h080, 12'h0FC, 12'h100, 12'h400, 12'h7FC};
      logic [11:0] read_only [23] = '{ADDR_ID, ADDR_STATE, ADDR_FIFO_A_OVERFLOWS, ADDR_FIFO_B_OVERFLOWS,
                                       ADDR_SWAP_N_LO, ADDR_SWAP_N_HI, ADDR_RESTART_N_LO, ADDR_RESTART_N_HI,
                                       ADDR_COUNT_LO, ADDR_COUNT_HI, ADDR_SWAP_COUNT_LO, ADDR_SWAP_COUNT_HI,
                                       ADDR_RESTART_COUNT_LO, ADDR_RESTART_COUNT_HI, ADDR_RESTARTS,
                                       ADDR_FIRST_RESTART_N_LO, ADDR_FIRST_RESTART_N_HI,
                                       ADDR_FIRST_RESTART_COUNT_LO, ADDR_FIRST_RESTART_COUNT_HI,
                                       ADDR_LAST_RESTART_N_LO, ADDR_LAST_RESTART_N_HI,
                                       ADDR_LAST_RESTART_COUNT_LO, ADDR_LAST_RESTART_COUNT_HI};
      logic [11:0] bin_addresses [4] = '{12'h800, 12'h804, 12'hBF8, 12'hFFC};
    logic [11:0] misaligned [5] = '{12'h009, 12'h00A, 12'h023, 12'h802, 12'hFFF};
      logic [31:0] old_value;
      logic [31:0] value;
      power_on();
      exact_start(1'b0, '0, "APB errors");
      adc_offer(16 * 24);
      drain("APB errors");
      swap_paused(1'b1, "APB errors");

      foreach (unmapped[i]) begin
        apb_transfer(1'b0, unmapped[i], 32'd0, 4'h0);
        if (!apb_error || apb_rdata !== 32'd0)
          fail($sformatf("read of unmapped %h: error %b, data %h", unmapped[i], apb_error, apb_rdata));
        apb_transfer(1'b1, unmapped[i], 32'hFFFF_FFFF, 4'hF);
        if (!apb_error)
          fail($sformatf("write of unmapped %h ended without pslverr", unmapped[i]));
      end
      foreach (misaligned[i]) begin
      apb_transfer(1'b0, misaligned[i], 32'd0, 4'h0);
      if (!apb_error || apb_rdata !== 32'd0)
        fail($sformatf("read of misaligned %h: error %b, data %h", misaligned[i], apb_error, apb_rdata));
      apb_transfer(1'b1, misaligned[i], 32'h0000_00FF, 4'hF);
      if (!apb_error)
        fail($sformatf("write of misaligned %h ended without pslverr", misaligned[i]));
    end
    reg_expect(ADDR_NCO_STEP, 32'hFFFF_FFFF, nco_step, "NCO_STEP after misaligned writes");
    reg_expect(ADDR_OUTPUT_DROPS, 32'hFFFF_FFFF, 32'd0, "OUTPUT_DROPS after misaligned writes");
    foreach (read_only[i]) begin
        reg_read(read_only[i], old_value);
        apb_transfer(1'b1, read_only[i], ~old_value, 4'hF);
        if (!apb_error)
          fail($sformatf("write of read-only %h ended without pslverr", read_only[i]));
        reg_expect(read_only[i], 32'hFFFF_FFFF, old_value, "read-only register after a write");
      end
      foreach (bin_addresses[i]) begin
        apb_transfer(1'b1, bin_addresses[i], 32'h1234_5678, 4'hF);
        if (!apb_error)
          fail($sformatf("write of shadow bin word %h ended without pslverr", bin_addresses[i]));
      end
      apb_transfer(1'b1, ADDR_N_LO, 32'h0000_1000, 4'hF);
      if (!apb_error)
        fail("write of N_LO while the engine runs ended without pslverr");
      apb_transfer(1'b1, ADDR_N_HI, 32'h0000_0003, 4'hF);
      if (!apb_error)
        fail("write of N_HI while the engine runs ended without pslverr");
      check_indices("after refused writes");
      check_shadow("after refused writes", 4);

      // byte strobes
      for (int lane = 0; lane < 4; lane++) begin
        reg_write(ADDR_OUTPUT_DROPS, 32'd0);
        reg_write(ADDR_OUTPUT_DROPS, 32'hA5C3_F00F, 4'(1 << lane));
        reg_expect(ADDR_OUTPUT_DROPS, 32'hFFFF_FFFF, 32'hA5C3_F00F & (32'hFF << (8 * lane)),
                   $sformatf("OUTPUT_DROPS after a write of lane %0d", lane));
      end
      reg_write(ADDR_QUEUE_DROPS, 32'h0000_0077);
      reg_expect(ADDR_QUEUE_DROPS, 32'hFFFF_FFFF, 32'h0000_0077, "QUEUE_DROPS after a write");
      reg_write(ADDR_QUEUE_DROPS, 32'd0);
      reg_write(ADDR_OUTPUT_DROPS, 32'd0);
      reg_write(ADDR_NCO_STEP, 32'h1111_1111, 4'b0110);
      reg_expect(ADDR_NCO_STEP, 32'hFFFF_FFFF, (nco_step & 32'hFF00_00FF) | 32'h0011_1100, "NCO_STEP after a write of lanes 1 and 2");
      reg_write(ADDR_NCO_STEP, nco_step);
      reg_expect(ADDR_CONTROL, 32'h0000_0003, 32'h0000_0001, "CONTROL (RESTART reads 0)");

      // FIFO A overflows while ADC B stands still, and FIFO B the other way. FIFO A then
      // overflows again eight pairs later, where its read pointer differs in Gray bits 2 and 3,
      // so that the write side's full test sees both values of each.
      for (int round = 0; round < 3; round++) begin
        int channel;
        logic [11:0] counter;
        logic [31:0] earlier;
        channel = (round == 1) ? 1 : 0;
        counter = (channel == 0) ? ADDR_FIFO_A_OVERFLOWS : ADDR_FIFO_B_OVERFLOWS;
        earlier = (round == 2) ? 32'd26 : 32'd0;
        if (round == 2) begin
          adc_offer(8);
          #500;
        end
        vif.adc_stop_at[channel] = vif.adc_index[channel] + 40;
        vif.adc_run[channel] = 1'b1;
        wait (!vif.adc_run[channel]);
        #500;
        reg_expect(counter, 32'h0000_FFFF, earlier + 32'd24, "overflow count after 40 samples into a stopped pairing");
        reg_expect(ADDR_STATUS, 32'h0000_0003, 32'(1 << channel), "STATUS overflow bit");
        reg_write(ADDR_STATUS, 32'h0000_003C);
        reg_expect(ADDR_STATUS, 32'h0000_0003, 32'(1 << channel), "STATUS after writing ones to other bits");
        reg_write(ADDR_STATUS, 32'(1 << channel));
        reg_expect(ADDR_STATUS, 32'h0000_003F, 32'd0, "STATUS after clearing the overflow bit");
        reg_expect(counter, 32'h0000_FFFF, earlier + 32'd24, "overflow count after the status was cleared");
        host_restart_paused($sformatf("after an overflow of FIFO %s", channel == 0 ? "A" : "B"));
        // The overflowed FIFO's clock stopped while it was full, so its write side drops the first
        // two samples after the clock resumes (interface, Resets and restarts); a second restart
        // then pairs the channels afresh.
        vif.adc_stop_at[channel] = vif.adc_index[channel] + 2;
        vif.adc_run[channel] = 1'b1;
        wait (!vif.adc_run[channel]);
        #500;
        reg_expect(counter, 32'h0000_FFFF, earlier + 32'd26, "overflow count after two samples on the resumed clock");
        reg_expect(ADDR_STATUS, 32'h0000_0003, 32'(1 << channel), "STATUS overflow bit after the resumed clock");
        reg_write(ADDR_STATUS, 32'(1 << channel));
        host_restart_paused($sformatf("again after an overflow of FIFO %s", channel == 0 ? "A" : "B"));
        adc_offer(16 * 8);
        drain("after an overflow");
      end

      // an ADC reset clears its overflow count
      adc_free_run();
      adc_reset(0, ADC_RESET_MIN, "ADC A reset after the overflow");
      reg_expect(ADDR_FIFO_A_OVERFLOWS, 32'h0000_FFFF, 32'd0, "FIFO_A_OVERFLOWS after an ADC A reset");
      reg_expect(ADDR_FIFO_B_OVERFLOWS, 32'h0000_FFFF, 32'd26, "FIFO_B_OVERFLOWS after an ADC A reset");
      flow_for(10);
      pause_and_drain("APB errors");
      check_segments("APB errors");
    endtask


    // Capture mode: with scan_mode = 1 and scan_en = 0 every domain runs on scan_clk, so the
    // pairs taken on scan_clk continue the run that the functional mode started, word for word
    localparam int CAPTURE_WORDS = 12;

    task automatic test_capture();
      int first;
      power_on();
      exact_start(1'b0, '0, "capture");
      first = words.size();
      adc_offer(16 * 8);
      drain("before the capture");

      // 5 pairs beyond whole words stay in the decimators until the ADC clocks resume
      capture(16 * CAPTURE_WORDS + 5);
      drain("after the capture");
      expect_value("words from the pairs taken in the capture mode", words.size() - first, 8 + CAPTURE_WORDS);
      adc_offer(16 * 4 + 11);
      drain("capture");
      expect_value("words of the run through the capture mode", words.size() - first, 8 + CAPTURE_WORDS + 5);
      check_overflows("capture");
      check_indices("capture");
      swap_paused(1'b1, "capture");
      check_shadow("capture", 4);
      check_segments("capture");
    endtask

    // One interval long enough for the first term of octave 10 (its 17th update, at n = 16384).
    // Octaves 7 to 10 hold sums in half 0 when the swap clears half 1, the restart after it
    // latches a count with bit 11 set, and a core reset clears every valid bit again.
    localparam int LONG_SAMPLES = 18432;

    task automatic test_long_fill();
      engine_reference reference;
      real delay;

      // Both ADC clocks in phase, which is one of their free phases and leaves the simulator
      // fewer time steps in this long run
      delay = adc_start_delay;
      adc_start_delay = 0.0;
      power_on();
      exact_start(1'b0, '0, "long fill");
      adc_offer(16 * LONG_SAMPLES);
      drain("long fill");
      check_overflows("long fill");
      swap_paused(1'b1, "long fill");
      check_indices("long fill");
      check_shadow("long fill");
      reference = new();
      replay(reference);
      if (reference.shadow_bin(8 * 10) == 64'd0 || reference.shadow_bin(8 * 7 + 7) == 64'd0)
        fail("the long fill left bin (10, 8) or (7, 15) of the reference empty");
      check_segments("long fill");

      engine_stop();
      engine_start(1'b0);
      check_indices("restart after the long fill");

      // core reset with the ADC clocks running; its words are not compared
      adc_free_run();
      flow_for(2);
      #(random_fraction(PCLK_PERIOD));
      vif.core_rst_n_drive = 1'b0;
      #(CORE_RESET_MIN);
      vif.core_rst_n_drive = 1'b1;
      clear_ledger();
      new_searched_segment("after the core reset", -1, vif.adc_index[0]);
      pause_and_drain("after the core reset");
      check_shadow("long fill, half 1 after the core reset", 11);
      swap_paused(1'b1, "long fill, after the core reset");
      check_shadow("long fill, half 0 after the core reset", 11);
      adc_start_delay = delay;
    endtask


    // Scenarios of the reference model (tests/cases, see its README)
    localparam int CASE_STEPS = 1024;
    localparam int CASE_TABLE = 65536;
    localparam int CASE_WORDS = 4096;
    localparam int CASE_CHECK_LINES = 272 * 16;

    logic [127:0]    case_steps [CASE_STEPS];
    logic [13:0]     case_adc_a [CASE_TABLE];
    logic [13:0]     case_adc_b [CASE_TABLE];
    logic [32:0]     case_phase_1 [CASE_WORDS];
    logic [32:0]     case_phase_2 [CASE_WORDS];
    logic [32:0]     case_phase_3 [CASE_WORDS];
    logic [63:0]     case_checks [CASE_CHECK_LINES];
    logic [63:0]     case_bins_1 [CASE_CHECK_LINES];
    logic [63:0]     case_bins_2 [CASE_CHECK_LINES];
    logic [63:0]     case_bins_3 [CASE_CHECK_LINES];
    longint unsigned pairs_streamed;
    int              case_taps;
    host_count       case_host;
    bit              case_shadow;

    task automatic load_case(string name);
      string folder;
      folder = {"tests/cases/", name};
      foreach (case_steps[i])
        case_steps[i] = '0;
      foreach (case_phase_1[i]) begin
        case_phase_1[i] = 33'h1_0000_0000;
        case_phase_2[i] = 33'h1_0000_0000;
        case_phase_3[i] = 33'h1_0000_0000;
      end
      foreach (case_checks[i]) begin
        case_checks[i] = '1;
        case_bins_1[i] = '1;
        case_bins_2[i] = '1;
        case_bins_3[i] = '1;
      end
      $readmemh({folder, "/steps.hex"}, case_steps);
      $readmemh({folder, "/adc_a.hex"}, case_adc_a);
      $readmemh({folder, "/adc_b.hex"}, case_adc_b);
      $readmemh({folder, "/phase_t1.hex"}, case_phase_1);
      $readmemh({folder, "/phase_t2.hex"}, case_phase_2);
      $readmemh({folder, "/phase_t3.hex"}, case_phase_3);
      $readmemh({folder, "/checks.hex"}, case_checks);
      $readmemh({folder, "/bins_t1.hex"}, case_bins_1);
      $readmemh({folder, "/bins_t2.hex"}, case_bins_2);
      $readmemh({folder, "/bins_t3.hex"}, case_bins_3);
      if (case_steps[0][127:120] == 8'd0)
        fail({"case ", name, " has no steps (", folder, "/steps.hex)"});
      stimulus.from_table = 1'b1;
      stimulus.table_a.delete();
      stimulus.table_b.delete();
      foreach (case_adc_a[i]) begin
        stimulus.table_a.push_back(case_adc_a[i]);
        stimulus.table_b.push_back(case_adc_b[i]);
      end
      stimulus.table_length[0] = 0;
      stimulus.table_length[1] = 0;
    endtask

    function automatic logic [32:0] case_phase(int t, int index);
      if (index >= CASE_WORDS)
        return 33'h1_0000_0000;
      case (t)
        1: return case_phase_1[index];
        2: return case_phase_2[index];
        default: return case_phase_3[index];
      endcase
    endfunction

    function automatic logic [63:0] case_bin_line(int t, int line);
      case (t)
        1: return case_bins_1[line];
        2: return case_bins_2[line];
        default: return case_bins_3[line];
      endcase
    endfunction

    // TAPS_PER_BRANCH is the value whose expected words match every word seen so far but
    // the first three, which the final comparison checks
    function automatic void choose_case_taps(string name);
      int candidates;
      if (case_taps != 0 || words.size() < 4)
        return;
      candidates = 0;
      for (int t = 3; t >= 1; t--) begin
        bit good;
        good = 1'b1;
        for (int i = 3; i < words.size() && i < CASE_WORDS; i++)
          if (case_phase(t, i) !== {1'b0, words[i]}) begin
            good = 1'b0;
            break;
          end
        if (good) begin
          case_taps = t;
          candidates++;
        end
      end
      if (candidates == 0) begin
        fail($sformatf("case %s: the first %0d east-port words match no TAPS_PER_BRANCH (word 3 is %h, expected %h, %h or %h)",
                       name, words.size(), words[3], case_phase(1, 3), case_phase(2, 3), case_phase(3, 3)));
        case_taps = 2;
      end else
        $display("case %s: east-port words match TAPS_PER_BRANCH = %0d", name, case_taps);
    endfunction

    function automatic logic [31:0] word_hash();
      logic [31:0] hash;
      hash = 32'h811C_9DC5;
      foreach (words[i])
        hash = (hash ^ words[i]) * 32'h0100_0193;
      return hash;
    endfunction

    // Core reset, presetn and ADC resets, with the ADC clocks stopped two edges after
    // their resets end, so that the first sample of the first stream is the first written
    task automatic case_power_on();
      vif.core_rst_n_drive = 1'b0;
      vif.presetn_drive = 1'b0;
      vif.adc_a_rst_n_drive = 1'b0;
      vif.adc_b_rst_n_drive = 1'b0;
      apb_idle();
      ready_mode = READY_HIGH;
      adc_free_run();
      #(CORE_RESET_MIN + random_fraction(ADC_PERIOD));
      vif.core_rst_n_drive = 1'b1;
      vif.presetn_drive = 1'b1;
      clear_ledger();
      #(40.0);
      adc_quiet_point();
      vif.adc_a_rst_n_drive = 1'b1;
      vif.adc_b_rst_n_drive = 1'b1;
      vif.adc_stop_at[0] = vif.adc_index[0] + 2;
      vif.adc_stop_at[1] = vif.adc_index[1] + 2;
      wait (!vif.adc_run[0] && !vif.adc_run[1]);
      vif.checks_on = 1'b1;
      reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after power-on");
      wait_restart_done("power-on");
      pairs_streamed = 0;
      case_taps = 0;
      case_host = new();
      case_shadow = 1'b1;
      case_n_high = 4'd0;
    endtask

    task automatic case_stream(longint count, longint offset);
      for (int channel = 0; channel < 2; channel++) begin
        stimulus.stream_base[channel] = vif.adc_index[channel];
        stimulus.stream_offset[channel] = offset;
      end
      adc_offer(count);
      pairs_streamed += count;
    endtask

    task automatic case_wait_words(string name, longint count);
      int polls;
      // Pausing stopped streams again would clock the lagging channel up to the other's absolute
      // count and leave unpaired samples in its FIFO.
      if (vif.adc_run[0] || vif.adc_run[1])
        adc_pause();
      polls = 0;
      while (words.size() < count && polls < 400) begin
        #(SAMPLE_TIME);
        polls++;
      end
      #(4.0 * SAMPLE_TIME);
      if (longint'(words.size()) != count)
        fail($sformatf("case %s: %0d east-port words, expected %0d", name, words.size(), count));
      choose_case_taps(name);
    endtask

    task automatic case_adc_reset(int channel);
      vif.adc_stop_at[channel] = -1;
      vif.adc_run[channel] = 1'b1;
      if (channel == 0)
        @(posedge vif.adc_a_clk);
      else
        @(posedge vif.adc_b_clk);
      #(ADC_PERIOD / 2.0);
      if (channel == 0)
        vif.adc_a_rst_n_drive = 1'b0;
      else
        vif.adc_b_rst_n_drive = 1'b0;
      #(ADC_RESET_MIN);
      if (channel == 0)
        vif.adc_a_rst_n_drive = 1'b1;
      else
        vif.adc_b_rst_n_drive = 1'b1;
      vif.adc_stop_at[channel] = vif.adc_index[channel] + 2;
      wait (!vif.adc_run[channel]);
    endtask

    // CONTROL.RESTART whose response presetn takes away once the write is done, then written
    // again at once. With joined, ADC B is held in reset meanwhile, so both writes join its restart.
    task automatic case_restart_retry(string name, bit joined);
      logic [31:0] status;
      logic [31:0] state;
      int length;

      // The response is cut one pclk cycle before pready, when the acknowledge is already on its
      // way through the synchronizer, so that the core has carried the write out. A write of
      // CONTROL that changes nothing gives the length.
      apb_transfer(1'b1, ADDR_CONTROL, control, 4'hF);
      length = apb_cycles;

      // ones written to the other sticky bits leave bit 6 alone
      reg_write(ADDR_STATUS, 32'h0000_003F);
      reg_expect(ADDR_STATUS, 32'd1 << STATUS_RESTARTED, 32'd1 << STATUS_RESTARTED,
                 {"case ", name, ": STATUS bit 6 after ones were written to bits 5 to 0"});
      reg_write(ADDR_STATUS, 32'd1 << STATUS_RESTARTED);
      reg_expect(ADDR_STATUS, 32'd1 << STATUS_RESTARTED, 32'd0, {"case ", name, ": STATUS bit 6 after it was cleared"});
      if (joined) begin
        vif.adc_stop_at[1] = -1;
        vif.adc_run[1] = 1'b1;
        @(posedge vif.adc_b_clk);
        #(ADC_PERIOD / 2.0);
        vif.adc_b_rst_n_drive = 1'b0;
      end
      fork
        apb_transfer(1'b1, ADDR_CONTROL, control | (32'd1 << CONTROL_RESTART), 4'hF);
        begin
          @(posedge vif.pclk);
          repeat (length - 1) @(posedge vif.pclk);
          #(PCLK_PERIOD / 4.0);
          vif.presetn_drive = 1'b0;
          #(PRESET_MIN);
          vif.presetn_drive = 1'b1;
        end
      join
      if (!apb_aborted)
        fail({"case ", name, ": presetn did not take the response of the RESTART write away"});

      // the host's view after a lost write: the restart has happened or is under way
      reg_read(ADDR_STATUS, status);
      read_state(state);
      if (!status[STATUS_RESTARTED] && !state[STATE_RESTARTING])
        fail($sformatf("case %s: after the lost RESTART write neither STATUS bit 6 nor STATE bit 2 is set (%h, %h)",
                       name, status, state));
      if (joined && (!state[STATE_RESTARTING] || status[STATUS_RESTARTED]))
        fail($sformatf("case %s: the restart of the ADC B reset is not in progress (STATUS %h, STATE %h)", name, status, state));
      reg_write(ADDR_CONTROL, control | (32'd1 << CONTROL_RESTART));
      if (joined) begin
        @(posedge vif.adc_b_clk);
        #(ADC_PERIOD / 2.0);
        vif.adc_b_rst_n_drive = 1'b1;
        vif.adc_stop_at[1] = vif.adc_index[1] + 2;
        wait (!vif.adc_run[1]);
      end
    endtask

    // Stop, load n, start with or without KEEP_FILL, then send words and wait until the engine
    // has taken them. The engine is idle when it begins. Hundreds of these make the fill test, so
    // the engine is stopped while it still works on the last word, and N_HI is written only when
    // it changes.
    logic [3:0] case_n_high;

    task automatic case_start(string name, logic [63:0] argument, longint offset);
      logic [31:0] state;
      int target;
      int polls;
      if (control[CONTROL_RUN]) begin
        control[CONTROL_RUN] = 1'b0;
        reg_write(ADDR_CONTROL, control);
      end
      reg_write(ADDR_N_LO, argument[31:0]);
      if (argument[35:32] != case_n_high)
        reg_write(ADDR_N_HI, {28'd0, argument[35:32]});
      case_n_high = argument[35:32];
      control[CONTROL_RUN] = 1'b1;
      reg_write(ADDR_CONTROL, control | (32'(argument[36]) << CONTROL_KEEP_FILL));
      target = words.size() + int'(argument[47:40]);
      case_stream(16 * longint'(argument[47:40]), offset);
      polls = 0;
      while (words.size() < target && polls < 400) begin
        #(SAMPLE_TIME / 4.0);
        polls++;
      end
      control[CONTROL_RUN] = 1'b0;
      reg_write(ADDR_CONTROL, control);
      do begin
        read_state(state);
        polls++;
      end while ((state[STATE_BUSY] || state[STATE_RESTARTING]) && polls < 800);
      if (words.size() != target || state[STATE_BUSY] || state[STATE_RESTARTING])
        fail($sformatf("case %s: start at n = %h: %0d east-port words of %0d, STATE %h",
                       name, argument[35:0], words.size(), target, state));
    endtask

    // Words whose last sample gives the engine a long burst, then, while it still works, a stop,
    // a start with KEEP_FILL and a host restart that joins the start's restart
    task automatic case_keep_joined(string name, longint pairs, longint offset);
      logic [31:0] state;
      int target;
      int polls;
      target = words.size() + int'(pairs / 16);
      case_stream(pairs, offset);
      polls = 0;
      while (words.size() < target && polls < 400) begin
        #(SAMPLE_TIME / 4.0);
        polls++;
      end
      control[CONTROL_RUN] = 1'b0;
      reg_write(ADDR_CONTROL, control);
      control[CONTROL_RUN] = 1'b1;
      reg_write(ADDR_CONTROL, control | (32'd1 << CONTROL_KEEP_FILL));
      read_state(state);
      if (!state[STATE_BUSY] || !state[STATE_RESTARTING])
        fail($sformatf("case %s: the start with KEEP_FILL did not wait for the busy engine (STATE %h)", name, state));
      reg_write(ADDR_CONTROL, control | (32'd1 << CONTROL_RESTART));
    endtask

    // octaves below 32 limits the bins read to those octaves
    task automatic case_check(string name, int block, int octaves);
      int line;
      int mismatches;
      logic [31:0] low;
      logic [31:0] high;
      logic [63:0] wide;
      logic [31:0] value;
      logic [31:0] state;
      bit shadow;
      line = 272 * block;
      if (line + 271 >= CASE_CHECK_LINES || case_checks[line] !== 64'(block) || case_bin_line(1, line) !== 64'(block))
        fail($sformatf("case %s: check block %0d is missing from checks.hex or bins_t1.hex", name, block));
      choose_case_taps(name);

      // shadow reads first: they wait while a swap is pending
      mismatches = 0;
      for (int b = 0; b < 8 * octaves; b++) begin
        reg_read(ADDR_BINS + 12'(8 * b), low);
        reg_read(ADDR_BINS + 12'(8 * b + 4), high);
        if ({high, low} !== case_bin_line(case_taps, line + 16 + b)) begin
          mismatches++;
          if (mismatches <= 8)
            fail($sformatf("case %s check %0d: shadow bin %0d (octave %0d, lag %0d) is %h, the model has %h",
                           name, block, b, b / 8, b % 8 + 8, {high, low}, case_bin_line(case_taps, line + 16 + b)));
        end
      end
      if (mismatches > 8)
        fail($sformatf("case %s check %0d: %0d shadow bins differ from the model", name, block, mismatches));

      expect_value($sformatf("case %s check %0d: east-port words", name, block), words.size(), case_checks[line + 1]);
      expect_value($sformatf("case %s check %0d: word hash", name, block), word_hash(), case_bin_line(case_taps, line + 2));
      reg_read(ADDR_N_LO, low);
      reg_read(ADDR_N_HI, high);
      expect_value($sformatf("case %s check %0d: N", name, block), {high[3:0], low}, case_checks[line + 2]);
      read_wide(ADDR_COUNT_LO, wide);
      expect_value($sformatf("case %s check %0d: COUNT", name, block), wide, case_checks[line + 3]);
      read_wide(ADDR_SWAP_N_LO, wide);
      expect_value($sformatf("case %s check %0d: SWAP_N", name, block), wide[35:0], case_checks[line + 4]);
      read_wide(ADDR_SWAP_COUNT_LO, wide);
      expect_value($sformatf("case %s check %0d: SWAP_COUNT", name, block), wide, case_checks[line + 5]);
      read_wide(ADDR_RESTART_N_LO, wide);
      expect_value($sformatf("case %s check %0d: RESTART_N", name, block), wide[35:0], case_checks[line + 6]);
      read_wide(ADDR_RESTART_COUNT_LO, wide);
      expect_value($sformatf("case %s check %0d: RESTART_COUNT", name, block), wide, case_checks[line + 7]);
      reg_read(ADDR_HALF, value);
      read_state(state);
      expect_value($sformatf("case %s check %0d: HALF.SHADOW, the shadow's restart flag and FILL_KEPT", name, block),
                   {state[STATE_FILL_KEPT], state[STATE_RESTARTED], value[HALF_SHADOW]}, case_checks[line + 8]);
      expect_value($sformatf("case %s check %0d: STATE bits 31:7", name, block), state[31:7], '0);
      shadow = value[HALF_SHADOW];
      reg_read(ADDR_STATUS, value);
      expect_value($sformatf("case %s check %0d: STATUS bits 6 to 4", name, block), value & 32'h70,
                   case_bin_line(case_taps, line + 3));
      reg_read(ADDR_CONTROL, value);
      expect_value($sformatf("case %s check %0d: CONTROL", name, block), value, control);
      case_check_record(name, block, line, shadow);
      $display("case %s check %0d: %0d shadow bins and the indices compared with the model", name, block, 8 * octaves);
    endtask

    // The shadow half's restart record, and the host's term count from it
    task automatic case_check_record(string name, int block, int line, bit shadow);
      logic [31:0] half;
      logic [31:0] state;
      logic [31:0] number;
      logic [63:0] first_n;
      logic [63:0] first_count;
      logic [63:0] last_n;
      logic [63:0] last_count;
      logic [63:0] swap_count;
      bit exact;
      int mismatches;
      reg_read(ADDR_RESTARTS, number);
      expect_value($sformatf("case %s check %0d: RESTARTS", name, block), number, case_checks[line + 9]);
      read_wide(ADDR_FIRST_RESTART_N_LO, first_n);
      expect_value($sformatf("case %s check %0d: FIRST_RESTART_N", name, block), first_n, case_checks[line + 10]);
      read_wide(ADDR_FIRST_RESTART_COUNT_LO, first_count);
      expect_value($sformatf("case %s check %0d: FIRST_RESTART_COUNT", name, block), first_count, case_checks[line + 11]);
      read_wide(ADDR_LAST_RESTART_N_LO, last_n);
      expect_value($sformatf("case %s check %0d: LAST_RESTART_N", name, block), last_n, case_checks[line + 12]);
      read_wide(ADDR_LAST_RESTART_COUNT_LO, last_count);
      expect_value($sformatf("case %s check %0d: LAST_RESTART_COUNT", name, block), last_count, case_checks[line + 13]);

      // A check after a flip closes the interval for the host; one without a flip reads it again
      read_wide(ADDR_SWAP_COUNT_LO, swap_count);
      read_state(state);
      reg_read(ADDR_HALF, half);
      if (half[HALF_SHADOW] != shadow)
        fail($sformatf("case %s check %0d: the view flipped during the check", name, block));
      if (shadow != case_shadow) begin
        exact = case_host.close(swap_count, int'(number[3:0]), first_n[35:0], first_count,
                                last_n[35:0], last_count);
        case_shadow = shadow;
        exact = exact && !state[STATE_FILL_KEPT];
        expect_value($sformatf("case %s check %0d: the host's count is exact", name, block), exact,
                     case_checks[line + 14]);
        if (!exact) begin
          $display("case %s check %0d: %0s, so the host's term count is not exact", name, block,
                   state[STATE_FILL_KEPT] ? "FILL_KEPT is set" : $sformatf("RESTARTS is %0d", number));
        end else begin
          mismatches = 0;
          for (int b = 0; b < BINS; b++)
            if (case_host.terms[b] !== case_checks[line + 16 + b]) begin
              mismatches++;
              if (mismatches <= 4)
                fail($sformatf("case %s check %0d: the host counts %0d terms in bin %0d (octave %0d, lag %0d), the model %0d",
                               name, block, case_host.terms[b], b, b / 8, b % 8 + 8, case_checks[line + 16 + b]));
            end
          if (mismatches > 4)
            fail($sformatf("case %s check %0d: the host's count differs from the model in %0d bins", name, block, mismatches));
          $display("case %s check %0d: the host's term count from RESTARTS %0d matches the model in all bins",
                   name, block, number);
        end
      end
    endtask

    task automatic run_case(string name);
      logic [127:0] step;
      logic [7:0] opcode;
      logic [63:0] argument;
      logic [31:0] length;
      int compared;
      int mismatches;
      logic [31:0] overflow_a;
      logic [31:0] overflow_b;
      real throughput;
      longint unsigned start_cycles;
      stimulus.from_table = 1'b0;
      load_case(name);
      case_power_on();
      control = 32'd0;
      start_cycles = core_cycles;
      for (int i = 0; i < CASE_STEPS; i++) begin
        step = case_steps[i];
        opcode = step[127:120];
        length = step[95:64];
        argument = step[63:0];
        if (opcode == 8'h00)
          break;
        case (opcode)
          8'h01, 8'h02: begin
            stimulus.table_first[opcode - 1] = int'(argument);
            stimulus.table_length[opcode - 1] = int'(length);
          end
          8'h03: case_stream(longint'(argument), longint'(length));
          8'h04: case_wait_words(name, longint'(argument));
          8'h05: begin
            case_wait_words(name, longint'(argument));
            drain({"case ", name});
          end
          8'h06: begin
            nco_step = argument[31:0];
            reg_write(ADDR_NCO_STEP, nco_step);
          end
          8'h07: begin
            reg_write(ADDR_N_LO, argument[31:0]);
            reg_write(ADDR_N_HI, {28'd0, argument[35:32]});
          end
          8'h08: begin
            bit was_running;
            was_running = control[CONTROL_RUN];
            control[CONTROL_RUN] = argument[0];
            reg_write(ADDR_CONTROL, control | (32'(argument[CONTROL_KEEP_FILL]) << CONTROL_KEEP_FILL));
            if (argument[0] && !was_running)
              wait_restart_done({"case ", name, ": engine start"});
          end
          8'h09: begin
            if (argument == 64'd0)
              reg_write(ADDR_CONTROL, control | (32'd1 << CONTROL_RESTART));
            else if (argument >= 64'd3)
              case_restart_retry(name, argument == 64'd4);
            else
              case_adc_reset(int'(argument) - 1);
            wait_restart_done({"case ", name, ": restart"});
          end
          8'h0A: set_half(argument[0]);
          8'h0B: case_check(name, int'(argument), (length == 0) ? 32 : int'(length));
          8'h0C: case_start(name, argument, longint'(length));
          8'h0D: begin
            case_keep_joined(name, longint'(argument), longint'(length));
            wait_restart_done({"case ", name, ": joined start"});
          end
          default: fail($sformatf("case %s: unknown step %h", name, step));
        endcase
      end

      // every east-port word that the model lists
      choose_case_taps(name);
      compared = 0;
      mismatches = 0;
      for (int i = 0; i < words.size() && i < CASE_WORDS; i++) begin
        if (case_phase(case_taps, i) === 33'h1_0000_0000)
          break;
        compared++;
        if (case_phase(case_taps, i) !== {1'b0, words[i]}) begin
          mismatches++;
          if (mismatches <= 8)
            fail($sformatf("case %s: east-port word %0d is %h, the model has %h", name, i, words[i], case_phase(case_taps, i)[31:0]));
        end
      end
      if (mismatches > 8)
        fail($sformatf("case %s: %0d east-port words differ from the model", name, mismatches));
      $display("case %s: %0d east-port words compared with the model, %0d received", name, compared, words.size());
      if (name == "workload") begin
        reg_read(ADDR_FIFO_A_OVERFLOWS, overflow_a);
        reg_read(ADDR_FIFO_B_OVERFLOWS, overflow_b);
        throughput = real'(words.size()) * 16.0 * 100.0 / real'(pairs_streamed);
        $display("FIGURE throughput_pct %0.2f", throughput);
        $display("FIGURE fifo_overflows %0d", overflow_a[15:0] + overflow_b[15:0]);
        $display("FIGURE cycles %0d", core_cycles - start_cycles);
        if (pairs_streamed % 16 != 0)
          fail("the workload offered a part of a 16-pair block");
      end
    endtask

    task automatic test_scenario();
      string list;
      string name;
      int start;
      if (!$value$plusargs("case=%s", list))
        list = "workload";
      start = 0;
      for (int i = 0; i <= list.len(); i++) begin
        if (i == list.len() || list[i] == ",") begin
          name = list.substr(start, i - 1);
          start = i + 1;
          if (name.len() != 0)
            run_case(name);
        end
      end
    endtask

    task automatic run_test(string name);
      case (name)
        "scenario": test_scenario();
        "resets": test_resets();
        "preset_cycles": test_preset_cycles();
        "core_reset_cycles": test_core_reset_cycles();
        "adc_reset_burst": test_adc_reset_burst();
        "counter": test_counter();
        "swap_burst": test_swap_burst();
        "big_difference": test_big_difference();
        "backpressure": test_backpressure();
        "apb_errors": test_apb_errors();
        "capture": test_capture();
        "long_fill": test_long_fill();
        default: fail({"unknown test ", name});
      endcase
    endtask
