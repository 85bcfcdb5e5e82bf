// Unit testbench of the host interface: APB slave, register bridge and core registers
//
// The engine, FIFOs and phase difference are replaced by a stub on the core clock that
// answers shadow-bin reads after a set delay, models the swap as pending for a set
// number of cycles, and drives the status inputs. The core clock runs with jitter and
// an offset taken from +seed, so that the two clocks keep changing phase.
module host_if_tb;

  // Clocks
  logic pclk = 1'b0;
  logic core_clk = 1'b0;
  int unsigned seed = 1;
  real core_half_ns = 6.0605;

  always #10 pclk = ~pclk;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("core_half_ns=%f", core_half_ns));
    void'($urandom(seed));
    #(real'($urandom_range(1000, 0)) / 100.0);
    forever begin
      #(core_half_ns + (real'($urandom_range(400, 0)) - 200.0) / 1000.0);
      core_clk = ~core_clk;
    end
  end

  // Resets and synchronizers, as at the top level
  logic presetn = 1'b0;
  logic core_rst_n = 1'b0;
  logic preset_n;
  logic core_reset_n;
  logic core_alive;

  pcmp_reset_sync u_preset_sync (
    .clk (pclk), .rst_n_in (presetn), .scan_mode (1'b0), .rst_n_out (preset_n)
  );

  pcmp_reset_sync u_core_reset_sync (
    .clk (core_clk), .rst_n_in (core_rst_n), .scan_mode (1'b0), .rst_n_out (core_reset_n)
  );

  pcmp_sync #(.RESET_VALUE(1'b1)) u_core_alive_sync (
    .clk (pclk), .rst_n (preset_n), .d (core_rst_n), .q (core_alive)
  );

  // A reset has acted once it has been low at 8 rising edges of pclk, the minimum length of presetn
  // and core_rst_n. From a random start state the outputs hold anything until then, because a reset
  // that is low from time zero has no falling edge and acts only at a clock edge. The monitors judge
  // from that point on and keep judging through later resets, which assert from a known state.
  localparam int RESET_CYCLES = 8;
  int presetn_low_edges = 0;
  int core_rst_low_edges = 0;
  bit apb_judged = 1'b0;
  bit core_judged = 1'b0;

  always @(posedge pclk) begin
    core_rst_low_edges = core_rst_n ? 0 : core_rst_low_edges + 1;
    core_judged = core_judged || core_rst_low_edges >= RESET_CYCLES;
  end

  // APB
  logic [11:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [3:0]  pstrb = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  logic        apb_req;
  logic [11:0] apb_addr;
  logic        apb_write;
  logic [31:0] apb_wdata;
  logic [3:0]  apb_strb;
  logic        apb_done;
  logic [31:0] apb_rdata;
  logic        apb_err;

  logic        access;
  logic [11:0] addr;
  logic        write;
  logic [31:0] wdata;
  logic [3:0]  strb;
  logic        access_done;
  logic [31:0] rdata;
  logic        err;

  apb_slave u_apb (
    .pclk (pclk), .rst_n (preset_n), .scan_en (1'b0),
    .paddr (paddr), .psel (psel), .penable (penable), .pwrite (pwrite), .pwdata (pwdata), .pstrb (pstrb),
    .prdata (prdata), .pready (pready), .pslverr (pslverr),
    .req (apb_req), .addr (apb_addr), .write (apb_write), .wdata (apb_wdata), .strb (apb_strb),
    .done (apb_done), .rdata (apb_rdata), .err (apb_err)
  );

  reg_bridge u_bridge (
    .pclk (pclk), .pclk_rst_n (preset_n), .core_alive (core_alive),
    .apb_req (apb_req), .apb_addr (apb_addr), .apb_write (apb_write), .apb_wdata (apb_wdata),
    .apb_strb (apb_strb), .apb_done (apb_done), .apb_rdata (apb_rdata), .apb_err (apb_err),
    .core_clk (core_clk), .core_rst_n (core_reset_n),
    .access (access), .addr (addr), .write (write), .wdata (wdata), .strb (strb),
    .access_done (access_done), .rdata (rdata), .err (err)
  );

  // Core registers and the stub around them
  logic [31:0] nco_step;
  logic        adc_a_alive = 1'b1;
  logic        adc_b_alive = 1'b1;
  logic [15:0] fifo_a_overflow_count = 16'h1234;
  logic [15:0] fifo_b_overflow_count = 16'hBEEF;
  logic        fifo_a_overflow_event = 1'b0;
  logic        fifo_b_overflow_event = 1'b0;
  logic        output_drop_event = 1'b0;
  logic        host_restart;
  logic        engine_run;
  logic        keep_fill;
  logic        half_wanted;
  logic        n_load;
  logic [35:0] n_load_value;
  logic        bin_read_req;
  logic [7:0]  bin_read_index;
  logic        bin_read_high;
  logic        bin_read_ack;
  logic [31:0] bin_read_data;
  logic        swap_pending;
  logic        shadow_half;
  logic        engine_running = 1'b0;
  logic        engine_busy = 1'b0;
  logic        restarting = 1'b0;
  logic        restart_pulse = 1'b0;
  logic        restart_event;
  bit          restart_with_write = 1'b0;
  logic        fill_kept = 1'b0;
  logic        shadow_restart_flag = 1'b0;
  logic        queue_drop_pulse = 1'b0;
  logic        queue_drop_event;
  bit          drop_with_write = 1'b0;
  logic        even_saturated_event = 1'b0;
  logic        odd_saturated_event = 1'b0;
  logic [35:0] n;
  logic [63:0] count;
  logic [35:0] swap_n = 36'hA_1111_2222;
  logic [63:0] swap_count = 64'h3333_4444_5555_6666;
  logic [35:0] restart_n = 36'h7_8888_9999;
  logic [63:0] restart_count = 64'hAAAA_BBBB_CCCC_DDDD;
  logic [3:0]  shadow_restarts = 4'h9;
  logic [35:0] first_restart_n = 36'hC_0F1E_2D3C;
  logic [63:0] first_restart_count = 64'h4B5A_6978_8796_A5B4;
  logic [35:0] last_restart_n = 36'h3_C3D2_E1F0;
  logic [63:0] last_restart_count = 64'h0123_4567_89AB_CDEF;

  core_regs u_regs (
    .clk (core_clk), .rst_n (core_reset_n), .scan_en (1'b0),
    .access (access), .addr (addr), .write (write), .wdata (wdata), .strb (strb),
    .access_done (access_done), .rdata (rdata), .err (err),
    .nco_step (nco_step), .adc_a_alive (adc_a_alive), .adc_b_alive (adc_b_alive),
    .fifo_a_overflow_count (fifo_a_overflow_count), .fifo_b_overflow_count (fifo_b_overflow_count),
    .fifo_a_overflow_event (fifo_a_overflow_event), .fifo_b_overflow_event (fifo_b_overflow_event),
    .output_drop_event (output_drop_event),
    .host_restart (host_restart), .engine_run (engine_run), .keep_fill (keep_fill), .half_wanted (half_wanted),
    .n_load (n_load), .n_load_value (n_load_value),
    .bin_read_req (bin_read_req), .bin_read_index (bin_read_index), .bin_read_high (bin_read_high),
    .bin_read_ack (bin_read_ack), .bin_read_data (bin_read_data),
    .swap_pending (swap_pending), .shadow_half (shadow_half), .engine_running (engine_running),
    .engine_busy (engine_busy), .restarting (restarting), .restart_event (restart_event),
    .fill_kept (fill_kept), .shadow_restart_flag (shadow_restart_flag),
    .queue_drop_event (queue_drop_event), .even_saturated_event (even_saturated_event),
    .odd_saturated_event (odd_saturated_event),
    .n (n), .count (count), .swap_n (swap_n), .swap_count (swap_count),
    .restart_n (restart_n), .restart_count (restart_count),
    .restarts (shadow_restarts), .first_restart_n (first_restart_n), .first_restart_count (first_restart_count),
    .last_restart_n (last_restart_n), .last_restart_count (last_restart_count)
  );

  // A queue drop or a restart can be made to fall in the cycle of a core-side write.
  assign queue_drop_event = queue_drop_pulse || (drop_with_write && access && write);
  assign restart_event = restart_pulse || (restart_with_write && access && write);

  // Failure accounting
  int checks = 0;
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $error("%s", message);
  endtask

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      fail(message);
    end
  endtask

  // Engine stub
  int unsigned bin_delay = 3;
  int unsigned swap_delay = 0;
  bit          counting = 1'b0;
  int unsigned core_cycle = 0;
  int unsigned bin_wait = 0;
  bit          bin_busy = 1'b0;
  logic [7:0]  bin_index_taken;
  logic        bin_high_taken;
  int unsigned bin_requests = 0;
  int unsigned restarts = 0;
  int unsigned n_loads = 0;
  logic        wanted_seen;
  int unsigned swap_timer;

  function automatic logic [31:0] bin_pattern(input logic [7:0] index, input logic high);
    bin_pattern = {high ? 8'hB1 : 8'hA0, index, ~index, 8'h5C};
  endfunction

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  always @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      n <= 36'h0_0000_0000;
      count <= 64'd0;
      bin_read_ack <= 1'b0;
      bin_read_data <= 32'd0;
      bin_busy <= 1'b0;
      bin_wait <= 0;
      swap_pending <= 1'b0;
      shadow_half <= 1'b1;
      wanted_seen <= 1'b0;
      swap_timer <= 0;
    end else begin
      // counts, either running as {cycle, cycle} or held
      if (counting) begin
        count <= {32'(core_cycle), 32'(core_cycle)};
        n <= {4'(core_cycle), 32'(core_cycle)};
      end else if (n_load) begin
        n <= n_load_value;
      end

      // shadow-bin reads
      bin_read_ack <= 1'b0;
      if (bin_read_req && !bin_busy && !bin_read_ack) begin
        if (core_judged && (swap_pending || shadow_half == half_wanted)) begin
          fail("shadow-bin read issued while a swap is pending");
        end
        bin_busy <= 1'b1;
        bin_wait <= bin_delay;
        bin_index_taken <= bin_read_index;
        bin_high_taken <= bin_read_high;
        bin_requests <= bin_requests + 1;
      end else if (bin_busy) begin
        if (core_judged
            && (!bin_read_req || bin_read_index != bin_index_taken || bin_read_high != bin_high_taken)) begin
          fail("shadow-bin request changed before its acknowledge");
        end
        if (bin_wait == 0) begin
          bin_read_ack <= 1'b1;
          bin_read_data <= bin_pattern(bin_index_taken, bin_high_taken);
          bin_busy <= 1'b0;
        end else begin
          bin_wait <= bin_wait - 1;
        end
      end

      // swap
      if (half_wanted != wanted_seen) begin
        if (core_judged && swap_pending) begin
          fail("half changed while a swap is pending");
        end
        wanted_seen <= half_wanted;
        swap_pending <= 1'b1;
        swap_timer <= swap_delay;
      end else if (swap_pending) begin
        if (swap_timer == 0) begin
          swap_pending <= 1'b0;
          shadow_half <= !wanted_seen;
        end else begin
          swap_timer <= swap_timer - 1;
        end
      end
    end
  end

  always @(posedge core_clk) begin
    if (core_reset_n && host_restart) begin
      restarts <= restarts + 1;
    end
    if (core_reset_n && n_load) begin
      n_loads <= n_loads + 1;
    end
  end

  // Starts and KEEP_FILL requests. The engine takes the request only in the first cycle of RUN.
  int unsigned starts = 0;
  int unsigned keep_requests = 0;
  logic        run_before = 1'b0;

  always @(posedge core_clk) begin
    run_before <= engine_run;
    if (core_reset_n && engine_run && !run_before) begin
      starts <= starts + 1;
    end
    if (core_judged && core_reset_n && keep_fill) begin
      keep_requests <= keep_requests + 1;
      if (!engine_run || run_before) begin
        fail("KEEP_FILL request outside the first cycle of RUN");
      end
    end
  end

  // Core-side accesses, counted by address and direction
  int unsigned core_writes [4096];
  int unsigned core_reads [4096];

  always @(posedge core_clk) begin
    if (core_reset_n && access) begin
      if (write) begin
        core_writes[addr] <= core_writes[addr] + 1;
      end else begin
        core_reads[addr] <= core_reads[addr] + 1;
      end
    end
  end

  // APB protocol monitor
  logic pready_before = 1'b0;

  always @(posedge pclk) begin
    pready_before <= pready;
    presetn_low_edges = presetn ? 0 : presetn_low_edges + 1;
    apb_judged = apb_judged || presetn_low_edges >= RESET_CYCLES;
    if (apb_judged) begin
      if (pready && !(psel && penable)) begin
        fail("pready outside an access phase");
      end
      if (pready && pready_before) begin
        fail("pready high for two cycles");
      end
      if (pslverr && !pready) begin
        fail("pslverr without pready");
      end
      if (!presetn && pready) begin
        fail("pready during presetn");
      end
      if ($isunknown({pready, pslverr, prdata})) begin
        fail("unknown APB output after presetn has acted");
      end
    end
  end

  // No control output of the core registers is unknown once core reset has acted
  always @(posedge core_clk) begin
    if (core_judged && $isunknown({host_restart, engine_run, keep_fill, half_wanted, n_load, bin_read_req,
                                   bin_read_index, bin_read_high, nco_step, access_done, access})) begin
      fail("unknown core register control after core reset has acted");
    end
  end

  // APB master
  localparam int WATCHDOG = 4000;
  logic [31:0] last_rdata;
  bit          last_err;
  int          last_wait;
  bit          abort_transfer = 1'b0;
  bit          transfer_aborted;

  // Runs one transfer from the current time (just after a rising edge of pclk); returns just
  // after the rising edge that ends it, with psel still set, so that a following call makes a
  // back-to-back transfer.
  task automatic apb_transfer(input logic [11:0] a, input bit w, input logic [31:0] d, input logic [3:0] s);
    int cycles;
    psel = 1'b1;
    penable = 1'b0;
    paddr = a;
    pwrite = w;
    pwdata = d;
    pstrb = w ? s : 4'h0;
    transfer_aborted = 1'b0;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    cycles = 0;
    forever begin
      @(negedge pclk);
      if (abort_transfer) begin
        transfer_aborted = 1'b1;
        break;
      end
      if (pready) begin
        last_rdata = prdata;
        last_err = pslverr;
        break;
      end
      cycles++;
      if (cycles > WATCHDOG) begin
        fail($sformatf("APB transfer to %h took over %0d cycles", a, WATCHDOG));
        $finish;
      end
    end
    last_wait = cycles;
    @(posedge pclk);
    #1;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_idle(input int cycles);
    repeat (cycles) @(posedge pclk);
    #1;
  endtask

  task automatic expect_read(input logic [11:0] a, input logic [31:0] wanted, input bit wanted_err = 1'b0);
    apb_transfer(a, 1'b0, 32'd0, 4'h0);
    check(last_rdata === wanted && last_err === wanted_err,
          $sformatf("read %h gave %h err %0d, expected %h err %0d", a, last_rdata, last_err, wanted, wanted_err));
  endtask

  task automatic expect_write(input logic [11:0] a, input logic [31:0] d, input logic [3:0] s,
                              input bit wanted_err = 1'b0);
    apb_transfer(a, 1'b1, d, s);
    check(last_err === wanted_err, $sformatf("write %h gave err %0d, expected %0d", a, last_err, wanted_err));
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
    #1;
  endtask

  task automatic pulse_event(ref logic event_line);
    @(posedge core_clk);
    #1;
    event_line = 1'b1;
    @(posedge core_clk);
    #1;
    event_line = 1'b0;
  endtask

  task automatic reset_all();
    presetn = 1'b0;
    core_rst_n = 1'b0;
    abort_transfer = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    apb_idle(10);
    core_rst_n = 1'b1;
    presetn = 1'b1;
    apb_idle(4);
  endtask

  // Test sequences
  int unsigned writes_before;
  int unsigned reads_before;
  logic [31:0] value;
  logic [31:0] low_word;

  task automatic test_reset_values();
    expect_read(12'h000, 32'h50434D50);
    expect_read(12'h004, 32'd0);
    expect_read(12'h008, 32'd0);
    expect_read(12'h00C, 32'h0000_0200);
    expect_read(12'h010, 32'd0);
    expect_read(12'h014, 32'd0);
    expect_read(12'h018, 32'h0000_1234);
    expect_read(12'h01C, 32'h0000_BEEF);
    expect_read(12'h020, 32'd0);
    expect_read(12'h024, 32'd0);
    expect_read(12'h028, 32'd0);
    expect_read(12'h02C, 32'd0);
    expect_read(12'h030, 32'h1111_2222);
    expect_read(12'h034, 32'h0000_000A);
    expect_read(12'h038, 32'h8888_9999);
    expect_read(12'h03C, 32'h0000_0007);
    expect_read(12'h040, 32'd0);
    expect_read(12'h044, 32'd0);
    expect_read(12'h048, 32'h5555_6666);
    expect_read(12'h04C, 32'h3333_4444);
    expect_read(12'h050, 32'hCCCC_DDDD);
    expect_read(12'h054, 32'hAAAA_BBBB);
    expect_read(12'h058, 32'h0000_0009);
    expect_read(12'h05C, 32'h0F1E_2D3C);
    expect_read(12'h060, 32'h0000_000C);
    expect_read(12'h064, 32'h8796_A5B4);
    expect_read(12'h068, 32'h4B5A_6978);
    expect_read(12'h06C, 32'hC3D2_E1F0);
    expect_read(12'h070, 32'h0000_0003);
    expect_read(12'h074, 32'h89AB_CDEF);
    expect_read(12'h078, 32'h0123_4567);
  endtask

  task automatic test_read_write();
    // full and partial writes of NCO_STEP
    expect_write(12'h008, 32'hDEADBEEF, 4'hF);
    check(nco_step == 32'hDEADBEEF, "NCO_STEP output after write");
    expect_read(12'h008, 32'hDEADBEEF);
    expect_write(12'h008, 32'h11223344, 4'b0101);
    expect_read(12'h008, 32'hDE22BE44);
    expect_write(12'h008, 32'h55667788, 4'b1010);
    expect_read(12'h008, 32'h5522_7744);
    expect_write(12'h008, 32'hFFFFFFFF, 4'b0000);
    expect_read(12'h008, 32'h5522_7744);

    // drop counters
    expect_write(12'h020, 32'h0102_0304, 4'hF);
    expect_read(12'h020, 32'h0102_0304);
    expect_write(12'h020, 32'hAABB_CCDD, 4'b1000);
    expect_read(12'h020, 32'hAA02_0304);
    expect_write(12'h024, 32'h0506_0708, 4'b0011);
    expect_read(12'h024, 32'h0000_0708);

    // CONTROL: RUN holds, RESTART pulses and reads 0
    expect_write(12'h004, 32'h0000_0001, 4'h1);
    check(engine_run == 1'b1, "RUN output after write");
    expect_read(12'h004, 32'h0000_0001);
    writes_before = restarts;
    expect_write(12'h004, 32'h0000_0003, 4'h1);
    wait_core(2);
    check(restarts == writes_before + 1, "one restart pulse for CONTROL.RESTART");
    expect_read(12'h004, 32'h0000_0001);
    expect_write(12'h004, 32'h0000_0002, 4'h2);
    wait_core(2);
    check(restarts == writes_before + 1, "no restart pulse without strobe 0");
    expect_read(12'h004, 32'h0000_0001);
    expect_write(12'h004, 32'h0000_0000, 4'h1);
    expect_read(12'h004, 32'h0000_0000);
    check(restarts == writes_before + 1, "no restart pulse when bit 1 is 0");

    // HALF bits 8 and 9 are read-only and ignored
    expect_write(12'h00C, 32'h0000_0300, 4'h3);
    expect_read(12'h00C, 32'h0000_0200);
  endtask

  task automatic test_errors();
    // read-only registers
    expect_write(12'h000, 32'h0, 4'hF, 1'b1);
    expect_read(12'h000, 32'h50434D50);
    expect_write(12'h014, 32'hFFFFFFFF, 4'hF, 1'b1);
    expect_write(12'h018, 32'hFFFFFFFF, 4'hF, 1'b1);
    expect_read(12'h018, 32'h0000_1234);
    expect_write(12'h01C, 32'hFFFFFFFF, 4'hF, 1'b1);
    for (int a = 12'h030; a <= 12'h054; a += 4) begin
      expect_write(12'(a), 32'hFFFFFFFF, 4'hF, 1'b1);
    end
    expect_write(12'h014, 32'h0, 4'h0, 1'b1);
    expect_read(12'h030, 32'h1111_2222);
    check_record_read_only();
    // unmapped and unaligned addresses
    expect_read(12'h07C, 32'd0, 1'b1);
    expect_read(12'h080, 32'd0, 1'b1);
    expect_read(12'h400, 32'd0, 1'b1);
    expect_read(12'h7FC, 32'd0, 1'b1);
    expect_read(12'h001, 32'd0, 1'b1);
    expect_read(12'h802, 32'd0, 1'b1);
    expect_write(12'h058, 32'h1, 4'hF, 1'b1);
    expect_write(12'h07C, 32'h1, 4'hF, 1'b1);
    expect_write(12'h00A, 32'h1, 4'hF, 1'b1);
    expect_read(12'h008, 32'h5522_7744);
    // the bins are read-only
    writes_before = bin_requests;
    expect_write(12'h800, 32'h1, 4'hF, 1'b1);
    expect_write(12'hFFC, 32'h1, 4'hF, 1'b1);
    check(bin_requests == writes_before, "a write to the bins reached the engine");
  endtask

  task automatic test_status();
    expect_read(12'h010, 32'd0);
    pulse_event(fifo_a_overflow_event);
    pulse_event(odd_saturated_event);
    expect_read(12'h010, 32'h0000_0021);
    pulse_event(fifo_b_overflow_event);
    pulse_event(output_drop_event);
    pulse_event(queue_drop_pulse);
    pulse_event(even_saturated_event);
    expect_read(12'h010, 32'h0000_003F);
    // W1C needs strobe 0
    expect_write(12'h010, 32'h0000_003F, 4'hE);
    expect_read(12'h010, 32'h0000_003F);
    expect_write(12'h010, 32'h0000_0005, 4'h1);
    expect_read(12'h010, 32'h0000_003A);
    expect_write(12'h010, 32'h0000_00FF, 4'h1);
    expect_read(12'h010, 32'h0000_0000);
    // the events also counted their drops
    expect_read(12'h020, 32'hAA02_0305);
    expect_read(12'h024, 32'h0000_0709);
  endtask

  task automatic test_counters();
    expect_write(12'h020, 32'hFFFF_FFFD, 4'hF);
    repeat (5) pulse_event(output_drop_event);
    expect_read(12'h020, 32'hFFFF_FFFF);
    expect_write(12'h024, 32'hFFFF_FFFE, 4'hF);
    repeat (3) pulse_event(queue_drop_pulse);
    expect_read(12'h024, 32'hFFFF_FFFF);
    expect_write(12'h020, 32'd0, 4'hF);
    expect_write(12'h024, 32'd0, 4'hF);
    expect_read(12'h020, 32'd0);
    expect_read(12'h024, 32'd0);
    expect_write(12'h010, 32'h0000_00FF, 4'h1);
    // a drop in the cycle of a write: the write of the count wins, the sticky bit is set
    expect_read(12'h010, 32'h0000_0000);
    drop_with_write = 1'b1;
    expect_write(12'h024, 32'd100, 4'hF);
    drop_with_write = 1'b0;
    expect_read(12'h024, 32'd100);
    expect_read(12'h010, 32'h0000_0008);
    drop_with_write = 1'b1;
    expect_write(12'h010, 32'h0000_0008, 4'h1);
    drop_with_write = 1'b0;
    expect_read(12'h010, 32'h0000_0008);
    expect_read(12'h024, 32'd101);
    expect_write(12'h010, 32'h0000_0008, 4'h1);
    expect_read(12'h010, 32'h0000_0000);
    expect_write(12'h024, 32'd0, 4'hF);
  endtask

  task automatic test_n_load();
    // stopped and idle: loads
    writes_before = n_loads;
    expect_write(12'h028, 32'h1234_5678, 4'hF);
    check(n_loads == writes_before + 1, "one n load for N_LO");
    expect_read(12'h028, 32'h1234_5678);
    expect_write(12'h02C, 32'h0000_00FA, 4'h1);
    expect_read(12'h028, 32'h1234_5678);
    expect_read(12'h02C, 32'h0000_000A);
    expect_write(12'h028, 32'hAABB_CCDD, 4'b0110);
    expect_read(12'h028, 32'h12BB_CC78);
    expect_read(12'h02C, 32'h0000_000A);
    expect_write(12'h02C, 32'h0000_0005, 4'h0);
    expect_read(12'h028, 32'h12BB_CC78);
    expect_read(12'h02C, 32'h0000_000A);
    check(n == 36'hA_12BB_CC78, "n after loads");
    // refused while running, busy or restarting
    writes_before = n_loads;
    expect_write(12'h004, 32'h1, 4'h1);
    expect_write(12'h028, 32'h0, 4'hF, 1'b1);
    expect_write(12'h02C, 32'h0, 4'hF, 1'b1);
    expect_write(12'h004, 32'h0, 4'h1);
    engine_running = 1'b1;
    expect_write(12'h028, 32'h0, 4'hF, 1'b1);
    engine_running = 1'b0;
    engine_busy = 1'b1;
    expect_write(12'h028, 32'h0, 4'hF, 1'b1);
    engine_busy = 1'b0;
    restarting = 1'b1;
    expect_write(12'h02C, 32'h0, 4'hF, 1'b1);
    restarting = 1'b0;
    check(n_loads == writes_before, "n loaded while the engine was not stopped and idle");
    expect_read(12'h028, 32'h12BB_CC78);
    expect_read(12'h02C, 32'h0000_000A);
  endtask

  task automatic test_state();
    engine_running = 1'b1;
    expect_read(12'h014, 32'h0000_0001);
    engine_running = 1'b0;
    engine_busy = 1'b1;
    expect_read(12'h014, 32'h0000_0002);
    engine_busy = 1'b0;
    restarting = 1'b1;
    expect_read(12'h014, 32'h0000_0004);
    restarting = 1'b0;
    adc_a_alive = 1'b0;
    expect_read(12'h014, 32'h0000_0008);
    adc_a_alive = 1'b1;
    adc_b_alive = 1'b0;
    expect_read(12'h014, 32'h0000_0010);
    adc_b_alive = 1'b1;
    shadow_restart_flag = 1'b1;
    expect_read(12'h014, 32'h0000_0020);
    shadow_restart_flag = 1'b0;
    fill_kept = 1'b1;
    expect_read(12'h014, 32'h0000_0040);
    fill_kept = 1'b0;
    expect_read(12'h014, 32'h0000_0000);
    // every bit at once
    {engine_running, engine_busy, restarting, shadow_restart_flag, fill_kept} = '1;
    {adc_a_alive, adc_b_alive} = '0;
    expect_read(12'h014, 32'h0000_007F);
    {engine_running, engine_busy, restarting, shadow_restart_flag, fill_kept} = '0;
    {adc_a_alive, adc_b_alive} = '1;
    expect_read(12'h014, 32'h0000_0000);
  endtask

  task automatic test_latches();
    counting = 1'b1;
    for (int trial = 0; trial < 4; trial++) begin
      apb_transfer(12'h040, 1'b0, 32'd0, 4'h0);
      low_word = last_rdata;
      apb_idle(trial * 7);
      expect_read(12'h044, low_word);
      apb_transfer(12'h028, 1'b0, 32'd0, 4'h0);
      low_word = last_rdata;
      apb_idle(trial * 5);
      expect_read(12'h02C, {28'd0, low_word[3:0]});
    end
    counting = 1'b0;
    apb_idle(2);
  endtask

  // Restart record of the shadow half
  function automatic logic [31:0] record_word(input logic [11:0] a);
    case (a)
      12'h058: record_word = {28'd0, shadow_restarts};
      12'h05C: record_word = first_restart_n[31:0];
      12'h060: record_word = {28'd0, first_restart_n[35:32]};
      12'h064: record_word = first_restart_count[31:0];
      12'h068: record_word = first_restart_count[63:32];
      12'h06C: record_word = last_restart_n[31:0];
      12'h070: record_word = {28'd0, last_restart_n[35:32]};
      12'h074: record_word = last_restart_count[31:0];
      default: record_word = last_restart_count[63:32];
    endcase
  endfunction

  task automatic expect_record();
    for (int a = 12'h058; a <= 12'h078; a += 4) begin
      expect_read(12'(a), record_word(12'(a)));
    end
  endtask

  // Every bit of every record word at 0 and at 1, then a random record
  task automatic test_restart_records();
    logic [3:0]  saved_restarts;
    logic [35:0] saved_first_n;
    logic [63:0] saved_first_count;
    logic [35:0] saved_last_n;
    logic [63:0] saved_last_count;
    saved_restarts = shadow_restarts;
    saved_first_n = first_restart_n;
    saved_first_count = first_restart_count;
    saved_last_n = last_restart_n;
    saved_last_count = last_restart_count;
    expect_record();
    shadow_restarts = ~shadow_restarts;
    first_restart_n = ~first_restart_n;
    first_restart_count = ~first_restart_count;
    last_restart_n = ~last_restart_n;
    last_restart_count = ~last_restart_count;
    expect_record();
    shadow_restarts = '1;
    first_restart_n = '1;
    first_restart_count = '1;
    last_restart_n = '1;
    last_restart_count = '1;
    expect_record();
    shadow_restarts = '0;
    first_restart_n = '0;
    first_restart_count = '0;
    last_restart_n = '0;
    last_restart_count = '0;
    expect_record();
    for (int trial = 0; trial < 4; trial++) begin
      shadow_restarts = 4'($urandom);
      first_restart_n = {4'($urandom), 32'($urandom)};
      first_restart_count = {32'($urandom), 32'($urandom)};
      last_restart_n = {4'($urandom), 32'($urandom)};
      last_restart_count = {32'($urandom), 32'($urandom)};
      expect_record();
    end
    shadow_restarts = saved_restarts;
    first_restart_n = saved_first_n;
    first_restart_count = saved_first_count;
    last_restart_n = saved_last_n;
    last_restart_count = saved_last_count;
    expect_record();
  endtask

  // Writes to the record words end with pslverr and change no register or control
  task automatic check_record_read_only();
    logic [31:0] saved [5];
    logic [11:0] kept [5] = '{12'h004, 12'h008, 12'h00C, 12'h020, 12'h024};
    logic [31:0] saved_step;
    bit          saved_run;
    bit          saved_half;
    int unsigned saved_restart_pulses;
    int unsigned saved_loads;
    int unsigned saved_keeps;
    int unsigned saved_bins;
    for (int r = 0; r < 5; r++) begin
      apb_transfer(kept[r], 1'b0, 32'd0, 4'h0);
      saved[r] = last_rdata;
    end
    saved_step = nco_step;
    saved_run = engine_run;
    saved_half = half_wanted;
    saved_restart_pulses = restarts;
    saved_loads = n_loads;
    saved_keeps = keep_requests;
    saved_bins = bin_requests;
    for (int a = 12'h058; a <= 12'h078; a += 4) begin
      expect_write(12'(a), 32'hFFFF_FFFF, 4'hF, 1'b1);
      expect_write(12'(a), 32'h0000_0000, 4'hF, 1'b1);
    end
    expect_write(12'h078, 32'h0, 4'h0, 1'b1);
    wait_core(2);
    expect_record();
    for (int r = 0; r < 5; r++) begin
      expect_read(kept[r], saved[r]);
    end
    check(nco_step == saved_step && engine_run == saved_run && half_wanted == saved_half,
          "a write to a record word changed a control output");
    check(restarts == saved_restart_pulses && n_loads == saved_loads && keep_requests == saved_keeps
          && bin_requests == saved_bins, "a write to a record word made a request");
  endtask

  // Every word address from the end of the record to the bins is unmapped
  task automatic test_unmapped_sweep();
    for (int a = 12'h07C; a < 12'h800; a += 4) begin
      expect_read(12'(a), 32'd0, 1'b1);
    end
  endtask

  // STATUS bit 6 is sticky like the others and cleared only by a one in its own place
  task automatic test_restart_status();
    expect_write(12'h010, 32'h0000_00FF, 4'h1);
    expect_read(12'h010, 32'h0000_0000);
    pulse_event(restart_pulse);
    expect_read(12'h010, 32'h0000_0040);
    pulse_event(fifo_a_overflow_event);
    expect_read(12'h010, 32'h0000_0041);
    expect_write(12'h010, 32'h0000_003F, 4'h1);
    expect_read(12'h010, 32'h0000_0040);
    expect_write(12'h010, 32'hFFFF_FFBF, 4'hF);
    expect_read(12'h010, 32'h0000_0040);
    expect_write(12'h010, 32'h0000_0000, 4'hF);
    expect_read(12'h010, 32'h0000_0040);
    // W1C needs strobe 0
    expect_write(12'h010, 32'h0000_0040, 4'hE);
    expect_read(12'h010, 32'h0000_0040);
    expect_write(12'h010, 32'h0000_0040, 4'h1);
    expect_read(12'h010, 32'h0000_0000);
    // set again after its clear
    pulse_event(restart_pulse);
    expect_read(12'h010, 32'h0000_0040);
    expect_write(12'h010, 32'h0000_00FF, 4'h1);
    expect_read(12'h010, 32'h0000_0000);
    // an event in the cycle of its clear keeps the bit set
    restart_with_write = 1'b1;
    expect_write(12'h010, 32'h0000_0040, 4'h1);
    restart_with_write = 1'b0;
    expect_read(12'h010, 32'h0000_0040);
    expect_write(12'h010, 32'h0000_0040, 4'h1);
    expect_read(12'h010, 32'h0000_0000);
  endtask

  // KEEP_FILL reads 0 and asks for a kept start only with a write that sets RUN from 0 to 1
  task automatic expect_start(input logic [31:0] d, input logic [3:0] s, input int unsigned wanted_starts,
                              input int unsigned wanted_keeps, input logic [31:0] wanted_control,
                              input string message);
    int unsigned starts_before;
    int unsigned keeps_before;
    starts_before = starts;
    keeps_before = keep_requests;
    expect_write(12'h004, d, s);
    wait_core(2);
    check(starts == starts_before + wanted_starts && keep_requests == keeps_before + wanted_keeps,
          $sformatf("%s: %0d starts, %0d KEEP_FILL requests", message, starts - starts_before,
                    keep_requests - keeps_before));
    check(engine_run == wanted_control[0], $sformatf("%s: RUN output %0d", message, engine_run));
    expect_read(12'h004, wanted_control);
  endtask

  task automatic test_keep_fill();
    int unsigned starts_before;
    int unsigned keeps_before;
    logic [31:0] saved_step;
    expect_write(12'h004, 32'h0000_0000, 4'h1);
    wait_core(2);

    expect_start(32'h0000_0005, 4'h1, 1, 1, 32'h1, "a start with KEEP_FILL");
    expect_start(32'h0000_0005, 4'h1, 0, 0, 32'h1, "KEEP_FILL with RUN already set");
    expect_start(32'h0000_0004, 4'h1, 0, 0, 32'h0, "a stop with KEEP_FILL");
    expect_start(32'h0000_0004, 4'h1, 0, 0, 32'h0, "KEEP_FILL alone while stopped");
    expect_start(32'h0000_0005, 4'hE, 0, 0, 32'h0, "a write of CONTROL without strobe 0");
    expect_start(32'h0000_0001, 4'h1, 1, 0, 32'h1, "an ordinary start");
    expect_start(32'h0000_0000, 4'h1, 0, 0, 32'h0, "an ordinary stop");

    // bit 2 in another register's data
    keeps_before = keep_requests;
    saved_step = nco_step;
    expect_write(12'h008, 32'hFFFF_FFFF, 4'hF);
    expect_write(12'h008, saved_step, 4'hF);
    expect_write(12'h024, 32'h0000_0005, 4'hF);
    expect_write(12'h024, 32'h0000_0000, 4'hF);
    wait_core(2);
    check(keep_requests == keeps_before, "KEEP_FILL request from a write of another register");

    // a second kept start, with every other bit of the word set but RESTART
    expect_start(32'hFFFF_FFFD, 4'hF, 1, 1, 32'h1, "a second start with KEEP_FILL");
    expect_start(32'h0000_0000, 4'h1, 0, 0, 32'h0, "a stop");

    // With RESTART in the same write the engine makes an ordinary start of it, so the port may
    // carry the request or not. The monitor still holds any request to the first cycle of RUN.
    writes_before = restarts;
    starts_before = starts;
    expect_write(12'h004, 32'h0000_0007, 4'h1);
    wait_core(2);
    check(restarts == writes_before + 1 && starts == starts_before + 1 && engine_run == 1'b1,
          "one restart and one start for RUN, RESTART and KEEP_FILL together");
    expect_read(12'h004, 32'h0000_0001);
    expect_start(32'h0000_0000, 4'h1, 0, 0, 32'h0, "a stop after RESTART");
  endtask

  task automatic test_shadow_reads();
    int delays [4] = '{0, 1, 7, 60};
    for (int d = 0; d < 4; d++) begin
      bin_delay = delays[d];
      for (int b = 0; b < 256; b += 37) begin
        reads_before = bin_requests;
        expect_read(12'h800 + 12'(8 * b), bin_pattern(8'(b), 1'b0));
        expect_read(12'h804 + 12'(8 * b), bin_pattern(8'(b), 1'b1));
        check(bin_requests == reads_before + 2, "one engine request per shadow read");
      end
    end
    expect_read(12'hFF8, bin_pattern(8'd255, 1'b0));
    expect_read(12'hFFC, bin_pattern(8'd255, 1'b1));
    bin_delay = 3;
  endtask

  task automatic test_swap();
    int started;
    // an idle swap: the host's view flips within a few cycles
    swap_delay = 0;
    expect_write(12'h00C, 32'h1, 4'h1);
    apb_idle(3);
    expect_read(12'h00C, 32'h0000_0001);
    expect_read(12'h800, bin_pattern(8'd0, 1'b0));
    // a long swap: reads and a further change wait, a repeated write does not
    swap_delay = 400;
    expect_write(12'h00C, 32'h0, 4'h1);
    expect_read(12'h00C, 32'h0000_0100);
    expect_write(12'h00C, 32'h0, 4'h1);
    check(last_wait < 40, "a repeated write of HALF waited");
    started = core_cycle;
    reads_before = bin_requests;
    expect_read(12'h808, bin_pattern(8'd1, 1'b0));
    check(core_cycle - started > 300, "a shadow read did not wait for the pending swap");
    check(bin_requests == reads_before + 1, "one engine request for the shadow read");
    expect_read(12'h00C, 32'h0000_0200);
    expect_write(12'h00C, 32'h1, 4'h1);
    started = core_cycle;
    expect_write(12'h00C, 32'h0, 4'h1);
    check(core_cycle - started > 300, "a change of HALF did not wait for the pending swap");
    expect_read(12'h00C, 32'h0000_0100);
    wait_core(420);
    expect_read(12'h00C, 32'h0000_0200);
    swap_delay = 0;
  endtask

  task automatic test_back_to_back();
    // transfers without an idle cycle between them
    apb_transfer(12'h008, 1'b1, 32'h0BAD_F00D, 4'hF);
    check(last_err == 1'b0, "back-to-back write");
    apb_transfer(12'h008, 1'b0, 32'd0, 4'h0);
    check(last_rdata == 32'h0BAD_F00D, "back-to-back read after write");
    apb_transfer(12'h000, 1'b0, 32'd0, 4'h0);
    check(last_rdata == 32'h50434D50, "back-to-back read");
    apb_transfer(12'h07C, 1'b0, 32'd0, 4'h0);
    check(last_err == 1'b1, "back-to-back error");
    apb_transfer(12'h00C, 1'b0, 32'd0, 4'h0);
    check(last_rdata == 32'h200 && last_err == 1'b0, "back-to-back read after an error");
  endtask

  // Latencies in pclk cycles of a whole transfer, setup phase included
  task automatic measure_latency();
    int shortest [3] = '{1000, 1000, 1000};
    int longest [3] = '{0, 0, 0};
    int cycles;
    for (int trial = 0; trial < 60; trial++) begin
      for (int kind = 0; kind < 3; kind++) begin
        case (kind)
          0: expect_read(12'h000, 32'h50434D50);
          1: expect_write(12'h008, 32'(trial), 4'hF);
          default: begin
            bin_delay = 0;
            expect_read(12'h800, bin_pattern(8'd0, 1'b0));
            bin_delay = 3;
          end
        endcase
        cycles = last_wait + 2;
        if (cycles < shortest[kind]) shortest[kind] = cycles;
        if (cycles > longest[kind]) longest[kind] = cycles;
        apb_idle(trial % 4);
      end
    end
    $display("host_if_tb: pclk cycles per transfer: register read %0d to %0d, register write %0d to %0d, shadow read answered at once %0d to %0d",
             shortest[0], longest[0], shortest[1], longest[1], shortest[2], longest[2]);
  endtask

  // presetn in each cycle of a write. The write must be performed once or not at all,
  // the host's retry must land, and no later response may be taken for a new access.
  task automatic test_presetn_in_write();
    logic [31:0] old_step;
    logic [31:0] new_step;
    int unsigned performed;
    bit aborted;
    for (int offset = 0; offset < 30; offset++) begin
      expect_read(12'h008, nco_step);
      old_step = nco_step;
      new_step = 32'hC0DE_0000 + 32'(offset);
      writes_before = core_writes[12'h008];
      fork
        apb_transfer(12'h008, 1'b1, new_step, 4'hF);
        begin
          repeat (offset) @(posedge pclk);
          #3;
          if (!pready) begin
            presetn = 1'b0;
            abort_transfer = 1'b1;
          end
        end
      join
      aborted = transfer_aborted;
      if (!presetn) begin
        apb_idle(8);
        abort_transfer = 1'b0;
        presetn = 1'b1;
      end
      // The first access after presetn starts at once and must wait for the bridge.
      expect_read(12'h000, 32'h50434D50);
      wait_core(20);
      performed = core_writes[12'h008] - writes_before;
      check(performed <= 1, $sformatf("presetn at offset %0d: write performed %0d times", offset, performed));
      check(nco_step == (performed == 1 ? new_step : old_step),
            $sformatf("presetn at offset %0d: NCO_STEP %h", offset, nco_step));
      if (!aborted) begin
        check(performed == 1, $sformatf("offset %0d: a completed write was not performed", offset));
      end
      expect_write(12'h008, new_step + 32'h100, 4'hF);
      expect_read(12'h008, new_step + 32'h100);
    end
  endtask

  // presetn while a slow shadow read waits on the core side. After presetn the host reads
  // a register, which must not be answered with the bin word.
  task automatic test_presetn_late_ack();
    for (int offset = 2; offset < 40; offset += 3) begin
      bin_delay = 80;
      fork
        apb_transfer(12'h810, 1'b0, 32'd0, 4'h0);
        begin
          repeat (offset) @(posedge pclk);
          #3;
          if (!pready) begin
            presetn = 1'b0;
            abort_transfer = 1'b1;
          end
        end
      join
      if (!presetn) begin
        apb_idle(8);
        abort_transfer = 1'b0;
        presetn = 1'b1;
      end
      bin_delay = 3;
      expect_read(12'h000, 32'h50434D50);
      expect_read(12'h818, bin_pattern(8'd3, 1'b0));
      expect_read(12'h014, 32'h0);
    end
  endtask

  // Core reset in each cycle of a write. The write ends with pslverr unless it was
  // performed before the reset, and it is never performed after the reset.
  task automatic test_core_reset_in_write();
    int unsigned performed;
    for (int offset = 0; offset < 30; offset++) begin
      expect_write(12'h008, 32'd0, 4'hF);
      writes_before = core_writes[12'h008];
      fork
        apb_transfer(12'h008, 1'b1, 32'hFACE_0000 + 32'(offset), 4'hF);
        begin
          repeat (offset) @(posedge pclk);
          #3;
          core_rst_n = 1'b0;
          apb_idle(8);
          core_rst_n = 1'b1;
        end
      join
      apb_idle(10);
      wait_core(30);
      performed = core_writes[12'h008] - writes_before;
      check(performed <= 1, $sformatf("core reset at offset %0d: write performed %0d times", offset, performed));
      check(nco_step == 32'd0, $sformatf("core reset at offset %0d: write landed after the reset", offset));
      if (performed == 0) begin
        check(last_err == 1'b1, $sformatf("core reset at offset %0d: unperformed write ended without pslverr", offset));
      end
      expect_read(12'h008, 32'd0);
      expect_write(12'h008, 32'h1357_9BDF, 4'hF);
      expect_read(12'h008, 32'h1357_9BDF);
    end
  endtask

  // Accesses during a core reset end with pslverr; those after it are served.
  task automatic test_core_reset_accesses();
    expect_write(12'h008, 32'h2468_ACE0, 4'hF);
    @(posedge pclk);
    #1;
    core_rst_n = 1'b0;
    apb_idle(3);
    writes_before = core_writes[12'h008];
    expect_write(12'h008, 32'h1111_1111, 4'hF, 1'b1);
    expect_read(12'h000, 32'h0, 1'b1);
    expect_read(12'h800, 32'h0, 1'b1);
    apb_idle(4);
    core_rst_n = 1'b1;
    apb_idle(4);
    expect_read(12'h008, 32'd0);
    expect_read(12'h000, 32'h50434D50);
    check(core_writes[12'h008] == writes_before, "a write during core reset was performed");
    // an access whose setup phase is the first cycle after the core reset waits and is served
    core_rst_n = 1'b0;
    apb_idle(8);
    core_rst_n = 1'b1;
    expect_write(12'h008, 32'h0F0F_0F0F, 4'hF);
    expect_read(12'h008, 32'h0F0F_0F0F);
    core_rst_n = 1'b0;
    apb_idle(8);
    core_rst_n = 1'b1;
    expect_read(12'h000, 32'h50434D50);
  endtask

  // Both clocks keep running while many transfers cross.
  task automatic test_crossing_soak();
    logic [31:0] shadow_value;
    shadow_value = nco_step;
    for (int trial = 0; trial < 300; trial++) begin
      value = $urandom;
      case ($urandom_range(3, 0))
        0: begin
          expect_write(12'h008, value, 4'hF);
          shadow_value = value;
        end
        1: expect_read(12'h008, shadow_value);
        2: expect_read(12'h800 + 12'(8 * (value[7:0])) + {value[8], 2'b00}, bin_pattern(value[7:0], value[8]));
        default: expect_read(12'h000, 32'h50434D50);
      endcase
      if ($urandom_range(1, 0) == 1) begin
        apb_idle($urandom_range(4, 0));
      end
    end
  endtask

  initial begin
    reset_all();
    test_reset_values();
    test_read_write();
    test_errors();
    test_status();
    test_counters();
    test_n_load();
    test_state();
    test_restart_records();
    test_restart_status();
    test_keep_fill();
    test_unmapped_sweep();
    test_latches();
    test_shadow_reads();
    test_swap();
    test_back_to_back();
    measure_latency();
    test_presetn_in_write();
    test_presetn_late_ack();
    test_core_reset_in_write();
    test_core_reset_accesses();
    test_crossing_soak();
    $display("host_if_tb: seed %0d, %0d checks, %0d errors", seed, checks, errors);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

  initial begin
    #50ms;
    $error("watchdog");
    $finish;
  end

endmodule
