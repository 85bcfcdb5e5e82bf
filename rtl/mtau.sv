// Multi-tau engine: 32 octaves of eight lags whose squared second differences add into 256 bins.
// Samples wait in a 16-word queue that both banks read, the even octaves in one bank and the odd
// ones in the other. Each bank issues one lag step per cycle through the shared history macros,
// squares the step's second difference and adds it to its bin in its own pair of bin macros. The
// restart control and the swap of the active and shadow halves stand between the host and both banks.
module mtau (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // samples
  input  logic        sample_valid,
  input  logic [31:0] sample,

  // restarts and controls
  input  logic        adc_a_alive,
  input  logic        adc_b_alive,
  input  logic        host_restart,
  input  logic        engine_run,
  input  logic        keep_fill,
  input  logic        half_wanted,
  input  logic        n_load,
  input  logic [35:0] n_load_value,

  // shadow reads
  input  logic        bin_read_req,
  input  logic [7:0]  bin_read_index,
  input  logic        bin_read_high,
  output logic        bin_read_ack,
  output logic [31:0] bin_read_data,

  // data path
  output logic        datapath_run,
  output logic        datapath_clear,

  // status
  output logic        swap_pending,
  output logic        shadow_half,
  output logic        engine_running,
  output logic        engine_busy,
  output logic        restarting,
  output logic        restart_event,
  output logic        fill_kept,
  output logic        shadow_restart_flag,
  output logic        queue_drop_event,
  output logic        even_saturated_event,
  output logic        odd_saturated_event,
  output logic [35:0] n,
  output logic [63:0] count,
  output logic [35:0] swap_n,
  output logic [63:0] swap_count,
  output logic [35:0] restart_n,
  output logic [63:0] restart_count,
  output logic [3:0]  restarts,
  output logic [35:0] first_restart_n,
  output logic [63:0] first_restart_count,
  output logic [35:0] last_restart_n,
  output logic [63:0] last_restart_count
);

  logic        restart_begin;
  logic        busy_now;
  logic        restart_done;
  logic        fill_clear;
  logic        accepting;
  logic        offered;
  logic        take;
  logic        active_half;
  logic        queue_half;
  logic        swap_place;
  logic        swap_complete;
  logic [1:0]  clear_valid;
  logic [4:0]  write_pointer;
  logic        queue_full;
  logic        queue_empty;
  logic [1:0][31:0] bank_word;
  logic [1:0]  bank_half;
  logic [1:0][4:0] read_pointer;

  // per bank, index 0 the even bank
  logic [1:0]       request;
  logic [1:0]       grant;
  logic [1:0]       issue;
  logic [1:0]       adds;
  logic [1:0][3:0]  octave;
  logic [1:0][2:0]  lag;
  logic [1:0]       hold;
  logic [1:0][1:0]  near_macro;
  logic [1:0][7:0]  near_address;
  logic [1:0][1:0]  far_macro;
  logic [1:0][7:0]  far_address;
  logic [1:0]       write_step;
  logic [1:0][1:0]  write_macro;
  logic [1:0][7:0]  write_address;
  logic [1:0][2:0]  near_select;
  logic [1:0][2:0]  far_select;
  logic [1:0][1:0]  square_in_flight;
  logic [1:0][1:0]  bin_in_flight;
  logic [1:0]       bin_busy;
  logic [1:0]       host_ack;
  logic [1:0][31:0] host_data;
  logic [1:0]       saturated_event;
  logic [1:0]       bin_read_enable;
  logic [1:0][7:0]  bin_read_address;
  logic [1:0][31:0] bin_low_data;
  logic [1:0][31:0] bin_high_data;
  logic [1:0]       bin_write_enable;
  logic [1:0][7:0]  bin_write_address;
  logic [1:0][63:0] bin_write_data;

  // history macro ports and their registered outputs, index {port, macro}
  logic [3:0]       history_read1;
  logic [3:0][7:0]  history_address1;
  logic [3:0]       history_enable0;
  logic [3:0]       history_write0;
  logic [3:0][7:0]  history_address0;
  logic [3:0][31:0] history_data0;
  logic [3:0][31:0] history_dout0;
  logic [3:0][31:0] history_dout1;
  logic [31:0]      history_word [8];

  // Restarts
  mtau_restart u_restart (
    .clk            (clk),
    .rst_n          (rst_n),
    .adc_a_alive    (adc_a_alive),
    .adc_b_alive    (adc_b_alive),
    .host_restart   (host_restart),
    .engine_run     (engine_run),
    .keep_fill      (keep_fill),
    .engine_busy    (engine_busy),
    .queue_drop     (queue_drop_event),
    .restart_begin  (restart_begin),
    .restart_done   (restart_done),
    .restarting     (restarting),
    .fill_clear     (fill_clear),
    .fill_kept      (fill_kept),
    .accepting      (accepting),
    .datapath_run   (datapath_run),
    .datapath_clear (datapath_clear)
  );

  assign engine_running = engine_run && !restarting;
  assign restart_event = restart_done;

  // Registered, so that the end of a drain does not reach the data path's clear through the
  // queue pointers in one cycle. No sample is taken in the cycle that triggers a restart, so the
  // registered level is up to date once the restart has begun.
  assign busy_now = !queue_empty || square_in_flight != 4'd0 || bin_busy != 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_busy <= 1'b0;
    end else begin
      engine_busy <= busy_now;
    end
  end

  // Samples taken; a sample that comes with the change of half is the first after the boundary
  assign offered = sample_valid && accepting;
  assign take = offered && !queue_full;
  assign queue_drop_event = offered && queue_full;
  assign queue_half = swap_place ? half_wanted : active_half;

  mtau_counters u_counters (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .take                (take),
    .n_load              (n_load),
    .n_load_value        (n_load_value),
    .restart_latch       (restart_done),
    .swap_place          (swap_place),
    .swap_complete       (swap_complete),
    .half_wanted         (half_wanted),
    .active_half         (active_half),
    .shadow_half         (shadow_half),
    .n                   (n),
    .count               (count),
    .swap_n              (swap_n),
    .swap_count          (swap_count),
    .restart_n           (restart_n),
    .restart_count       (restart_count),
    .restarts            (restarts),
    .first_restart_n     (first_restart_n),
    .first_restart_count (first_restart_count),
    .last_restart_n      (last_restart_n),
    .last_restart_count  (last_restart_count)
  );

  mtau_queue u_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write         (take),
    .sample        (sample),
    .half          (queue_half),
    .even_pointer  (read_pointer[0]),
    .odd_pointer   (read_pointer[1]),
    .write_pointer (write_pointer),
    .full          (queue_full),
    .empty         (queue_empty),
    .even_word     (bank_word[0]),
    .even_half     (bank_half[0]),
    .odd_word      (bank_word[1]),
    .odd_half      (bank_half[1])
  );

  // Swap
  mtau_swap u_swap (
    .clk                 (clk),
    .rst_n               (rst_n),
    .half_wanted         (half_wanted),
    .write_pointer       (write_pointer),
    .even_pointer        (read_pointer[0]),
    .odd_pointer         (read_pointer[1]),
    .even_in_flight      (square_in_flight[0] | bin_in_flight[0]),
    .odd_in_flight       (square_in_flight[1] | bin_in_flight[1]),
    .restart_begin       (restart_begin),
    .restart_done        (restart_done),
    .restarting          (restarting),
    .active_half         (active_half),
    .swap_place          (swap_place),
    .swap_complete       (swap_complete),
    .swap_pending        (swap_pending),
    .clear_valid         (clear_valid),
    .shadow_half         (shadow_half),
    .shadow_restart_flag (shadow_restart_flag)
  );

  // History ports
  mtau_history_arbiter u_arbiter (
    .clk           (clk),
    .rst_n         (rst_n),
    .request       (request),
    .near_macro    (near_macro),
    .near_address  (near_address),
    .far_macro     (far_macro),
    .far_address   (far_address),
    .write_step    (write_step),
    .write_macro   (write_macro),
    .write_address (write_address),
    .write_data    (bank_word),
    .grant         (grant),
    .near_select   (near_select),
    .far_select    (far_select),
    .read1         (history_read1),
    .address1      (history_address1),
    .enable0       (history_enable0),
    .write0        (history_write0),
    .address0      (history_address0),
    .data0         (history_data0)
  );

  // Banks
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic        stage3_update;
    logic        stage3_host;
    logic [7:0]  stage3_address;
    logic [62:0] square;
    logic        host_slot;

    mtau_scheduler #(
      .PARITY (1'(bank))
    ) u_scheduler (
      .clk           (clk),
      .rst_n         (rst_n),
      .write_pointer (write_pointer),
      .read_pointer  (read_pointer[bank]),
      .n_load        (n_load),
      .n_load_value  (n_load_value),
      .fill_clear    (fill_clear),
      .hold          (hold[bank]),
      .request       (request[bank]),
      .grant         (grant[bank]),
      .near_macro    (near_macro[bank]),
      .near_address  (near_address[bank]),
      .far_macro     (far_macro[bank]),
      .far_address   (far_address[bank]),
      .write_step    (write_step[bank]),
      .write_macro   (write_macro[bank]),
      .write_address (write_address[bank]),
      .issue         (issue[bank]),
      .adds          (adds[bank]),
      .octave        (octave[bank]),
      .lag           (lag[bank])
    );

    mtau_square u_square (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .update         (issue[bank] && adds[bank]),
      .host_slot      (host_slot),
      .address        ({bank_half[bank], octave[bank], lag[bank]}),
      .near_select    (near_select[bank]),
      .far_select     (far_select[bank]),
      .sample         (bank_word[bank]),
      .history        (history_word),
      .stage3_update  (stage3_update),
      .stage3_host    (stage3_host),
      .stage3_address (stage3_address),
      .square         (square),
      .in_flight      (square_in_flight[bank])
    );

    mtau_bin_bank u_bin (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .host_request    (bin_read_req && bin_read_index[3] == 1'(bank)),
      .host_address    ({shadow_half, bin_read_index[7:4], bin_read_index[2:0]}),
      .host_high       (bin_read_high),
      .issue           (issue[bank]),
      .hold            (hold[bank]),
      .host_slot       (host_slot),
      .host_ack        (host_ack[bank]),
      .host_data       (host_data[bank]),
      .stage3_update   (stage3_update),
      .stage3_host     (stage3_host),
      .stage3_address  (stage3_address),
      .square          (square),
      .clear_valid     (clear_valid[bank]),
      .clear_half      (active_half),
      .read_enable     (bin_read_enable[bank]),
      .read_address    (bin_read_address[bank]),
      .low_read_data   (bin_low_data[bank]),
      .high_read_data  (bin_high_data[bank]),
      .write_enable    (bin_write_enable[bank]),
      .write_address   (bin_write_address[bank]),
      .write_data      (bin_write_data[bank]),
      .in_flight       (bin_in_flight[bank]),
      .busy            (bin_busy[bank]),
      .saturated_event (saturated_event[bank])
    );
  end

  // History macros, each dout registered straight away
  pcmp_sram hist0 (
    .clk0   (clk),
    .csb0   (!history_enable0[0]),
    .web0   (!history_write0[0]),
    .wmask0 (4'hF),
    .addr0  (history_address0[0]),
    .din0   (history_data0[0]),
    .dout0  (history_dout0[0]),
    .clk1   (clk),
    .csb1   (!history_read1[0]),
    .addr1  (history_address1[0]),
    .dout1  (history_dout1[0])
  );

  pcmp_sram hist1 (
    .clk0   (clk),
    .csb0   (!history_enable0[1]),
    .web0   (!history_write0[1]),
    .wmask0 (4'hF),
    .addr0  (history_address0[1]),
    .din0   (history_data0[1]),
    .dout0  (history_dout0[1]),
    .clk1   (clk),
    .csb1   (!history_read1[1]),
    .addr1  (history_address1[1]),
    .dout1  (history_dout1[1])
  );

  pcmp_sram hist2 (
    .clk0   (clk),
    .csb0   (!history_enable0[2]),
    .web0   (!history_write0[2]),
    .wmask0 (4'hF),
    .addr0  (history_address0[2]),
    .din0   (history_data0[2]),
    .dout0  (history_dout0[2]),
    .clk1   (clk),
    .csb1   (!history_read1[2]),
    .addr1  (history_address1[2]),
    .dout1  (history_dout1[2])
  );

  pcmp_sram hist3 (
    .clk0   (clk),
    .csb0   (!history_enable0[3]),
    .web0   (!history_write0[3]),
    .wmask0 (4'hF),
    .addr0  (history_address0[3]),
    .din0   (history_data0[3]),
    .dout0  (history_dout0[3]),
    .clk1   (clk),
    .csb1   (!history_read1[3]),
    .addr1  (history_address1[3]),
    .dout1  (history_dout1[3])
  );

  for (genvar macro = 0; macro < 4; macro++) begin : g_history
    logic        read0;
    logic        read1;
    logic        port0_clock;
    logic        port1_clock;
    logic [31:0] word0;
    logic [31:0] word1;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read0 <= 1'b0;
        read1 <= 1'b0;
      end else begin
        read0 <= history_enable0[macro] && !history_write0[macro];
        read1 <= history_read1[macro];
      end
    end

    pcmp_clock_gate u_port0_gate (
      .clk     (clk),
      .enable  (read0),
      .scan_en (scan_en),
      .gclk    (port0_clock)
    );

    pcmp_clock_gate u_port1_gate (
      .clk     (clk),
      .enable  (read1),
      .scan_en (scan_en),
      .gclk    (port1_clock)
    );

    always_ff @(posedge port0_clock) begin
      word0 <= history_dout0[macro];
    end

    always_ff @(posedge port1_clock) begin
      word1 <= history_dout1[macro];
    end

    assign history_word[macro] = word0;
    assign history_word[4 + macro] = word1;
  end

  // Bin macros, low and high words of each bank; port 0 only writes

  pcmp_sram bin_even_lo (
    .clk0   (clk),
    .csb0   (!bin_write_enable[0]),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (bin_write_address[0]),
    .din0   (bin_write_data[0][31:0]),
    .dout0  (),
    .clk1   (clk),
    .csb1   (!bin_read_enable[0]),
    .addr1  (bin_read_address[0]),
    .dout1  (bin_low_data[0])
  );

  pcmp_sram bin_even_hi (
    .clk0   (clk),
    .csb0   (!bin_write_enable[0]),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (bin_write_address[0]),
    .din0   (bin_write_data[0][63:32]),
    .dout0  (),
    .clk1   (clk),
    .csb1   (!bin_read_enable[0]),
    .addr1  (bin_read_address[0]),
    .dout1  (bin_high_data[0])
  );

  pcmp_sram bin_odd_lo (
    .clk0   (clk),
    .csb0   (!bin_write_enable[1]),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (bin_write_address[1]),
    .din0   (bin_write_data[1][31:0]),
    .dout0  (),
    .clk1   (clk),
    .csb1   (!bin_read_enable[1]),
    .addr1  (bin_read_address[1]),
    .dout1  (bin_low_data[1])
  );

  pcmp_sram bin_odd_hi (
    .clk0   (clk),
    .csb0   (!bin_write_enable[1]),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (bin_write_address[1]),
    .din0   (bin_write_data[1][63:32]),
    .dout0  (),
    .clk1   (clk),
    .csb1   (!bin_read_enable[1]),
    .addr1  (bin_read_address[1]),
    .dout1  (bin_high_data[1])
  );

  // Shadow read results
  assign bin_read_ack = host_ack != 2'd0;
  assign bin_read_data = host_ack[1] ? host_data[1] : host_data[0];
  assign even_saturated_event = saturated_event[0];
  assign odd_saturated_event = saturated_event[1];

endmodule
