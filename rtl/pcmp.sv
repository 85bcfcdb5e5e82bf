// Phase comparator: two ADC streams to an unwrapped phase difference and multi-tau bins.
// Each clock domain enters through its scan clock mux and each reset through a
// synchronizer in its own domain. The data path runs from the two ADC FIFOs through
// the NCO, mixers, decimators, CORDIC and phase difference to the east stream and the
// multi-tau engine. The host reaches the core registers and shadow bins over APB
// through the bridge.
module pcmp #(
  parameter int TAPS_PER_BRANCH = 3
) (
  // ADC A and ADC B
  input  logic        adc_a_clk,
  input  logic        adc_a_rst_n,
  input  logic [13:0] adc_a_data,
  input  logic        adc_b_clk,
  input  logic        adc_b_rst_n,
  input  logic [13:0] adc_b_data,

  // core clock and reset from the PLL side
  input  logic        core_clk,
  input  logic        core_rst_n,

  // phase stream
  output logic [31:0] phs_data,
  output logic        phs_valid,
  input  logic        phs_ready,

  // APB4
  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // test
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Clocks
  logic core_clock;
  logic adc_a_clock;
  logic adc_b_clock;
  logic apb_clock;

  pcmp_clock_mux u_core_clock_mux (
    .clk_func  (core_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_clock)
  );

  pcmp_clock_mux u_adc_a_clock_mux (
    .clk_func  (adc_a_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (adc_a_clock)
  );

  pcmp_clock_mux u_adc_b_clock_mux (
    .clk_func  (adc_b_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (adc_b_clock)
  );

  pcmp_clock_mux u_pclk_mux (
    .clk_func  (pclk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (apb_clock)
  );

  // Resets
  logic core_reset_n;
  logic preset_n;
  logic core_alive;
  logic adc_a_reset_n;
  logic adc_b_reset_n;

  pcmp_reset_sync u_core_reset_sync (
    .clk       (core_clock),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_reset_n)
  );

  pcmp_reset_sync u_preset_sync (
    .clk       (apb_clock),
    .rst_n_in  (presetn),
    .scan_mode (scan_mode),
    .rst_n_out (preset_n)
  );

  // The bridge uses the core reset as a level in pclk logic, so both of its edges
  // are synchronized. It reads as alive out of presetn, and the bridge's busy
  // level keeps any request back until the true value has crossed.
  pcmp_sync #(.RESET_VALUE(1'b1)) u_core_alive_sync (
    .clk   (apb_clock),
    .rst_n (preset_n),
    .d     (core_rst_n),
    .q     (core_alive)
  );

  // A core reset also flushes both FIFOs; each FIFO synchronizes this on both sides.
  assign adc_a_reset_n = adc_a_rst_n & core_rst_n;
  assign adc_b_reset_n = adc_b_rst_n & core_rst_n;

  // ADC FIFOs and pairing
  logic        adc_a_alive;
  logic        adc_b_alive;
  logic        fifo_a_valid;
  logic        fifo_b_valid;
  logic [13:0] fifo_a_data;
  logic [13:0] fifo_b_data;
  logic        pair_take;
  logic [15:0] fifo_a_overflow_count;
  logic [15:0] fifo_b_overflow_count;
  logic        fifo_a_overflow_event;
  logic        fifo_b_overflow_event;
  logic        datapath_run;
  logic        datapath_clear;
  logic        datapath_ran;
  logic        fifo_flush;

  // Both FIFOs are flushed in the first cycle that the data path runs after a restart (and
  // after the core reset), so that the pairs start again from the samples written after it.
  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      datapath_ran <= 1'b0;
    end else begin
      datapath_ran <= datapath_run;
    end
  end

  assign fifo_flush = datapath_run && !datapath_ran;

  adc_fifo u_fifo_a (
    .wr_clk         (adc_a_clock),
    .reset_n        (adc_a_reset_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .wr_data        (adc_a_data),
    .rd_clk         (core_clock),
    .rd_alive       (adc_a_alive),
    .rd_valid       (fifo_a_valid),
    .rd_data        (fifo_a_data),
    .other_valid    (fifo_b_valid),
    .run            (datapath_run),
    .flush          (fifo_flush),
    .pair_take      (pair_take),
    .overflow_count (fifo_a_overflow_count),
    .overflow_event (fifo_a_overflow_event)
  );

  adc_fifo u_fifo_b (
    .wr_clk         (adc_b_clock),
    .reset_n        (adc_b_reset_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .wr_data        (adc_b_data),
    .rd_clk         (core_clock),
    .rd_alive       (adc_b_alive),
    .rd_valid       (fifo_b_valid),
    .rd_data        (fifo_b_data),
    .other_valid    (fifo_a_valid),
    .run            (datapath_run),
    .flush          (fifo_flush),
    .pair_take      (),
    .overflow_count (fifo_b_overflow_count),
    .overflow_event (fifo_b_overflow_event)
  );

  // NCO and mixers
  logic [31:0] nco_step;
  logic        nco_valid;
  logic [13:0] nco_a;
  logic [13:0] nco_b;
  logic [15:0] nco_cos;
  logic [15:0] nco_sin;
  logic        mixer_a_valid;
  logic        mixer_b_valid;
  logic [17:0] mixer_a_i;
  logic [17:0] mixer_a_q;
  logic [17:0] mixer_b_i;
  logic [17:0] mixer_b_q;

  nco u_nco (
    .clk       (core_clock),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .clear     (datapath_clear),
    .step      (nco_step),
    .in_valid  (pair_take),
    .in_a      (fifo_a_data),
    .in_b      (fifo_b_data),
    .out_valid (nco_valid),
    .out_a     (nco_a),
    .out_b     (nco_b),
    .cos       (nco_cos),
    .sin       (nco_sin)
  );

  mixer u_mixer_a (
    .clk       (core_clock),
    .rst_n     (core_reset_n),
    .clear     (datapath_clear),
    .in_valid  (nco_valid),
    .x         (nco_a),
    .cos       (nco_cos),
    .sin       (nco_sin),
    .out_valid (mixer_a_valid),
    .i         (mixer_a_i),
    .q         (mixer_a_q)
  );

  mixer u_mixer_b (
    .clk       (core_clock),
    .rst_n     (core_reset_n),
    .clear     (datapath_clear),
    .in_valid  (nco_valid),
    .x         (nco_b),
    .cos       (nco_cos),
    .sin       (nco_sin),
    .out_valid (mixer_b_valid),
    .i         (mixer_b_i),
    .q         (mixer_b_q)
  );

  // Decimators; the four streams move in step, so channel A's I stream gives the valid
  logic        decimated_valid;
  logic [17:0] decimated_ai;
  logic [17:0] decimated_aq;
  logic [17:0] decimated_bi;
  logic [17:0] decimated_bq;

  decimator #(.TAPS_PER_BRANCH(TAPS_PER_BRANCH)) u_dec_ai (
    .clk       (core_clock),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .clear     (datapath_clear),
    .in_valid  (mixer_a_valid),
    .x         (mixer_a_i),
    .out_valid (decimated_valid),
    .y         (decimated_ai)
  );

  decimator #(.TAPS_PER_BRANCH(TAPS_PER_BRANCH)) u_dec_aq (
    .clk       (core_clock),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .clear     (datapath_clear),
    .in_valid  (mixer_a_valid),
    .x         (mixer_a_q),
    .out_valid (),
    .y         (decimated_aq)
  );

  decimator #(.TAPS_PER_BRANCH(TAPS_PER_BRANCH)) u_dec_bi (
    .clk       (core_clock),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .clear     (datapath_clear),
    .in_valid  (mixer_b_valid),
    .x         (mixer_b_i),
    .out_valid (),
    .y         (decimated_bi)
  );

  decimator #(.TAPS_PER_BRANCH(TAPS_PER_BRANCH)) u_dec_bq (
    .clk       (core_clock),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .clear     (datapath_clear),
    .in_valid  (mixer_b_valid),
    .x         (mixer_b_q),
    .out_valid (),
    .y         (decimated_bq)
  );

  // CORDIC and phase difference
  logic        phase_valid;
  logic [15:0] phase_a;
  logic [15:0] phase_b;
  logic        sample_valid;
  logic [31:0] sample;
  logic        output_drop_event;

  cordic u_cordic (
    .clk       (core_clock),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .clear     (datapath_clear),
    .in_valid  (decimated_valid),
    .a_i       (decimated_ai),
    .a_q       (decimated_aq),
    .b_i       (decimated_bi),
    .b_q       (decimated_bq),
    .out_valid (phase_valid),
    .phase_a   (phase_a),
    .phase_b   (phase_b)
  );

  phase_diff u_phase_diff (
    .clk          (core_clock),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .clear        (datapath_clear),
    .in_valid     (phase_valid),
    .phase_a      (phase_a),
    .phase_b      (phase_b),
    .sample_valid (sample_valid),
    .sample       (sample),
    .phs_data     (phs_data),
    .phs_valid    (phs_valid),
    .phs_ready    (phs_ready),
    .drop_event   (output_drop_event)
  );

  // Multi-tau engine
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
  logic        engine_running;
  logic        engine_busy;
  logic        restarting;
  logic        restart_event;
  logic        fill_kept;
  logic        shadow_restart_flag;
  logic        queue_drop_event;
  logic        even_saturated_event;
  logic        odd_saturated_event;
  logic [35:0] n;
  logic [63:0] count;
  logic [35:0] swap_n;
  logic [63:0] swap_count;
  logic [35:0] restart_n;
  logic [63:0] restart_count;
  logic [3:0]  restarts;
  logic [35:0] first_restart_n;
  logic [63:0] first_restart_count;
  logic [35:0] last_restart_n;
  logic [63:0] last_restart_count;

  mtau u_mtau (
    .clk                  (core_clock),
    .rst_n                (core_reset_n),
    .scan_en              (scan_en),
    .sample_valid         (sample_valid),
    .sample               (sample),
    .adc_a_alive          (adc_a_alive),
    .adc_b_alive          (adc_b_alive),
    .host_restart         (host_restart),
    .engine_run           (engine_run),
    .keep_fill            (keep_fill),
    .half_wanted          (half_wanted),
    .n_load               (n_load),
    .n_load_value         (n_load_value),
    .bin_read_req         (bin_read_req),
    .bin_read_index       (bin_read_index),
    .bin_read_high        (bin_read_high),
    .bin_read_ack         (bin_read_ack),
    .bin_read_data        (bin_read_data),
    .datapath_run         (datapath_run),
    .datapath_clear       (datapath_clear),
    .swap_pending         (swap_pending),
    .shadow_half          (shadow_half),
    .engine_running       (engine_running),
    .engine_busy          (engine_busy),
    .restarting           (restarting),
    .restart_event        (restart_event),
    .fill_kept            (fill_kept),
    .shadow_restart_flag  (shadow_restart_flag),
    .queue_drop_event     (queue_drop_event),
    .even_saturated_event (even_saturated_event),
    .odd_saturated_event  (odd_saturated_event),
    .n                    (n),
    .count                (count),
    .swap_n               (swap_n),
    .swap_count           (swap_count),
    .restart_n            (restart_n),
    .restart_count        (restart_count),
    .restarts             (restarts),
    .first_restart_n      (first_restart_n),
    .first_restart_count  (first_restart_count),
    .last_restart_n       (last_restart_n),
    .last_restart_count   (last_restart_count)
  );

  // Host interface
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

  apb_slave u_apb (
    .pclk    (apb_clock),
    .rst_n   (preset_n),
    .scan_en (scan_en),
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
    .pclk        (apb_clock),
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
    .core_clk    (core_clock),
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
    .clk                   (core_clock),
    .rst_n                 (core_reset_n),
    .scan_en               (scan_en),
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

  // The scan stitch rewires these after placement.
  assign scan_out = 16'd0;

endmodule
