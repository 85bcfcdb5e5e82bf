// Unit testbench of the data path restart and the slot grid, with ADC resets close to a core clock edge
`timescale 1ns/1ps

module restart_clear_tb;

  localparam real CORE_LOW = 6.060;
  localparam real CORE_HIGH = 6.061;
  localparam real CORE_PERIOD = CORE_LOW + CORE_HIGH;
  localparam real ADC_HALF = 6.25;
  // Every clear sink but the stop register takes its copy of the clear this much later.
  localparam real SINK_DELAY = 1.0;
  // CORDIC and unwrap stages, so that a word leaves 26 cycles after its sixteenth pair enters the NCO
  localparam int WORD_STAGES = 22;
  localparam logic [31:0] NCO_STEP = 32'h1234_5679;
  localparam int RANDOM_CASES = 12;
  localparam int STOP_LIMIT = 40;
  localparam int RESTART_LIMIT = 600;
  localparam int WORD_LIMIT = 120;

  // Clocks, resets and ADC samples
  logic        core_clk = 1'b0;
  logic        adc_a_clk = 1'b0;
  logic        adc_b_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        adc_a_rst_n = 1'b0;
  logic        adc_b_rst_n = 1'b0;
  logic [13:0] adc_a_data = '0;
  logic [13:0] adc_b_data = '0;

  initial begin
    forever begin
      #CORE_LOW core_clk = 1'b1;
      #CORE_HIGH core_clk = 1'b0;
    end
  end

  initial begin
    #(real'($urandom_range(0, 12499)) / 1000.0);
    forever #ADC_HALF adc_a_clk = !adc_a_clk;
  end

  initial begin
    #(real'($urandom_range(0, 12499)) / 1000.0);
    forever #ADC_HALF adc_b_clk = !adc_b_clk;
  end

  always @(negedge adc_a_clk) adc_a_data <= adc_a_data + 14'd1;
  always @(negedge adc_b_clk) adc_b_data <= adc_b_data - 14'd3;

  logic core_reset_n;

  pcmp_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (1'b0),
    .rst_n_out (core_reset_n)
  );

  // FIFOs, restart control and flush, as in pcmp
  logic        adc_a_alive;
  logic        adc_b_alive;
  logic        fifo_a_valid;
  logic        fifo_b_valid;
  logic [13:0] fifo_a_data;
  logic [13:0] fifo_b_data;
  logic        fifo_a_drained;
  logic        fifo_b_drained;
  logic        pair_take;
  logic        fifo_a_pop;
  logic [3:0]  fifo_a_overflow_step;
  logic [15:0] fifo_a_overflow_count;
  logic [15:0] fifo_b_overflow_count;
  logic        datapath_run;
  logic        datapath_clear;
  logic        datapath_ran;
  logic        fifo_flush;
  logic        restart_begin;
  logic        restart_done;
  logic        restarting;
  logic        host_restart = 1'b0;
  logic        engine_run = 1'b0;
  logic        engine_busy;

  adc_fifo u_fifo_a (
    .wr_clk         (adc_a_clk),
    .adc_rst_n      (adc_a_rst_n),
    .core_rst_n     (core_rst_n),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .wr_data        (adc_a_data),
    .rd_clk         (core_clk),
    .rd_rst_n       (core_reset_n),
    .rd_alive       (adc_a_alive),
    .rd_drained     (fifo_a_drained),
    .rd_valid       (fifo_a_valid),
    .rd_data        (fifo_a_data),
    .other_valid    (fifo_b_valid),
    .run            (datapath_run),
    .flush          (fifo_flush),
    .pair_take      (pair_take),
    .overflow_count (fifo_a_overflow_count),
    .overflow_event (),
    .rd_pop         (fifo_a_pop),
    .overflow_step  (fifo_a_overflow_step)
  );

  adc_fifo u_fifo_b (
    .wr_clk         (adc_b_clk),
    .adc_rst_n      (adc_b_rst_n),
    .core_rst_n     (core_rst_n),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .wr_data        (adc_b_data),
    .rd_clk         (core_clk),
    .rd_rst_n       (core_reset_n),
    .rd_alive       (adc_b_alive),
    .rd_drained     (fifo_b_drained),
    .rd_valid       (fifo_b_valid),
    .rd_data        (fifo_b_data),
    .other_valid    (fifo_a_valid),
    .run            (datapath_run),
    .flush          (fifo_flush),
    .pair_take      (),
    .overflow_count (fifo_b_overflow_count),
    .overflow_event (),
    .rd_pop         (),
    .overflow_step  ()
  );

  mtau_restart u_restart (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .adc_a_alive    (adc_a_alive),
    .adc_b_alive    (adc_b_alive),
    .fifos_drained  (fifo_a_drained && fifo_b_drained),
    .host_restart   (host_restart),
    .engine_run     (engine_run),
    .keep_fill      (1'b0),
    .engine_busy    (engine_busy),
    .queue_drop     (1'b0),
    .restart_begin  (restart_begin),
    .restart_done   (restart_done),
    .restarting     (restarting),
    .fill_clear     (),
    .fill_kept      (),
    .accepting      (),
    .datapath_run   (datapath_run),
    .datapath_clear (datapath_clear)
  );

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      datapath_ran <= 1'b0;
    end else begin
      datapath_ran <= datapath_run;
    end
  end

  assign fifo_flush = datapath_run && !datapath_ran;

  // Engine drain after each restart begins, from 1 to 200 cycles
  int unsigned drain_left = 0;

  always_ff @(posedge core_clk) begin
    if (restart_begin) begin
      drain_left <= $urandom_range(1, 200);
    end else if (drain_left != 0) begin
      drain_left <= drain_left - 1;
    end
  end

  assign engine_busy = drain_left != 0;

  // Late copy of the clear
  // A transport delay, so that a clear shorter than the delay still arrives late, as a routed wire
  // passes it.
  logic late_clear = 1'b0;

  task automatic delay_clear(input logic value);
    fork
      begin
        #SINK_DELAY late_clear = value;
      end
    join_none
  endtask

  always @(datapath_clear) delay_clear(datapath_clear);

  // Slot grid and gaps
  logic        pair_pass;
  logic        gap_open;
  logic [2:0]  gaps_closed;
  logic        gap_inexact;
  logic [31:0] gap_word;
  logic [31:0] gap_missed;
  logic        sample_valid;

  restart_gap u_restart_gap (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (1'b0),
    .adc_a_alive   (adc_a_alive),
    .pop           (fifo_a_pop),
    .overflow_step (fifo_a_overflow_step),
    .pair_take     (pair_take),
    .clear         (late_clear),
    .sample_valid  (sample_valid),
    .pair_pass     (pair_pass),
    .gap_open      (gap_open),
    .gaps_closed   (gaps_closed),
    .gap_inexact   (gap_inexact),
    .gap_word      (gap_word),
    .gap_missed    (gap_missed)
  );

  // NCO
  logic        nco_valid;
  logic [13:0] nco_a;
  logic [13:0] nco_b;
  logic [15:0] nco_cos;
  logic [15:0] nco_sin;

  nco u_nco (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .scan_en   (1'b0),
    .clear     (late_clear),
    .step      (NCO_STEP),
    .in_valid  (pair_pass),
    .in_a      (fifo_a_data),
    .in_b      (fifo_b_data),
    .out_valid (nco_valid),
    .out_a     (nco_a),
    .out_b     (nco_b),
    .cos       (nco_cos),
    .sin       (nco_sin)
  );

  // Stand-ins for the mixers, decimators, CORDIC and unwrap
  logic [1:0]             mixer_valid;
  logic [3:0]             decimator_pairs;
  logic [WORD_STAGES-1:0] word_pipe;
  logic                   unwrap_started;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      mixer_valid <= '0;
      decimator_pairs <= '0;
      word_pipe <= '0;
      unwrap_started <= 1'b0;
    end else if (late_clear) begin
      mixer_valid <= '0;
      decimator_pairs <= '0;
      word_pipe <= '0;
      unwrap_started <= 1'b0;
    end else begin
      mixer_valid <= {mixer_valid[0], nco_valid};
      decimator_pairs <= decimator_pairs + 4'(mixer_valid[1]);
      word_pipe <= {word_pipe[WORD_STAGES-2:0], mixer_valid[1] && decimator_pairs == 4'd15};
      unwrap_started <= unwrap_started || sample_valid;
    end
  end

  assign sample_valid = word_pipe[WORD_STAGES-1];

  // What each core edge takes, read before the edge
  longint      samples;
  longint      words;
  longint      edge_sample;
  longint      edge_word_number;
  bit          edge_pair;
  bit          edge_word;
  bit          edge_done;

  always @(posedge core_clk) begin
    edge_pair = pair_pass === 1'b1;
    edge_word = sample_valid === 1'b1;
    edge_done = restart_done === 1'b1;
    edge_sample = samples;
    edge_word_number = words;
    if (core_reset_n !== 1'b1) begin
      samples = 0;
      words = 0;
    end else begin
      samples += longint'(fifo_a_pop) + longint'(fifo_a_overflow_step);
      words += longint'(sample_valid);
    end
  end

  // Checks
  int    errors = 0;
  int    case_errors;
  int    cases = 0;
  int    failed_cases = 0;
  string case_name;

  // Each kind of error is shown once a restart, at its first cycle
  int reported [string];

  task automatic fail(input string text);
    errors++;
    case_errors++;
    if (!reported.exists(text)) begin
      reported[text] = 1;
      $display("ERROR %s at %0.3f ns: %s", case_name, $realtime, text);
    end
  endtask

  // Every sink of the clear in its cleared state
  task automatic check_cleared(input string when);
    if (u_nco.phase !== 32'd0) fail($sformatf("%s: NCO phase 0x%08h, not cleared", when, u_nco.phase));
    if (nco_valid !== 1'b0) fail($sformatf("%s: a pair left the NCO", when));
    if (mixer_valid !== 2'd0) fail($sformatf("%s: mixer stages %b, not cleared", when, mixer_valid));
    if (decimator_pairs !== 4'd0) fail($sformatf("%s: decimator at pair %0d, not cleared", when, decimator_pairs));
    if (word_pipe !== '0) fail($sformatf("%s: words of the stopped run in the CORDIC and unwrap", when));
    if (unwrap_started !== 1'b0) fail($sformatf("%s: unwrap not started afresh", when));
    if (u_restart_gap.aligned !== 1'b0) fail($sformatf("%s: slot grid still aligned", when));
    if (gap_open !== 1'b1) fail($sformatf("%s: no gap open", when));
  endtask

  task automatic cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  // One data path restart: by a reset of ADC A (channel 1), of ADC B (2) or of both (3) that falls
  // `offset` ns before a core clock edge, or by the host (0). Every stage must be cleared at the edge
  // where the stop register sets, a gap must open, and the next run must start at the first sample
  // of a slot, with a first word that closes the gap with the bench's own slot and word counts.
  task automatic restart_case(input int channel, input real offset);
    real         length;
    int          count;
    int          restarts;
    bit          stopped;
    bit          started;
    bit          closed;
    longint      first_slot;
    logic [2:0]  gaps_before;
    logic [31:0] word_before;
    logic [31:0] missed_before;
    logic        inexact_before;

    cases++;
    case_errors = 0;
    reported.delete();
    case (channel)
      0: case_name = $sformatf("case %0d (host restart)", cases);
      1: case_name = $sformatf("case %0d (ADC A reset %0.3f ns before a core edge)", cases, offset);
      2: case_name = $sformatf("case %0d (ADC B reset %0.3f ns before a core edge)", cases, offset);
      default: case_name = $sformatf("case %0d (ADC A and B reset %0.3f ns before a core edge)", cases, offset);
    endcase

    // running, with the gap before closed and words inside the data path
    cycles($urandom_range(80, 300));
    if (!datapath_run || gap_open !== 1'b0 || word_pipe == '0) begin
      fail($sformatf("setup: run %b, gap open %b, words inside %b", datapath_run, gap_open, word_pipe != '0));
    end
    gaps_before = gaps_closed;
    word_before = gap_word;
    missed_before = gap_missed;
    inexact_before = gap_inexact;

    // the trigger
    if (channel == 0) begin
      @(posedge core_clk);
      host_restart <= 1'b1;
      @(posedge core_clk);
      host_restart <= 1'b0;
    end else begin
      @(posedge core_clk);
      #(CORE_PERIOD - offset);
      if (channel[0]) adc_a_rst_n = 1'b0;
      if (channel[1]) adc_b_rst_n = 1'b0;
      length = 100.0 + real'($urandom_range(0, 100000)) / 1000.0;
      fork
        begin
          #(length);
          adc_a_rst_n = 1'b1;
          adc_b_rst_n = 1'b1;
        end
      join_none
    end

    // the stop
    count = 0;
    stopped = 1'b0;
    while (!stopped && count < STOP_LIMIT) begin
      @(negedge core_clk);
      count++;
      stopped = u_restart.datapath_stopped === 1'b1;
    end
    if (!stopped) begin
      fail("the data path did not stop");
    end
    check_cleared("after the stop");

    // stopped until the next run's first pair, with nothing inside the data path
    count = 0;
    restarts = 0;
    started = 1'b0;
    while (!started && count < RESTART_LIMIT) begin
      @(negedge core_clk);
      count++;
      restarts += int'(edge_done);
      if (edge_word) fail("a word left the data path after its stop");
      if (edge_pair) begin
        started = 1'b1;
        first_slot = edge_sample / 16;
        if (edge_sample % 16 != 0) begin
          fail($sformatf("the run started at sample %0d of slot %0d", edge_sample % 16, first_slot));
        end
      end else begin
        check_cleared("while stopped");
      end
      if (gaps_closed !== gaps_before || gap_word !== word_before || gap_missed !== missed_before
          || gap_inexact !== inexact_before) begin
        fail("the gap registers changed before the gap closed");
      end
    end
    if (!started) fail("the data path did not start again");
    if (restarts != 1) fail($sformatf("%0d restarts completed before the next run, not 1", restarts));

    // the next run's first word closes the gap
    count = 0;
    closed = 1'b0;
    while (!closed && count < WORD_LIMIT) begin
      @(negedge core_clk);
      count++;
      if (edge_word) begin
        closed = 1'b1;
        if (gaps_closed !== gaps_before + 3'd1) fail($sformatf("GAPS %0d after %0d", gaps_closed, gaps_before));
        if (gap_word !== 32'(edge_word_number)) fail($sformatf("GAP_WORD %0d, not %0d", gap_word, edge_word_number));
        if (gap_missed !== 32'(first_slot - edge_word_number)) begin
          fail($sformatf("GAP_MISSED %0d, not %0d", gap_missed, 32'(first_slot - edge_word_number)));
        end
        if (gap_inexact !== channel[0]) fail($sformatf("INEXACT %b, not %b", gap_inexact, channel[0]));
        if (gap_open !== 1'b0) fail("the gap did not close");
      end else if (gaps_closed !== gaps_before) begin
        fail("GAPS changed before the next run's first word");
      end
    end
    if (!closed) fail("no word of the next run");

    if (case_errors == 0) begin
      $display("%s: pass, run from slot %0d, GAP_WORD %0d, GAP_MISSED %0d", case_name, first_slot, gap_word,
               gap_missed);
    end else begin
      failed_cases++;
      $display("%s: FAIL, %0d errors", case_name, case_errors);
    end
  endtask

  // Power-up and the first gap; ADC A leaves reset after the core, so that gap is inexact
  task automatic power_up();
    int count;
    case_name = "power-up";
    case_errors = 0;
    reported.delete();
    cycles(12);
    #(real'($urandom_range(0, 12120)) / 1000.0);
    core_rst_n = 1'b1;
    cycles(4);
    engine_run <= 1'b1;
    cycles($urandom_range(6, 30));
    #(real'($urandom_range(0, 12120)) / 1000.0);
    adc_a_rst_n = 1'b1;
    cycles($urandom_range(0, 3));
    #(real'($urandom_range(0, 12120)) / 1000.0);
    adc_b_rst_n = 1'b1;
    count = 0;
    while (gaps_closed !== 3'd1 && count < RESTART_LIMIT) begin
      @(negedge core_clk);
      count++;
    end
    if (gaps_closed !== 3'd1 || gap_word !== 32'd0 || gap_inexact !== 1'b1 || gap_open !== 1'b0) begin
      fail($sformatf("first gap: GAPS %0d, GAP_WORD %0d, INEXACT %b, open %b", gaps_closed, gap_word,
                     gap_inexact, gap_open));
    end
  endtask

  initial begin
    real offset;
    int  channel;

    power_up();

    // 0.3 ns before an edge on each channel, then the host, then other offsets
    restart_case(1, 0.3);
    restart_case(2, 0.3);
    restart_case(3, 0.3);
    restart_case(0, 0.0);
    restart_case(2, 0.05);
    restart_case(1, 0.6);
    restart_case(2, 0.95);
    restart_case(1, 1.05);
    restart_case(2, 2.5);
    restart_case(1, 6.0);
    restart_case(3, 9.0);
    restart_case(2, 12.0);
    for (int i = 0; i < RANDOM_CASES; i++) begin
      channel = $urandom_range(1, 3);
      offset = real'($urandom_range(10, 12110)) / 1000.0;
      restart_case(channel, offset);
    end

    if (errors == 0) begin
      $display("UNIT PASS restart_clear (%0d restarts)", cases);
    end else begin
      $display("UNIT FAIL restart_clear: %0d of %0d restarts failed, %0d errors", failed_cases, cases, errors);
    end
    $finish;
  end

endmodule
