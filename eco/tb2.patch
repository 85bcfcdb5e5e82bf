diff --git a/design.json b/design.json
index 752c8e6..91ee5cc 100644
--- a/design.json
+++ b/design.json
@@ -105,8 +105,8 @@
       "+test=counter,long_fill +seed=5 +limit_ns=6000000",
       "+test=swap_burst +seed=6",
       "+test=big_difference +seed=7",
-      "+test=backpressure,restart_gap +seed=8",
-      "+test=apb_errors,capture +seed=9"
+      "+test=backpressure,restart_gap,drop_numbering +seed=8",
+      "+test=apb_errors,capture,register_decode +seed=9"
     ],
     "timescale": "1ns/1ps"
   },
diff --git a/tb/pcmp_bench_decode.svh b/tb/pcmp_bench_decode.svh
new file mode 100644
index 0000000..65aa5b2
--- /dev/null
+++ b/tb/pcmp_bench_decode.svh
@@ -0,0 +1,729 @@
+    // Register decode sweep and the numbering of dropped words, included into the class pcmp_bench
+
+    // Register model of the decode sweep: the 34 words from 0x000 to 0x084, and in each state the
+    // bits that the specification lets change on their own (counters that run, a swap that
+    // completes). Every other bit must read as the model holds it after an access that ends with
+    // pslverr. The model starts from the values the bench wrote or the reset values, and takes the
+    // engine's indices at a quiet point, where check_indices holds them to the reference.
+    // All 34 words are read back and compared after each refused access to a HALF alias
+    // (addr[6:2] = 3, any page, addr[1:0] and addr[11]), except in the idle and running sweeps,
+    // and after each window of a pending swap that ends with a HALF alias write. Elsewhere, and in
+    // those two sweeps, the readback follows every 128 refused accesses and the end of each state.
+    localparam int DECODE_WORDS = 34;
+
+    typedef enum int {DECODE_IDLE, DECODE_RUNNING, DECODE_PENDING, DECODE_HALF_WAITING,
+                      DECODE_BIN_WAITING, DECODE_CORE_RESET, DECODE_PRESET, DECODE_ADC_RESET} decode_state_t;
+
+    typedef struct {
+      logic [11:0] address;
+      bit          write;
+      logic [3:0]  strobe;
+    } decode_access_t;
+
+    typedef struct {
+      logic [11:0] address;
+      logic [31:0] data;
+      string       what;
+    } decode_bin_read_t;
+
+    logic [31:0]      decode_model [DECODE_WORDS];
+    logic [31:0]      decode_free [DECODE_WORDS];
+    bit               decode_half;
+    bit               decode_n_open;
+    bit               decode_started;
+    int               decode_group;
+    bit               decode_alias_readback;
+    int               decode_since_readback;
+    int               decode_accesses;
+    int               decode_refused;
+    int               decode_changes;
+    int               decode_strobe_turn;
+    decode_bin_read_t decode_bin_reads [$];
+    engine_reference  decode_reference;
+
+    function automatic logic [11:0] decode_word_address(int word);
+      return 12'(4 * word);
+    endfunction
+
+    // The word index of HALF in any page, with any addr[1:0] and either addr[11]
+    function automatic bit decode_half_alias(logic [11:0] address);
+      return address[6:2] == 5'd3;
+    endfunction
+
+    // What the specification says of an access: pslverr or not, with the engine stopped and idle
+    // or not (a write of N)
+    function automatic bit decode_refuses(bit write, logic [11:0] address);
+      if (address[1:0] != 2'd0)
+        return 1'b1;
+      if (address[11])
+        return write;
+      if (address[10:7] == 4'd0) begin
+        if (!write)
+          return 1'b0;
+        case (address[6:2])
+          5'd1, 5'd2, 5'd3, 5'd4, 5'd8, 5'd9: return 1'b0;
+          5'd10, 5'd11: return !decode_n_open;
+          default: return 1'b1;
+        endcase
+      end
+      if (address[10:7] == 4'd1 && address[6:2] <= 5'd1)
+        return write;
+      return 1'b1;
+    endfunction
+
+    // A write that the specification takes writes back what the register holds, so that it
+    // changes nothing. A refused write flips every bit of the register that shares its word index.
+    function automatic logic [31:0] decode_write_data(logic [11:0] address);
+      int word;
+      word = int'(address[6:2]);
+      if (decode_refuses(1'b1, address))
+        return ~decode_model[word];
+      case (word)
+        1: return {31'd0, decode_model[1][CONTROL_RUN]};
+        3: return {31'd0, decode_half};
+        4: return 32'd0;
+        default: return decode_model[word];
+      endcase
+    endfunction
+
+    // Byte strobes in turn: all four, one lane, two lanes, none, a random set
+    function automatic logic [3:0] decode_strobe();
+      logic [3:0] strobe;
+      case (decode_strobe_turn % 5)
+        0: strobe = 4'hF;
+        1: strobe = 4'(1 << test_random.range(3));
+        2: strobe = 4'(3 << (2 * test_random.range(1)));
+        3: strobe = 4'h0;
+        default: strobe = 4'(test_random.range(15));
+      endcase
+      decode_strobe_turn++;
+      return strobe;
+    endfunction
+
+    // Every decode class: addr[11], addr[10:7] zero, one or other, every addr[6:2] and every
+    // addr[1:0], the other bits at random. The bins decode addr[10:7] as part of the bin number,
+    // so that half takes it at random.
+    function automatic void decode_addresses(ref logic [11:0] addresses [$]);
+      logic [3:0] page;
+      addresses.delete();
+      for (int high = 0; high < 2; high++)
+        for (int page_class = 0; page_class < 3; page_class++)
+          for (int word = 0; word < 32; word++)
+            for (int low = 0; low < 4; low++) begin
+              if (high == 1 && page_class > 0)
+                continue;
+              page = (high == 1) ? 4'(test_random.range(15)) : (page_class == 0) ? 4'd0 : (page_class == 1) ? 4'd1
+                     : 4'(test_random.range(15, 2));
+              addresses.push_back({1'(high), page, 5'(word), 2'(low)});
+            end
+      // Fisher-Yates on the bench's own stream: the queue's shuffle() draws from the simulator's
+      // shared stream, which the SRAM model's undefined reads move
+      for (int i = addresses.size() - 1; i > 0; i--) begin
+        int j;
+        logic [11:0] kept;
+        j = int'(test_random.range(i));
+        kept = addresses[i];
+        addresses[i] = addresses[j];
+        addresses[j] = kept;
+      end
+    endfunction
+
+    // The states' free bits
+    function automatic void decode_free_bits(decode_state_t state);
+      foreach (decode_free[w])
+        decode_free[w] = 32'd0;
+      case (state)
+        DECODE_RUNNING: begin
+          decode_free[5] = 32'h0000_0002;
+          decode_free[10] = '1;
+          decode_free[16] = '1;
+        end
+        DECODE_PENDING, DECODE_HALF_WAITING, DECODE_BIN_WAITING: begin
+          decode_free[3] = 32'h0000_0300;
+          decode_free[4] = 32'h0000_0040;
+          decode_free[5] = 32'h0000_0023;
+          for (int w = 10; w <= 30; w++)
+            if (w != 17)
+              decode_free[w] = '1;
+        end
+        DECODE_CORE_RESET: begin
+          decode_free[4] = 32'h0000_0040;
+          decode_free[5] = 32'h0000_0084;
+          for (int w = 31; w <= 33; w++)
+            decode_free[w] = '1;
+        end
+        DECODE_ADC_RESET: begin
+          decode_free[4] = 32'h0000_0040;
+          decode_free[5] = 32'h0000_00BE;
+          decode_free[10] = '1;
+          decode_free[16] = '1;
+          decode_free[14] = '1;
+          decode_free[15] = '1;
+          for (int w = 20; w <= 33; w++)
+            decode_free[w] = '1;
+        end
+        default: ;
+      endcase
+    endfunction
+
+    // Reads every register. Bits outside the free mask must equal the model; the model then takes
+    // what was read, so that one fault is reported once.
+    task automatic decode_readback(string what);
+      logic [31:0] value;
+      for (int w = 0; w < DECODE_WORDS; w++) begin
+        reg_read(decode_word_address(w), value);
+        if (((value ^ decode_model[w]) & ~decode_free[w]) != 32'd0) begin
+          decode_changes++;
+          if (decode_changes <= 12)
+            fail($sformatf("%s: register %h reads %h, the model holds %h (fixed bits %h)", what,
+                           decode_word_address(w), value, decode_model[w], ~decode_free[w]));
+        end
+        decode_model[w] = value;
+      end
+      decode_half = decode_model[3][HALF_ACTIVE];
+      decode_since_readback = 0;
+    endtask
+
+    // The model's known values against the DUT, then the rest taken at a quiet point
+    task automatic decode_take_model(string what);
+      logic [31:0] value;
+      for (int w = 0; w < DECODE_WORDS; w++) begin
+        reg_read(decode_word_address(w), value);
+        decode_model[w] = value;
+      end
+      expect_value({what, ": ID"}, decode_model[0], ID_VALUE);
+      expect_value({what, ": CONTROL"}, decode_model[1], {31'd0, control[CONTROL_RUN]});
+      expect_value({what, ": NCO_STEP"}, decode_model[2], nco_step);
+      expect_value({what, ": HALF"}, decode_model[3] & 32'h0000_0301 & ~decode_free[3],
+                   {22'd0, !decode_half, 8'd0, decode_half} & ~decode_free[3]);
+    endtask
+
+    // The values after a core reset, from the register table
+    function automatic void decode_reset_model();
+      foreach (decode_model[w])
+        decode_model[w] = 32'd0;
+      decode_model[0] = ID_VALUE;
+      decode_model[3] = 32'h0000_0200;
+      decode_model[5] = 32'h0000_0080;
+      decode_model[31] = 32'h0000_0010;
+    endfunction
+
+    // The shadow bins as the reference holds them, once the ledger is complete
+    task automatic decode_check_bins(string what);
+      logic [63:0] expected;
+      int bin;
+      if (decode_bin_reads.size() == 0)
+        return;
+      decode_reference = new();
+      replay(decode_reference);
+      foreach (decode_bin_reads[i]) begin
+        bin = int'(decode_bin_reads[i].address[10:3]);
+        expected = decode_reference.shadow_bin(bin);
+        if (decode_bin_reads[i].data !== (decode_bin_reads[i].address[2] ? expected[63:32] : expected[31:0]))
+          fail($sformatf("%s: %s of bin %0d word %h read %h, the reference holds %h", what, decode_bin_reads[i].what,
+                         bin, decode_bin_reads[i].address, decode_bin_reads[i].data, expected));
+      end
+      decode_bin_reads.delete();
+    endtask
+
+    // One access of the sweep: its response against the specification, its read data against the
+    // model, and after a refused access every register against the model. With immediate set the
+    // access starts at once, in the first cycle after a reset; an access that the core side answers
+    // before the core has left reset may end with pslverr, and still changes nothing.
+    task automatic decode_access(decode_access_t access, string what, bit immediate = 1'b0, bit after_core_reset = 1'b0,
+                                 bit defer_readback = 1'b0);
+      logic [31:0] data;
+      bit refused;
+      int word;
+      string name;
+      refused = decode_refuses(access.write, access.address);
+      data = access.write ? decode_write_data(access.address) : 32'd0;
+      word = int'(access.address[6:2]);
+      name = $sformatf("%s: %s of %h (strobes %b)", what, access.write ? "write" : "read", access.address, access.strobe);
+      apb_transfer(access.write, access.address, data, access.strobe, immediate);
+      decode_accesses++;
+      if (apb_aborted) begin
+        fail({name, " never ended"});
+        return;
+      end
+      if (apb_error !== refused && !(after_core_reset && apb_error)) begin
+        fail($sformatf("%s ended %s pslverr", name, apb_error ? "with" : "without"));
+      end else if (apb_error) begin
+        if (!access.write && apb_rdata !== 32'd0)
+          fail($sformatf("%s ended with pslverr and read %h", name, apb_rdata));
+      end else if (!access.write && access.address[11]) begin
+        decode_bin_read_t bin_read;
+        bin_read.address = access.address;
+        bin_read.data = apb_rdata;
+        bin_read.what = name;
+        decode_bin_reads.push_back(bin_read);
+      end else if (!access.write) begin
+        if (((apb_rdata ^ decode_model[word + (access.address[7] ? 32 : 0)]) & ~decode_free[word + (access.address[7] ? 32 : 0)]) != 32'd0)
+          fail($sformatf("%s read %h, the model holds %h", name, apb_rdata, decode_model[word + (access.address[7] ? 32 : 0)]));
+      end
+      if (refused || apb_error) begin
+        decode_refused++;
+        decode_since_readback++;
+        if (!defer_readback && (decode_alias_readback && decode_half_alias(access.address)
+                                || decode_since_readback >= decode_group))
+          decode_readback(name);
+      end
+    endtask
+
+    // A swap pending behind the longest burst: a start at n = 2^32 - 1 with the ADCs paused, two
+    // words (the second updates all 32 octaves), and a change of half once both are queued. The
+    // ADCs are paused and the stream is drained, so the ledger's count of taken words is the
+    // engine's count at each event.
+    task automatic decode_burst_swap(string what);
+      int start;
+      logic [31:0] state;
+      int polls;
+      control[CONTROL_RUN] = 1'b0;
+      reg_write(ADDR_CONTROL, control);
+      taking = 1'b0;
+      reg_write(ADDR_N_LO, 32'hFFFF_FFFF);
+      reg_write(ADDR_N_HI, 32'd0);
+      insert_event(EVENT_LOAD, taken_count, 36'h0_FFFF_FFFF);
+      control[CONTROL_RUN] = 1'b1;
+      reg_write(ADDR_CONTROL, control);
+      decode_model[1] = {31'd0, control[CONTROL_RUN]};
+      polls = 0;
+      do begin
+        read_state(state);
+        polls++;
+      end while (state[STATE_RESTARTING] && polls < 200);
+      if (state[STATE_RESTARTING])
+        fail($sformatf("%s: the engine start never ended (STATE %h)", what, state));
+      insert_event(EVENT_RESTART, taken_count);
+      taking = 1'b1;
+      start = taken_count;
+      adc_offer(32);
+      // the inner fork keeps disable fork away from the bench's own monitor processes
+      fork
+        begin
+          fork
+            wait (taken_count >= start + 2);
+            #(20000);
+          join_any
+          disable fork;
+        end
+      join
+      if (taken_count != start + 2)
+        fail($sformatf("%s: %0d words of the burst reached the port, expected 2", what, taken_count - start));
+      decode_half = !decode_half;
+      set_half(decode_half);
+      decode_model[3][HALF_ACTIVE] = decode_half;
+      insert_event(EVENT_SWAP, taken_count, {35'd0, decode_half});
+    endtask
+
+    task automatic decode_end_window(string what);
+      logic [31:0] state;
+      logic [31:0] half;
+      int polls;
+      wait_swap_done(what);
+      reg_read(ADDR_HALF, half);
+      if (half[HALF_ACTIVE] !== decode_half) begin
+        decode_changes++;
+        fail($sformatf("%s: HALF reads %h once the swap is done, the wanted half is %0d", what, half, decode_half));
+        decode_half = half[HALF_ACTIVE];
+        decode_model[3][HALF_ACTIVE] = decode_half;
+      end
+      polls = 0;
+      do begin
+        read_state(state);
+        polls++;
+      end while (state[STATE_BUSY] && polls < 200);
+      if (state[STATE_BUSY])
+        fail($sformatf("%s: the engine stayed busy (STATE %h)", what, state));
+    endtask
+
+    // Accesses while a swap is pending. Each window makes a new pending swap and takes up to ten
+    // writes, which count only when HALF still shows the swap pending after them. A window then
+    // ends with one shadow read, which waits for the swap, or one HALF alias write, which counts
+    // only while the swap is still pending after it. The alias is followed by a full readback.
+    task automatic decode_pending(logic [11:0] addresses [$]);
+      decode_access_t writes [$];
+      decode_access_t enders [$];
+      decode_access_t access;
+      logic [31:0] half;
+      int size;
+      int taken;
+      int windows;
+      int largest;
+      int failures_before;
+      bit alias_done;
+      foreach (addresses[i]) begin
+        access.address = addresses[i];
+        access.write = !(addresses[i][11] && addresses[i][1:0] == 2'd0);
+        access.strobe = access.write ? decode_strobe() : 4'h0;
+        if (!access.write || decode_half_alias(access.address))
+          enders.push_back(access);
+        else
+          writes.push_back(access);
+      end
+      size = 6;
+      largest = 10;
+      windows = 0;
+      while (writes.size() > 0 || enders.size() > 0) begin
+        if (windows >= addresses.size()) begin
+          fail($sformatf("swap pending: %0d writes and %0d shadow reads or HALF aliases never fell inside a pending swap",
+                         writes.size(), enders.size()));
+          break;
+        end
+        decode_burst_swap("swap pending");
+        decode_n_open = 1'b0;
+        windows++;
+        taken = 0;
+        failures_before = failures;
+        while (taken < size && taken < writes.size()) begin
+          decode_access(writes[taken], "swap pending", 1'b0, 1'b0, 1'b1);
+          taken++;
+        end
+        reg_read(ADDR_HALF, half);
+        if (half[HALF_ACTIVE] !== decode_half) begin
+          decode_changes++;
+          fail($sformatf("swap pending: HALF reads %h after the window, the wanted half is %0d", half, decode_half));
+          decode_half = half[HALF_ACTIVE];
+          decode_model[3][HALF_ACTIVE] = decode_half;
+        end
+        // the burst is the same in every window, so a size that once outlasted it is not tried again
+        if (!half[HALF_PENDING] && failures == failures_before) begin
+          if (size > 1)
+            size--;
+          largest = size;
+          taken = 0;
+        end else if (taken == size && size < largest) begin
+          size++;
+        end
+        repeat (taken)
+          void'(writes.pop_front());
+
+        alias_done = 1'b0;
+        if (half[HALF_PENDING] && enders.size() > 0) begin
+          access = enders.pop_front();
+          if (!access.write) begin
+            decode_access(access, "swap pending, shadow read", 1'b0, 1'b0, 1'b1);
+          end else begin
+            // a HALF write that the specification takes names the wanted half and may wait
+            failures_before = failures;
+            decode_access(access, "swap pending, HALF alias", 1'b0, 1'b0, 1'b1);
+            alias_done = 1'b1;
+            if (decode_refuses(1'b1, access.address) && failures == failures_before) begin
+              reg_read(ADDR_HALF, half);
+              if (!half[HALF_PENDING]) begin
+                enders.push_back(access);
+                alias_done = 1'b0;
+              end
+            end
+          end
+        end
+        decode_end_window("swap pending");
+
+        // the next window changes half again, so a shadow read is checked before it
+        decode_check_bins("swap pending");
+        if (alias_done || decode_since_readback >= decode_group)
+          decode_readback("swap pending");
+      end
+      decode_readback("swap pending");
+      decode_check_bins("swap pending");
+      $display("register decode: %0d accesses in %0d windows of a pending swap, the last of %0d", addresses.size(),
+               windows, size);
+    endtask
+
+    // One access each while a change of half or a shadow read waits for a pending swap. The
+    // bridge holds one request, so a presetn ends the waiting access on the APB side and the
+    // sweep's access waits behind it until the core side is idle.
+    task automatic decode_waiting(logic [11:0] addresses [$], bit bin_read);
+      decode_access_t access;
+      string what;
+      what = bin_read ? "shadow read waiting" : "HALF write waiting";
+      foreach (addresses[i]) begin
+        decode_burst_swap(what);
+        decode_n_open = 1'b0;
+        fork
+          if (bin_read)
+            apb_transfer(1'b0, ADDR_BINS + 12'(8 * test_random.range(255)), 32'd0, 4'h0);
+          else
+            apb_transfer(1'b1, ADDR_HALF, {31'd0, !decode_half}, 4'hF);
+          begin
+            wait_pclk(5);
+            #(random_fraction(PCLK_PERIOD));
+            vif.presetn_drive = 1'b0;
+            #(PRESET_MIN);
+            vif.presetn_drive = 1'b1;
+          end
+        join
+        if (!apb_aborted)
+          fail($sformatf("%s: the waiting access ended before presetn", what));
+        access.address = addresses[i];
+        access.write = test_random.range(1);
+        access.strobe = access.write ? decode_strobe() : 4'h0;
+        if (!bin_read) begin
+          // the waiting write completes on the core side and changes half again
+          decode_half = !decode_half;
+          decode_model[3][HALF_ACTIVE] = decode_half;
+          decode_access(access, what, 1'b1, 1'b0, 1'b1);
+          wait_swap_done(what);
+          insert_event(EVENT_SWAP, taken_count, {35'd0, decode_half});
+        end else begin
+          decode_access(access, what, 1'b1, 1'b0, 1'b1);
+        end
+        decode_end_window(what);
+        decode_check_bins(what);
+        if (decode_half_alias(access.address) || decode_since_readback >= decode_group)
+          decode_readback(what);
+      end
+      decode_readback(what);
+    endtask
+
+    // The classes one at a time, each in the first cycle after a reset of the given kind
+    task automatic decode_after_resets(logic [11:0] addresses [$], decode_state_t state);
+      decode_access_t access;
+      string what;
+      longint low;
+      longint release_index;
+      foreach (addresses[i]) begin
+        access.address = addresses[i];
+        access.write = test_random.range(1);
+        access.strobe = access.write ? decode_strobe() : 4'h0;
+        #(random_fraction(PCLK_PERIOD));
+        case (state)
+          DECODE_CORE_RESET: begin
+            what = "first cycle after a core reset";
+            vif.core_rst_n_drive = 1'b0;
+            #(CORE_RESET_MIN);
+            vif.core_rst_n_drive = 1'b1;
+            low = vif.adc_index[0];
+            clear_ledger();
+            new_searched_segment("after a core reset of the decode sweep", -1, low - 2);
+            decode_half = 1'b0;
+            decode_reset_model();
+          end
+          DECODE_PRESET: begin
+            what = "first cycle after presetn";
+            vif.presetn_drive = 1'b0;
+            #(PRESET_MIN);
+            vif.presetn_drive = 1'b1;
+          end
+          default: begin
+            what = $sformatf("first cycle after an ADC %s reset", (i % 2 == 0) ? "A" : "B");
+            adc_quiet_point();
+            low = vif.adc_index[0];
+            if (i % 2 == 0)
+              vif.adc_a_rst_n_drive = 1'b0;
+            else
+              vif.adc_b_rst_n_drive = 1'b0;
+            #(ADC_RESET_MIN);
+            vif.adc_a_rst_n_drive = 1'b1;
+            vif.adc_b_rst_n_drive = 1'b1;
+            release_index = vif.adc_index[i % 2];
+          end
+        endcase
+        decode_access(access, what, 1'b1, state == DECODE_CORE_RESET);
+        if (state == DECODE_ADC_RESET)
+          record_restart(what, low, (i % 2 == 0) ? release_index + 2 : 0, (i % 2 == 1) ? release_index + 2 : 0);
+      end
+      decode_readback(what);
+    endtask
+
+    // Sweep of one quiet or running state: every address read and written
+    task automatic decode_sweep(logic [11:0] addresses [$], string what);
+      decode_access_t access;
+      decode_alias_readback = 1'b0;
+      foreach (addresses[i]) begin
+        access.address = addresses[i];
+        access.write = 1'b0;
+        access.strobe = 4'h0;
+        decode_access(access, what);
+        access.write = 1'b1;
+        access.strobe = decode_strobe();
+        decode_access(access, what);
+      end
+      decode_readback(what);
+      decode_check_bins(what);
+      decode_alias_readback = 1'b1;
+    endtask
+
+    // The bursts of a pending swap need the ADCs paused and a run of known NCO step, which a state
+    // that runs alone has not made yet
+    task automatic decode_pause_flow();
+      if (!decode_started) begin
+        exact_start(1'b0, '0, "register decode");
+        adc_offer(16 * 4);
+        decode_started = 1'b1;
+      end
+      adc_pause();
+      drain("register decode");
+      close_search_window();
+    endtask
+
+    // The states in turn; +decode_states=LIST picks states by number
+    task automatic test_register_decode();
+      logic [11:0] addresses [$];
+      logic [11:0] few [$];
+      string states;
+      if (!$value$plusargs("decode_group=%d", decode_group))
+        decode_group = 128;
+      if (!$value$plusargs("decode_states=%s", states))
+        states = "56701234";
+      decode_accesses = 0;
+      decode_refused = 0;
+      decode_changes = 0;
+      decode_strobe_turn = 0;
+      decode_since_readback = 0;
+      decode_alias_readback = 1'b1;
+      decode_bin_reads.delete();
+      decode_addresses(addresses);
+
+      // one address of every addr[6:2], with the page class, addr[11] and addr[1:0] at random,
+      // for the states that take one reset or one waiting access each
+      for (int word = 0; word < 32; word++)
+        few.push_back(addresses[test_random.range(addresses.size() - 1)] & 12'hF83 | 12'(word << 2));
+
+      power_on();
+      control = 32'd0;
+      decode_half = 1'b0;
+      decode_started = 1'b0;
+      for (int s = 0; s < states.len(); s++) begin
+        decode_state_t state;
+        state = decode_state_t'(states[s] - "0");
+        decode_free_bits(state);
+        case (state)
+          DECODE_CORE_RESET: begin
+            decode_n_open = 1'b1;
+            decode_after_resets(few, DECODE_CORE_RESET);
+          end
+          DECODE_PRESET: begin
+            // the gap that the last core reset opened closes with the first word
+            #2000;
+            decode_n_open = !control[CONTROL_RUN];
+            decode_take_model("before the presetn pulses");
+            decode_after_resets(few, DECODE_PRESET);
+          end
+          DECODE_ADC_RESET: begin
+            // the engine runs, so that each restart's count places its run
+            exact_start(1'b0, '0, "before the ADC resets");
+            decode_started = 1'b1;
+            decode_n_open = 1'b0;
+            adc_free_run();
+            decode_take_model("before the ADC resets");
+            decode_after_resets(few, DECODE_ADC_RESET);
+            adc_pause();
+            drain("after the ADC resets");
+            close_search_window();
+          end
+          DECODE_IDLE: begin
+            decode_free_bits(DECODE_IDLE);
+            exact_start(1'b0, '0, "register decode");
+            decode_started = 1'b1;
+            adc_offer(16 * 8);
+            drain("register decode");
+            engine_stop();
+            swap_paused(!decode_half, "register decode");
+            decode_half = !decode_half;
+            check_indices("register decode, idle");
+            decode_n_open = 1'b1;
+            decode_take_model("idle");
+            decode_sweep(addresses, "idle");
+            check_indices("register decode, after the idle sweep");
+          end
+          DECODE_RUNNING: begin
+            if (!control[CONTROL_RUN])
+              engine_start(1'b0);
+            decode_n_open = 1'b0;
+            decode_take_model("engine running");
+            adc_free_run();
+            decode_sweep(addresses, "engine running");
+            adc_pause();
+            drain("engine running");
+            close_search_window();
+            check_indices("register decode, after the running sweep");
+          end
+          DECODE_PENDING: begin
+            decode_pause_flow();
+            decode_take_model("before the pending swaps");
+            decode_pending(addresses);
+            check_indices("register decode, after the pending swaps");
+          end
+          DECODE_HALF_WAITING, DECODE_BIN_WAITING: begin
+            decode_pause_flow();
+            decode_take_model("before the waiting accesses");
+            decode_waiting(few, state == DECODE_BIN_WAITING);
+            check_indices("register decode, after the waiting accesses");
+          end
+          default: ;
+        endcase
+        $display("register decode: state %0d done at %0t, %0d accesses so far, %0d refused, %0d registers changed",
+                 int'(state), $time, decode_accesses, decode_refused, decode_changes);
+      end
+      if (decode_changes > 12)
+        fail($sformatf("register decode: %0d register reads differed from the model in all", decode_changes));
+      swap_paused(!decode_half, "register decode, end");
+      decode_half = !decode_half;
+      check_indices("register decode, end");
+      check_shadow("register decode, end", 8);
+      check_segments("register decode");
+      $display("register decode: %0d accesses, %0d of them refused, %0d registers changed", decode_accesses,
+               decode_refused, decode_changes);
+    endtask
+
+    // Words that a full output FIFO drops keep their numbers (design review C20). With the ADCs
+    // paused and the FIFO empty, phs_ready low and 16 * W pairs offered make exactly W words, of
+    // which the FIFO keeps 8 and drops W - 8. The next run after a restart at a pause then starts
+    // with word number (words received) + (words dropped), and GAP_WORD and GAP_MISSED must place
+    // it there. The drops come from this arithmetic alone, never from OUTPUT_DROPS.
+    localparam int OUTPUT_FIFO_WORDS = 8;
+
+    task automatic drop_stall(int produced, string what);
+      int received;
+      received = words.size();
+      ready_mode = READY_LOW;
+      adc_offer(16 * produced);
+      #(2000);
+      ready_mode = READY_HIGH;
+      #(2000);
+      expect_value({what, ": words received from the stall"}, words.size() - received, OUTPUT_FIFO_WORDS);
+    endtask
+
+    task automatic drop_restart(string name, int dropped);
+      gap_group(name);
+      gap_list[gap_list.size() - 1].drops_before = dropped;
+      gap_host_restart(name);
+      gap_wait_restart(name);
+      new_exact_segment(name);
+      gap_list[gap_list.size() - 1].segment = segments.size() - 1;
+      adc_offer(16 * 8);
+      drain(name);
+      gap_read(name);
+    endtask
+
+    task automatic test_drop_numbering();
+      int dropped;
+      int stall_drops [2];
+      logic [31:0] drops;
+      gap_power_on();
+      adc_pause();
+      drain("drop numbering");
+      close_search_window();
+      nco_step = NCO_STEP_VALUE;
+      reg_write(ADDR_NCO_STEP, nco_step);
+      drop_restart("host restart before the stalls", 0);
+
+      // a segment holds one gap of dropped words, so a restart follows each stall
+      dropped = 0;
+      for (int stall = 0; stall < 3; stall++) begin
+        int extra;
+        extra = test_random.range(6, 1);
+        drop_stall(OUTPUT_FIFO_WORDS + extra, $sformatf("stall %0d", stall));
+        segments[segments.size() - 1].gap = extra;
+        dropped += extra;
+        reg_read(ADDR_OUTPUT_DROPS, drops);
+        expect_value($sformatf("OUTPUT_DROPS after stall %0d", stall), drops, dropped);
+        reg_expect(ADDR_STATUS, 32'h0000_0004, 32'h0000_0004, "STATUS output drop bit after a stall");
+        adc_offer(16 * 4);
+        drain("after a stall");
+        drop_restart($sformatf("host restart after stall %0d", stall), dropped);
+      end
+      check_segments("drop numbering");
+      check_gaps("drop numbering");
+    endtask
diff --git a/tb/pcmp_bench_pkg.sv b/tb/pcmp_bench_pkg.sv
index fd5bd62..ddb405a 100644
--- a/tb/pcmp_bench_pkg.sv
+++ b/tb/pcmp_bench_pkg.sv
@@ -947,6 +947,7 @@ package pcmp_bench_pkg;
 
     `include "pcmp_bench_tests.svh"
     `include "pcmp_bench_gaps.svh"
+    `include "pcmp_bench_decode.svh"
 
     // Run control
     task automatic main();
diff --git a/tb/pcmp_bench_tests.svh b/tb/pcmp_bench_tests.svh
index 2e6f87b..6deb854 100644
--- a/tb/pcmp_bench_tests.svh
+++ b/tb/pcmp_bench_tests.svh
@@ -1482,6 +1482,8 @@
         "capture": test_capture();
         "long_fill": test_long_fill();
         "restart_gap": test_restart_gap();
+        "register_decode": test_register_decode();
+        "drop_numbering": test_drop_numbering();
         default: fail({"unknown test ", name});
       endcase
     endtask
