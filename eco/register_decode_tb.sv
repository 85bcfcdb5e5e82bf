// Unit testbench of the host interface's decode: every address, read and write, in each state
`timescale 1ns/1ps

module register_decode_tb;

  // Cycles within which an access must end, and that a waiting access must go on waiting
  localparam int PROMPT = 30;
  localparam int PATIENT = 80;

  localparam logic [31:0] BLOCK_ID = 32'h50434D50;

  // Clocks and reset ports
  logic pclk = 1'b0;
  logic core_clk = 1'b0;
  logic presetn = 1'b0;
  logic core_rst_n = 1'b0;

  always #10 pclk = !pclk;
  always #6.061 core_clk = !core_clk;

  // APB port
  logic [11:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [3:0]  pstrb = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  // Engine and data path as seen by the core registers
  logic        adc_a_alive = 1'b1;
  logic        adc_b_alive = 1'b1;
  logic [15:0] fifo_a_overflow_count = '0;
  logic [15:0] fifo_b_overflow_count = '0;
  logic        fifo_a_overflow_event = 1'b0;
  logic        fifo_b_overflow_event = 1'b0;
  logic        output_drop_event = 1'b0;
  logic        gap_open = 1'b0;
  logic [2:0]  gaps_closed = '0;
  logic        gap_inexact = 1'b0;
  logic [31:0] gap_word = '0;
  logic [31:0] gap_missed = '0;
  logic        engine_running = 1'b0;
  logic        engine_busy = 1'b0;
  logic        restarting = 1'b0;
  logic        restart_event = 1'b0;
  logic        fill_kept = 1'b0;
  logic        queue_drop_event = 1'b0;
  logic        even_saturated_event = 1'b0;
  logic        odd_saturated_event = 1'b0;
  logic [35:0] n = '0;
  logic [63:0] count = '0;
  logic [35:0] swap_n = '0;
  logic [63:0] swap_count = '0;
  logic [35:0] restart_n = '0;
  logic [63:0] restart_count = '0;
  logic [3:0]  restarts = '0;
  logic [35:0] first_restart_n = '0;
  logic [63:0] first_restart_count = '0;
  logic [35:0] last_restart_n = '0;
  logic [63:0] last_restart_count = '0;
  logic        bin_read_ack = 1'b0;
  logic [31:0] bin_read_data = '0;
  logic        swap_hold = 1'b0;

  logic [31:0] nco_step;
  logic        host_restart;
  logic        engine_run;
  logic        keep_fill;
  logic        half_wanted;
  logic        n_load;
  logic [35:0] n_load_value;
  logic        bin_read_req;
  logic [7:0]  bin_read_index;
  logic        bin_read_high;
  logic        swap_pending;
  logic        shadow_half;
  logic        shadow_restart_flag;

  // Resets, bridge and registers wired as in the top level
  logic core_reset_n;
  logic preset_n;
  logic core_alive;
  logic        apb_req;
  logic [11:0] apb_addr;
  logic        apb_write;
  logic [31:0] apb_wdata;
  logic [3:0]  apb_strb;
  logic        apb_done;
  logic [31:0] apb_rdata;
  logic        apb_err;
  logic        reg_access;
  logic [11:0] reg_addr;
  logic        reg_write;
  logic [31:0] reg_wdata;
  logic [3:0]  reg_strb;
  logic        reg_done;
  logic [31:0] reg_rdata;
  logic        reg_err;

  pcmp_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (1'b0),
    .rst_n_out (core_reset_n)
  );

  pcmp_reset_sync u_preset_sync (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .scan_mode (1'b0),
    .rst_n_out (preset_n)
  );

  pcmp_sync #(.RESET_VALUE(1'b1)) u_core_alive_sync (
    .clk   (pclk),
    .rst_n (preset_n),
    .d     (core_rst_n),
    .q     (core_alive)
  );

  apb_slave u_apb (
    .pclk    (pclk),
    .rst_n   (preset_n),
    .scan_en (1'b0),
    .paddr   (paddr),
    .psel    (psel),
    .penable (penable),
    .pwrite  (pwrite),
    .pwdata  (pwdata),
    .pstrb   (pstrb),
    .prdata  (prdata),
    .pready  (pready),
    .pslverr (pslverr),
    .req     (apb_req),
    .addr    (apb_addr),
    .write   (apb_write),
    .wdata   (apb_wdata),
    .strb    (apb_strb),
    .done    (apb_done),
    .rdata   (apb_rdata),
    .err     (apb_err)
  );

  reg_bridge u_bridge (
    .pclk        (pclk),
    .pclk_rst_n  (preset_n),
    .core_alive  (core_alive),
    .apb_req     (apb_req),
    .apb_addr    (apb_addr),
    .apb_write   (apb_write),
    .apb_wdata   (apb_wdata),
    .apb_strb    (apb_strb),
    .apb_done    (apb_done),
    .apb_rdata   (apb_rdata),
    .apb_err     (apb_err),
    .core_clk    (core_clk),
    .core_rst_n  (core_reset_n),
    .access      (reg_access),
    .addr        (reg_addr),
    .write       (reg_write),
    .wdata       (reg_wdata),
    .strb        (reg_strb),
    .access_done (reg_done),
    .rdata       (reg_rdata),
    .err         (reg_err)
  );

  core_regs u_regs (
    .clk                   (core_clk),
    .rst_n                 (core_reset_n),
    .scan_en               (1'b0),
    .access                (reg_access),
    .addr                  (reg_addr),
    .write                 (reg_write),
    .wdata                 (reg_wdata),
    .strb                  (reg_strb),
    .access_done           (reg_done),
    .rdata                 (reg_rdata),
    .err                   (reg_err),
    .nco_step              (nco_step),
    .adc_a_alive           (adc_a_alive),
    .adc_b_alive           (adc_b_alive),
    .fifo_a_overflow_count (fifo_a_overflow_count),
    .fifo_b_overflow_count (fifo_b_overflow_count),
    .fifo_a_overflow_event (fifo_a_overflow_event),
    .fifo_b_overflow_event (fifo_b_overflow_event),
    .output_drop_event     (output_drop_event),
    .gap_open              (gap_open),
    .gaps_closed           (gaps_closed),
    .gap_inexact           (gap_inexact),
    .gap_word              (gap_word),
    .gap_missed            (gap_missed),
    .host_restart          (host_restart),
    .engine_run            (engine_run),
    .keep_fill             (keep_fill),
    .half_wanted           (half_wanted),
    .n_load                (n_load),
    .n_load_value          (n_load_value),
    .bin_read_req          (bin_read_req),
    .bin_read_index        (bin_read_index),
    .bin_read_high         (bin_read_high),
    .bin_read_ack          (bin_read_ack),
    .bin_read_data         (bin_read_data),
    .swap_pending          (swap_pending),
    .shadow_half           (shadow_half),
    .engine_running        (engine_running),
    .engine_busy           (engine_busy),
    .restarting            (restarting),
    .restart_event         (restart_event),
    .fill_kept             (fill_kept),
    .shadow_restart_flag   (shadow_restart_flag),
    .queue_drop_event      (queue_drop_event),
    .even_saturated_event  (even_saturated_event),
    .odd_saturated_event   (odd_saturated_event),
    .n                     (n),
    .count                 (count),
    .swap_n                (swap_n),
    .swap_count            (swap_count),
    .restart_n             (restart_n),
    .restart_count         (restart_count),
    .restarts              (restarts),
    .first_restart_n       (first_restart_n),
    .first_restart_count   (first_restart_count),
    .last_restart_n        (last_restart_n),
    .last_restart_count    (last_restart_count)
  );

  // The engine's own swap. Its banks pass the boundary at once, or never while swap_hold is set.
  logic [1:0] clear_valid;
  logic       active_half;
  logic       swap_place;
  logic       swap_complete;

  mtau_swap u_swap (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .half_wanted         (half_wanted),
    .write_pointer       (5'd0),
    .even_pointer        (swap_hold ? 5'd1 : 5'd0),
    .odd_pointer         (swap_hold ? 5'd1 : 5'd0),
    .even_in_flight      (2'd0),
    .odd_in_flight       (2'd0),
    .restart_begin       (1'b0),
    .restart_done        (1'b0),
    .restarting          (1'b0),
    .active_half         (active_half),
    .swap_place          (swap_place),
    .swap_complete       (swap_complete),
    .swap_pending        (swap_pending),
    .clear_valid         (clear_valid),
    .shadow_half         (shadow_half),
    .shadow_restart_flag (shadow_restart_flag)
  );

  // Shadow bin words of the stand-in engine
  function automatic logic [31:0] bin_word(input logic half, input logic [7:0] bin, input logic high);
    bin_word = {4'hB, 3'd0, half, bin, 7'd0, high, bin ^ 8'h5A};
  endfunction

  int   bin_delay;
  int   bin_reads;
  bit   bin_read_in_swap;

  always @(posedge core_clk) begin
    bin_read_ack <= 1'b0;
    if (bin_read_req && swap_pending) begin
      bin_read_in_swap <= 1'b1;
    end
    if (bin_read_req && !bin_read_ack) begin
      if (bin_delay == 0) begin
        bin_read_ack <= 1'b1;
        bin_read_data <= bin_word(shadow_half, bin_read_index, bin_read_high);
        bin_reads <= bin_reads + 1;
        bin_delay <= $urandom_range(20);
      end else begin
        bin_delay <= bin_delay - 1;
      end
    end
  end

  // The engine takes a load of n
  always @(posedge core_clk) begin
    if (n_load) begin
      n <= n_load_value;
    end
  end

  // Pulses to the engine
  int restart_pulses;
  int keep_fill_pulses;

  always @(posedge core_clk) begin
    if (host_restart) begin
      restart_pulses <= restart_pulses + 1;
    end
    if (keep_fill) begin
      keep_fill_pulses <= keep_fill_pulses + 1;
    end
  end

  // Model of the registers, from the register table
  logic        model_run;
  logic        model_active;
  logic        model_shadow;
  logic        model_pending;
  logic [31:0] model_nco;
  logic [6:0]  model_sticky;
  logic [31:0] model_output_drops;
  logic [31:0] model_queue_drops;
  logic [35:0] model_n;
  logic [3:0]  model_n_latch;
  logic [31:0] model_count_latch;
  int          model_restarts;
  int          model_keep_fills;

  task automatic model_reset();
    model_run = 1'b0;
    model_active = 1'b0;
    model_shadow = 1'b1;
    model_pending = 1'b0;
    model_nco = '0;
    model_sticky = '0;
    model_output_drops = '0;
    model_queue_drops = '0;
    model_n = '0;
    model_n_latch = '0;
    model_count_latch = '0;
    model_restarts = restart_pulses;
    model_keep_fills = keep_fill_pulses;
  endtask

  function automatic logic [31:0] merge(input logic [31:0] old_word, input logic [31:0] new_word,
                                        input logic [3:0] lanes);
    for (int lane = 0; lane < 4; lane++) begin
      merge[8*lane +: 8] = lanes[lane] ? new_word[8*lane +: 8] : old_word[8*lane +: 8];
    end
  endfunction

  function automatic logic [31:0] saturating_step(input logic [31:0] value);
    return value == 32'hFFFF_FFFF ? value : value + 32'd1;
  endfunction

  function automatic bit is_register(input logic [11:0] address);
    return address[1:0] == 2'd0 && (address <= 12'h084 || address[11]);
  endfunction

  function automatic bit is_writable(input logic [11:0] address);
    case (address)
      12'h004, 12'h008, 12'h00C, 12'h010, 12'h020, 12'h024, 12'h028, 12'h02C: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  // n is locked while CONTROL.RUN is set or STATE bits 0 to 2 show the engine running, busy or
  // restarting
  function automatic bit n_locked();
    return model_run || engine_running || engine_busy || restarting;
  endfunction

  function automatic logic [31:0] expected_read(input logic [11:0] address);
    if (address[11]) begin
      return bin_word(model_shadow, address[10:3], address[2]);
    end
    case (address)
      12'h000: return BLOCK_ID;
      12'h004: return {31'd0, model_run};
      12'h008: return model_nco;
      12'h00C: return {22'd0, model_shadow, model_pending, 7'd0, model_active};
      12'h010: return {25'd0, model_sticky};
      12'h014: return {24'd0, gap_open, fill_kept, shadow_restart_flag, !adc_b_alive, !adc_a_alive, restarting,
                       engine_busy, engine_running};
      12'h018: return {16'd0, fifo_a_overflow_count};
      12'h01C: return {16'd0, fifo_b_overflow_count};
      12'h020: return model_output_drops;
      12'h024: return model_queue_drops;
      12'h028: return n[31:0];
      12'h02C: return {28'd0, model_n_latch};
      12'h030: return swap_n[31:0];
      12'h034: return {28'd0, swap_n[35:32]};
      12'h038: return restart_n[31:0];
      12'h03C: return {28'd0, restart_n[35:32]};
      12'h040: return count[31:0];
      12'h044: return model_count_latch;
      12'h048: return swap_count[31:0];
      12'h04C: return swap_count[63:32];
      12'h050: return restart_count[31:0];
      12'h054: return restart_count[63:32];
      12'h058: return {28'd0, restarts};
      12'h05C: return first_restart_n[31:0];
      12'h060: return {28'd0, first_restart_n[35:32]};
      12'h064: return first_restart_count[31:0];
      12'h068: return first_restart_count[63:32];
      12'h06C: return last_restart_n[31:0];
      12'h070: return {28'd0, last_restart_n[35:32]};
      12'h074: return last_restart_count[31:0];
      12'h078: return last_restart_count[63:32];
      12'h07C: return {27'd0, gap_open, gap_inexact, gaps_closed};
      12'h080: return gap_word;
      12'h084: return gap_missed;
      default: return 32'd0;
    endcase
  endfunction

  // Inputs of the data path and engine, new before every access and held through it
  task automatic scramble();
    adc_a_alive = 1'($urandom);
    adc_b_alive = 1'($urandom);
    fill_kept = 1'($urandom);
    fifo_a_overflow_count = 16'($urandom);
    fifo_b_overflow_count = 16'($urandom);
    gap_open = 1'($urandom);
    gaps_closed = 3'($urandom);
    gap_inexact = 1'($urandom);
    gap_word = $urandom;
    gap_missed = $urandom;
    count = {$urandom, $urandom};
    swap_n = {4'($urandom), $urandom};
    swap_count = {$urandom, $urandom};
    restart_n = {4'($urandom), $urandom};
    restart_count = {$urandom, $urandom};
    restarts = 4'($urandom);
    first_restart_n = {4'($urandom), $urandom};
    first_restart_count = {$urandom, $urandom};
    last_restart_n = {4'($urandom), $urandom};
    last_restart_count = {$urandom, $urandom};
    if (n_locked()) begin
      n = {4'($urandom), $urandom};
      model_n = n;
    end
  endtask

  // Results
  string check_name;
  int    check_accesses;
  int    check_errors;
  int    accesses;
  int    errors;

  task automatic fail(input string text);
    if (check_errors < 12) begin
      $display("UNIT FAIL %s: %s", check_name, text);
    end else if (check_errors == 12) begin
      $display("UNIT FAIL %s: further failures of this check are counted only", check_name);
    end
    check_errors++;
    errors++;
  endtask

  task automatic begin_check(input string name);
    check_name = name;
    check_accesses = 0;
    check_errors = 0;
  endtask

  task automatic end_check();
    $display("%s %s: %0d accesses, %0d failures", check_errors == 0 ? "check" : "CHECK FAILED", check_name,
             check_accesses, check_errors);
  endtask

  // APB master
  logic [31:0] got_data;
  logic        got_error;
  int          waited;

  task automatic apb_start(input logic [11:0] address, input bit write, input logic [31:0] data,
                           input logic [3:0] strobes);
    @(posedge pclk);
    #1;
    paddr = address;
    pwrite = write;
    pwdata = data;
    pstrb = write ? strobes : 4'd0;
    psel = 1'b1;
    penable = 1'b0;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    waited = 0;
    accesses++;
    check_accesses++;
  endtask

  // Waits up to limit cycles for pready; the transfer ends at the edge after the one that shows it
  task automatic apb_wait(input int limit, output bit done);
    done = 1'b0;
    for (int cycle = 0; cycle < limit; cycle++) begin
      @(posedge pclk);
      #1;
      waited++;
      if (pready) begin
        got_data = prdata;
        got_error = pslverr;
        @(posedge pclk);
        #1;
        psel = 1'b0;
        penable = 1'b0;
        done = 1'b1;
        return;
      end
    end
  endtask

  task automatic apb_abandon();
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic settle_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
    #1;
  endtask

  // Observed state against the model; the model follows the design after a miss so that one fault
  // is reported once
  task automatic compare_state(input string context_text);
    if (engine_run !== model_run) begin
      fail($sformatf("%s: RUN %b, expected %b", context_text, engine_run, model_run));
      model_run = engine_run;
    end
    if (half_wanted !== model_active) begin
      fail($sformatf("%s: HALF.ACTIVE %b, expected %b", context_text, half_wanted, model_active));
      model_active = half_wanted;
    end
    if (nco_step !== model_nco) begin
      fail($sformatf("%s: NCO_STEP %h, expected %h", context_text, nco_step, model_nco));
      model_nco = nco_step;
    end
    if (u_regs.sticky !== model_sticky) begin
      fail($sformatf("%s: STATUS %h, expected %h", context_text, u_regs.sticky, model_sticky));
      model_sticky = u_regs.sticky;
    end
    if (u_regs.output_drops !== model_output_drops) begin
      fail($sformatf("%s: OUTPUT_DROPS %h, expected %h", context_text, u_regs.output_drops, model_output_drops));
      model_output_drops = u_regs.output_drops;
    end
    if (u_regs.queue_drops !== model_queue_drops) begin
      fail($sformatf("%s: QUEUE_DROPS %h, expected %h", context_text, u_regs.queue_drops, model_queue_drops));
      model_queue_drops = u_regs.queue_drops;
    end
    if (n !== model_n) begin
      fail($sformatf("%s: n %h, expected %h", context_text, n, model_n));
      model_n = n;
    end
    if (restart_pulses != model_restarts) begin
      fail($sformatf("%s: %0d restart requests, expected %0d", context_text, restart_pulses, model_restarts));
      model_restarts = restart_pulses;
    end
    if (keep_fill_pulses != model_keep_fills) begin
      fail($sformatf("%s: %0d kept starts, expected %0d", context_text, keep_fill_pulses, model_keep_fills));
      model_keep_fills = keep_fill_pulses;
    end
  endtask

  // Outcome of an access by the register table, applied to the model. wait_swap is set where
  // the access must wait for a pending swap.
  task automatic expect_outcome(input logic [11:0] address, input bit write, input logic [31:0] data,
                                input logic [3:0] strobes, output bit error, output logic [31:0] value,
                                output bit wait_swap);
    error = 1'b0;
    value = 32'd0;
    wait_swap = 1'b0;
    if (!is_register(address) || (write && !is_writable(address))
        || (write && (address == 12'h028 || address == 12'h02C) && n_locked())) begin
      error = 1'b1;
      return;
    end
    if (!write) begin
      wait_swap = address[11] && model_pending;
      value = expected_read(address);
      if (address == 12'h028) begin
        model_n_latch = n[35:32];
      end
      if (address == 12'h040) begin
        model_count_latch = count[63:32];
      end
      return;
    end
    case (address)
      12'h004: begin
        if (strobes[0]) begin
          if (data[1]) begin
            model_restarts++;
          end
          if (data[0] && data[2] && !model_run) begin
            model_keep_fills++;
          end
          model_run = data[0];
        end
      end
      12'h008: model_nco = merge(model_nco, data, strobes);
      12'h00C: begin
        if (strobes[0] && data[0] != model_active) begin
          wait_swap = model_pending;
          model_active = data[0];
        end
      end
      12'h010: begin
        if (strobes[0]) begin
          model_sticky = model_sticky & ~data[6:0];
        end
      end
      12'h020: model_output_drops = merge(model_output_drops, data, strobes);
      12'h024: model_queue_drops = merge(model_queue_drops, data, strobes);
      12'h028: model_n = {model_n[35:32], merge(model_n[31:0], data, strobes)};
      12'h02C: model_n = {strobes[0] ? data[3:0] : model_n[35:32], model_n[31:0]};
      default: ;
    endcase
  endtask

  // Swap states of the stand-in engine
  task automatic finish_swap();
    swap_hold = 1'b0;
    wait (!swap_pending && shadow_half != half_wanted);
    settle_core(2);
    model_pending = 1'b0;
    model_shadow = !half_wanted;
  endtask

  // A write of HALF that changes ACTIVE while no swap is pending ends at once, and the swap is
  // then held pending
  task automatic hold_swap();
    bit done;
    swap_hold = 1'b1;
    model_active = !model_active;
    apb_start(12'h00C, 1'b1, {31'd0, model_active}, 4'b0001);
    apb_wait(PROMPT, done);
    if (!done || got_error) begin
      fail($sformatf("change of half to enter a pending swap: ended %b, pslverr %b", done, got_error));
    end
    wait (swap_pending);
    settle_core(2);
    model_pending = 1'b1;
    compare_state("swap held");
  endtask

  // One access, checked against the register table
  task automatic access(input logic [11:0] address, input bit write, input logic [31:0] data,
                        input logic [3:0] strobes);
    bit          expected_error;
    logic [31:0] expected_value;
    bit          wait_swap;
    bit          done;
    string       text;
    logic        pending_before;

    scramble();
    pending_before = model_pending;
    expect_outcome(address, write, data, strobes, expected_error, expected_value, wait_swap);
    text = $sformatf("%s 0x%03h data %h strobes %b", write ? "write" : "read", address, data, strobes);
    apb_start(address, write, data, strobes);
    if (wait_swap) begin
      apb_wait(PATIENT, done);
      if (done) begin
        fail($sformatf("%s ended after %0d cycles with a swap pending; it must wait", text, waited));
      end else begin
        finish_swap();
        apb_wait(PROMPT, done);
        expected_value = write ? 32'd0 : expected_read(address);
      end
    end else begin
      apb_wait(PROMPT, done);
      if (!done) begin
        fail($sformatf("%s waited %0d cycles; it must end at once", text, waited));
        if (model_pending) begin
          finish_swap();
        end
        apb_wait(PATIENT, done);
      end
    end
    if (!done) begin
      fail($sformatf("%s never ended", text));
      apb_abandon();
    end else begin
      if (got_error !== expected_error) begin
        fail($sformatf("%s: pslverr %b, expected %b", text, got_error, expected_error));
      end
      if (!write && got_data !== expected_value) begin
        fail($sformatf("%s: read %h, expected %h", text, got_data, expected_value));
      end
      if (got_error && got_data !== 32'd0) begin
        fail($sformatf("%s: an error response read %h", text, got_data));
      end
    end
    settle_core(3);
    if (write && address[6:2] == 5'd3 && !address[11]) begin
      // A change of half that ended starts a swap; let it finish unless one is held
      if (!pending_before && !swap_hold) begin
        finish_swap();
      end
    end
    compare_state(text);
    if (pending_before && !model_pending) begin
      hold_swap();
    end
  endtask

  function automatic logic [3:0] random_strobes();
    return $urandom_range(3) == 0 ? 4'hF : 4'($urandom);
  endfunction

  // Every address, read and then written; the written data keeps RUN as it is and, with a swap
  // pending, asks for the other half at every address whose bits 6:2 equal those of HALF
  task automatic sweep(input bit pending);
    logic [31:0] data;
    logic [3:0]  strobes;
    for (int address = 0; address < 4096; address++) begin
      access(12'(address), 1'b0, 32'd0, 4'd0);
      data = $urandom;
      strobes = random_strobes();
      if (address == 12'h004) begin
        data[0] = model_run;
      end
      if (address[6:2] == 5'd3 && address < 12'h800 && pending) begin
        data[0] = !model_active;
        strobes[0] = 1'b1;
      end
      access(12'(address), 1'b1, data, strobes);
    end
  endtask

  task automatic core_reset(input int pclk_cycles);
    core_rst_n = 1'b0;
    repeat (pclk_cycles) @(posedge pclk);
    #1;
  endtask

  task automatic core_release();
    core_rst_n = 1'b1;
    model_reset();
    swap_hold = 1'b0;
    n = '0;
  endtask

  task automatic set_engine(input bit running, input bit busy, input bit restart);
    engine_running = running;
    engine_busy = busy;
    restarting = restart;
  endtask

  // A write that is answered with pslverr around a core reset is never carried out. The reset ends
  // delay cycles after the write's setup phase begins, or before it when delay is not positive.
  task automatic access_after_core_reset(input int delay);
    bit          done;
    logic [31:0] step;
    step = $urandom | 32'h1;
    core_reset(10);
    fork
      begin
        repeat (delay > 0 ? 0 : 1 - delay) @(posedge pclk);
        apb_start(12'h008, 1'b1, step, 4'hF);
      end
      begin
        repeat (delay > 0 ? delay : 0) @(posedge pclk);
        #1;
        core_rst_n = 1'b1;
      end
    join
    apb_wait(PROMPT, done);
    model_reset();
    n = '0;
    if (!done) begin
      fail($sformatf("write of NCO_STEP set up %0d cycles before the core reset ended never ended", delay));
      apb_abandon();
    end else if (got_error) begin
      $display("note: a write whose setup phase began %0d cycles before the core reset ended: pslverr", delay);
    end else begin
      model_nco = step;
    end
    settle_core(4);
    compare_state($sformatf("write of NCO_STEP set up %0d cycles before the core reset ended", delay));
    access(12'h008, 1'b0, 32'd0, 4'd0);
  endtask

  // An access taken just after presetn waits until the bridge is idle
  task automatic access_after_preset(input int delay);
    bit done;
    @(posedge pclk);
    #1;
    presetn = 1'b0;
    repeat (10) @(posedge pclk);
    #1;
    presetn = 1'b1;
    repeat (delay) @(posedge pclk);
    apb_start(12'h000, 1'b0, 32'd0, 4'd0);
    apb_wait(PATIENT, done);
    if (!done) begin
      fail($sformatf("read of ID %0d cycles after presetn never ended", delay));
      apb_abandon();
    end else if (got_error || got_data !== BLOCK_ID) begin
      fail($sformatf("read of ID %0d cycles after presetn: pslverr %b, read %h", delay, got_error, got_data));
    end
  endtask

  // A waiting access whose response is lost to presetn still completes on the core side, and the
  // next access waits for it
  task automatic preset_during_wait(input bit bin_read);
    bit          done;
    logic [31:0] step;
    hold_swap();
    step = $urandom;
    if (bin_read) begin
      apb_start(12'h9A4, 1'b0, 32'd0, 4'd0);
    end else begin
      apb_start(12'h00C, 1'b1, {31'd0, !model_active}, 4'b0001);
    end
    apb_wait(PATIENT, done);
    if (done) begin
      fail("the access ended with a swap pending; it must wait");
    end
    presetn = 1'b0;
    apb_abandon();
    repeat (10) @(posedge pclk);
    #1;
    presetn = 1'b1;
    apb_start(12'h008, 1'b1, step, 4'hF);
    apb_wait(PATIENT, done);
    if (done) begin
      fail("an access after presetn ended while the bridge was still busy");
    end
    if (!bin_read) begin
      model_active = !model_active;
    end
    finish_swap();
    apb_wait(PATIENT, done);
    if (!done || got_error) begin
      fail($sformatf("the access after presetn: ended %b, pslverr %b", done, got_error));
    end
    model_nco = step;
    settle_core(3);
    compare_state("after presetn during a waiting access");
  endtask

  // A waiting access during a core reset ends with pslverr and is never carried out
  task automatic core_reset_during_wait(input bit bin_read);
    bit done;
    hold_swap();
    if (bin_read) begin
      apb_start(12'hC08, 1'b0, 32'd0, 4'd0);
    end else begin
      apb_start(12'h00C, 1'b1, {31'd0, !model_active}, 4'b0001);
    end
    apb_wait(PATIENT, done);
    if (done) begin
      fail("the access ended with a swap pending; it must wait");
    end
    core_rst_n = 1'b0;
    apb_wait(PROMPT, done);
    if (!done || !got_error || got_data !== 32'd0) begin
      fail($sformatf("waiting access at a core reset: ended %b, pslverr %b, read %h", done, got_error, got_data));
    end
    repeat (10) @(posedge pclk);
    core_release();
    repeat (6) @(posedge pclk);
    settle_core(3);
    compare_state("after a core reset during a waiting access");
  endtask

  // A sticky bit cleared in the cycle of its event stays set, and a drop counter written in the
  // cycle of a drop takes the written value
  task automatic same_cycle(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes);
    bit done;
    scramble();
    apb_start(address, 1'b1, data, strobes);
    fork
      apb_wait(PROMPT, done);
      begin
        do begin
          @(posedge core_clk);
          #1;
        end while (!reg_access);
        restart_event = 1'b1;
        fifo_a_overflow_event = 1'b1;
        output_drop_event = 1'b1;
        queue_drop_event = 1'b1;
        @(posedge core_clk);
        #1;
        restart_event = 1'b0;
        fifo_a_overflow_event = 1'b0;
        output_drop_event = 1'b0;
        queue_drop_event = 1'b0;
      end
    join
    if (!done || got_error) begin
      fail($sformatf("write 0x%03h in the cycle of an event: ended %b, pslverr %b", address, done, got_error));
    end
  endtask

  initial begin
    bit done;

    model_reset();

    // Both resets at once, then out of reset
    begin_check("resets");
    repeat (10) @(posedge pclk);
    #1;
    presetn = 1'b1;
    core_release();
    repeat (10) @(posedge pclk);
    settle_core(3);
    compare_state("after the resets");
    end_check();

    // Every address in each state of the engine
    begin_check("idle");
    set_engine(1'b0, 1'b0, 1'b0);
    sweep(1'b0);
    end_check();

    begin_check("running");
    access(12'h004, 1'b1, 32'h1, 4'h1);
    set_engine(1'b1, 1'b1, 1'b0);
    sweep(1'b0);
    set_engine(1'b0, 1'b0, 1'b0);
    access(12'h004, 1'b1, 32'h0, 4'h1);
    end_check();

    begin_check("started, not yet running");
    access(12'h004, 1'b1, 32'h1, 4'h1);
    sweep(1'b0);
    access(12'h004, 1'b1, 32'h0, 4'h1);
    end_check();

    begin_check("busy after a stop");
    set_engine(1'b0, 1'b1, 1'b0);
    sweep(1'b0);
    end_check();

    begin_check("restart in progress");
    set_engine(1'b0, 1'b0, 1'b1);
    sweep(1'b0);
    set_engine(1'b0, 1'b0, 1'b0);
    end_check();

    begin_check("swap pending");
    hold_swap();
    sweep(1'b1);
    finish_swap();
    end_check();

    if (bin_read_in_swap) begin
      begin_check("bin read presented");
      fail("a shadow read reached the engine while a swap was pending");
      end_check();
    end

    // Every address during a core reset
    begin_check("core reset");
    core_reset(10);
    for (int address = 0; address < 4096; address++) begin
      for (int write = 0; write < 2; write++) begin
        apb_start(12'(address), 1'(write), $urandom, 4'hF);
        apb_wait(8, done);
        if (!done || !got_error || got_data !== 32'd0) begin
          fail($sformatf("%s 0x%03h in a core reset: ended %b within 8 cycles, pslverr %b, read %h",
                         write ? "write" : "read", address, done, got_error, got_data));
          if (!done) begin
            apb_wait(PATIENT, done);
            apb_abandon();
          end
        end
      end
    end
    repeat (4) @(posedge pclk);
    core_release();
    repeat (10) @(posedge pclk);
    settle_core(3);
    compare_state("after the core reset");
    end_check();

    // First cycles after each reset
    begin_check("after a core reset");
    for (int delay = -6; delay < 4; delay++) begin
      access_after_core_reset(delay);
    end
    end_check();

    begin_check("after presetn");
    for (int delay = 0; delay < 4; delay++) begin
      access_after_preset(delay);
    end
    end_check();

    begin_check("presetn during a waiting write of HALF");
    preset_during_wait(1'b0);
    end_check();

    begin_check("presetn during a waiting shadow read");
    preset_during_wait(1'b1);
    end_check();

    begin_check("core reset during a waiting write of HALF");
    core_reset_during_wait(1'b0);
    end_check();

    begin_check("core reset during a waiting shadow read");
    core_reset_during_wait(1'b1);
    end_check();

    // Writes in the cycle of an event
    begin_check("same cycle");
    repeat (3) @(posedge core_clk);
    #1;
    restart_event = 1'b1;
    fifo_a_overflow_event = 1'b1;
    @(posedge core_clk);
    #1;
    restart_event = 1'b0;
    fifo_a_overflow_event = 1'b0;
    model_sticky = model_sticky | 7'h41;
    settle_core(2);
    compare_state("sticky events");
    same_cycle(12'h010, 32'h41, 4'h1);
    model_sticky = (model_sticky & ~7'h41) | 7'h4D;
    model_output_drops = saturating_step(model_output_drops);
    model_queue_drops = saturating_step(model_queue_drops);
    settle_core(2);
    compare_state("STATUS cleared in the cycle of its events");
    same_cycle(12'h020, 32'h1234_5678, 4'hF);
    model_output_drops = 32'h1234_5678;
    model_queue_drops = saturating_step(model_queue_drops);
    model_sticky = model_sticky | 7'h4D;
    settle_core(2);
    compare_state("OUTPUT_DROPS written in the cycle of a drop");

    // The bytes whose strobe is low keep the value from before the drop
    same_cycle(12'h024, 32'hA5C3_0F96, 4'b0101);
    model_output_drops = saturating_step(model_output_drops);
    model_queue_drops = merge(model_queue_drops, 32'hA5C3_0F96, 4'b0101);
    model_sticky = model_sticky | 7'h4D;
    settle_core(2);
    compare_state("QUEUE_DROPS written with two strobes in the cycle of a drop");
    end_check();

    // KEEP_FILL goes to the engine only with the write that sets RUN, and a repeated write of the
    // active half during a pending swap ends at once
    begin_check("control and half");
    access(12'h004, 1'b1, 32'h5, 4'h1);
    access(12'h004, 1'b1, 32'h5, 4'h1);
    access(12'h004, 1'b1, 32'h4, 4'h1);
    access(12'h004, 1'b1, 32'h5, 4'h0);
    access(12'h004, 1'b1, 32'h0, 4'h1);
    hold_swap();
    access(12'h00C, 1'b1, {31'd0, model_active}, 4'h1);
    access(12'h00C, 1'b1, {31'd0, !model_active}, 4'h0);
    access(12'h00C, 1'b0, 32'd0, 4'h0);
    finish_swap();
    access(12'h00C, 1'b0, 32'd0, 4'h0);
    end_check();

    if (errors == 0 && accesses > 40000) begin
      $display("UNIT PASS register_decode: %0d accesses, %0d shadow reads", accesses, bin_reads);
    end else begin
      $display("UNIT FAIL register_decode: %0d failures in %0d accesses", errors, accesses);
    end
    $finish;
  end

  initial begin
    #200ms;
    $display("UNIT FAIL register_decode: time-out");
    $finish;
  end

endmodule
