// Core-side register file of the host interface.
// Each access from the bridge is decoded in the cycle of its access pulse, and register
// reads and writes finish in that cycle. A shadow-bin read waits for any pending swap and
// then for the engine's acknowledge, and a write of HALF that changes the active half
// waits for a pending swap to finish. The response stays in flops until the next access
// finishes, since the APB side reads it across the clock boundary.
module core_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // bridge
  input  logic        access,
  input  logic [11:0] addr,
  input  logic        write,
  input  logic [31:0] wdata,
  input  logic [3:0]  strb,
  output logic        access_done,
  output logic [31:0] rdata,
  output logic        err,

  // data path
  output logic [31:0] nco_step,
  input  logic        adc_a_alive,
  input  logic        adc_b_alive,
  input  logic [15:0] fifo_a_overflow_count,
  input  logic [15:0] fifo_b_overflow_count,
  input  logic        fifo_a_overflow_event,
  input  logic        fifo_b_overflow_event,
  input  logic        output_drop_event,

  // engine controls
  output logic        host_restart,
  output logic        engine_run,
  output logic        keep_fill,
  output logic        half_wanted,
  output logic        n_load,
  output logic [35:0] n_load_value,
  output logic        bin_read_req,
  output logic [7:0]  bin_read_index,
  output logic        bin_read_high,
  input  logic        bin_read_ack,
  input  logic [31:0] bin_read_data,

  // engine status
  input  logic        swap_pending,
  input  logic        shadow_half,
  input  logic        engine_running,
  input  logic        engine_busy,
  input  logic        restarting,
  input  logic        restart_event,
  input  logic        fill_kept,
  input  logic        shadow_restart_flag,
  input  logic        queue_drop_event,
  input  logic        even_saturated_event,
  input  logic        odd_saturated_event,
  input  logic [35:0] n,
  input  logic [63:0] count,
  input  logic [35:0] swap_n,
  input  logic [63:0] swap_count,
  input  logic [35:0] restart_n,
  input  logic [63:0] restart_count,
  input  logic [3:0]  restarts,
  input  logic [35:0] first_restart_n,
  input  logic [63:0] first_restart_count,
  input  logic [35:0] last_restart_n,
  input  logic [63:0] last_restart_count
);

  // register word indices
  localparam logic [4:0] ID = 5'd0;
  localparam logic [4:0] CONTROL = 5'd1;
  localparam logic [4:0] NCO_STEP = 5'd2;
  localparam logic [4:0] HALF = 5'd3;
  localparam logic [4:0] STATUS = 5'd4;
  localparam logic [4:0] STATE = 5'd5;
  localparam logic [4:0] FIFO_A_OVERFLOWS = 5'd6;
  localparam logic [4:0] FIFO_B_OVERFLOWS = 5'd7;
  localparam logic [4:0] OUTPUT_DROPS = 5'd8;
  localparam logic [4:0] QUEUE_DROPS = 5'd9;
  localparam logic [4:0] N_LO = 5'd10;
  localparam logic [4:0] N_HI = 5'd11;
  localparam logic [4:0] SWAP_N_LO = 5'd12;
  localparam logic [4:0] SWAP_N_HI = 5'd13;
  localparam logic [4:0] RESTART_N_LO = 5'd14;
  localparam logic [4:0] RESTART_N_HI = 5'd15;
  localparam logic [4:0] COUNT_LO = 5'd16;
  localparam logic [4:0] COUNT_HI = 5'd17;
  localparam logic [4:0] SWAP_COUNT_LO = 5'd18;
  localparam logic [4:0] SWAP_COUNT_HI = 5'd19;
  localparam logic [4:0] RESTART_COUNT_LO = 5'd20;
  localparam logic [4:0] RESTART_COUNT_HI = 5'd21;
  localparam logic [4:0] RESTARTS = 5'd22;
  localparam logic [4:0] FIRST_RESTART_N_LO = 5'd23;
  localparam logic [4:0] FIRST_RESTART_N_HI = 5'd24;
  localparam logic [4:0] FIRST_RESTART_COUNT_LO = 5'd25;
  localparam logic [4:0] FIRST_RESTART_COUNT_HI = 5'd26;
  localparam logic [4:0] LAST_RESTART_N_LO = 5'd27;
  localparam logic [4:0] LAST_RESTART_N_HI = 5'd28;
  localparam logic [4:0] LAST_RESTART_COUNT_LO = 5'd29;
  localparam logic [4:0] LAST_RESTART_COUNT_HI = 5'd30;
  localparam logic [4:0] LAST = 5'd30;

  localparam logic [31:0] BLOCK_ID = 32'h50434D50;

  function automatic logic [31:0] merge_bytes(input logic [31:0] old_word, input logic [31:0] new_word,
                                               input logic [3:0] lanes);
    for (int lane = 0; lane < 4; lane++) begin
      merge_bytes[8*lane +: 8] = lanes[lane] ? new_word[8*lane +: 8] : old_word[8*lane +: 8];
    end
  endfunction

  logic [4:0]  index;
  logic        bin_space;
  logic        mapped;
  logic        writable;
  logic        n_locked;
  logic        swap_wait;
  logic        half_change;
  logic        defer_bin;
  logic        defer_half;
  logic        immediate;
  logic        error_now;
  logic        write_now;
  logic        read_now;
  logic [31:0] read_value;
  logic        bin_waiting;
  logic        half_waiting;
  logic        bin_done;
  logic        half_done;
  logic [31:0] response_value;
  logic        response_clock;
  logic        run;
  logic        half_active;
  logic        control_write;
  logic [6:0]  sticky;
  logic [6:0]  sticky_events;
  logic [31:0] output_drops;
  logic [31:0] queue_drops;
  logic        output_drops_write;
  logic        queue_drops_write;
  logic        output_drops_clock;
  logic        queue_drops_clock;
  logic [3:0]  nco_step_write;
  logic [3:0]  nco_step_clock;
  logic [3:0]  n_hi_latch;
  logic [31:0] count_hi_latch;
  logic        count_latch;
  logic        count_hi_clock;

  // Decode
  assign index = addr[6:2];
  assign bin_space = addr[11];
  assign mapped = addr[1:0] == 2'd0 && (bin_space || (addr[10:7] == 4'd0 && index <= LAST));

  always_comb begin
    case (index)
      CONTROL, NCO_STEP, HALF, STATUS, OUTPUT_DROPS, QUEUE_DROPS, N_LO, N_HI: writable = !bin_space;
      default: writable = 1'b0;
    endcase
  end

  assign n_locked = run || engine_running || engine_busy || restarting;

  // A swap counts as pending from the change of HALF until the host's view has flipped,
  // which covers the cycles before the engine reports it.
  assign swap_wait = swap_pending || (half_active == shadow_half);
  assign half_change = !bin_space && index == HALF && write && strb[0] && (wdata[0] != half_active);

  always_comb begin
    error_now = 1'b0;
    if (!mapped) begin
      error_now = 1'b1;
    end else if (write && !writable) begin
      error_now = 1'b1;
    end else if (write && (index == N_LO || index == N_HI) && n_locked) begin
      error_now = 1'b1;
    end
  end

  assign defer_bin = bin_space && !write && !error_now;
  assign defer_half = half_change && swap_wait;
  assign immediate = access && !defer_bin && !defer_half;
  assign write_now = immediate && write && !error_now;
  assign read_now = immediate && !write && !error_now;

  // Register read
  always_comb begin
    case (index)
      ID: read_value = BLOCK_ID;
      CONTROL: read_value = {31'd0, run};
      NCO_STEP: read_value = nco_step;
      HALF: read_value = {22'd0, shadow_half, swap_wait, 7'd0, half_active};
      STATUS: read_value = {25'd0, sticky};
      STATE: read_value = {25'd0, fill_kept, shadow_restart_flag, !adc_b_alive, !adc_a_alive, restarting,
                           engine_busy, engine_running};
      FIFO_A_OVERFLOWS: read_value = {16'd0, fifo_a_overflow_count};
      FIFO_B_OVERFLOWS: read_value = {16'd0, fifo_b_overflow_count};
      OUTPUT_DROPS: read_value = output_drops;
      QUEUE_DROPS: read_value = queue_drops;
      N_LO: read_value = n[31:0];
      N_HI: read_value = {28'd0, n_hi_latch};
      SWAP_N_LO: read_value = swap_n[31:0];
      SWAP_N_HI: read_value = {28'd0, swap_n[35:32]};
      RESTART_N_LO: read_value = restart_n[31:0];
      RESTART_N_HI: read_value = {28'd0, restart_n[35:32]};
      COUNT_LO: read_value = count[31:0];
      COUNT_HI: read_value = count_hi_latch;
      SWAP_COUNT_LO: read_value = swap_count[31:0];
      SWAP_COUNT_HI: read_value = swap_count[63:32];
      RESTART_COUNT_LO: read_value = restart_count[31:0];
      RESTART_COUNT_HI: read_value = restart_count[63:32];
      RESTARTS: read_value = {28'd0, restarts};
      FIRST_RESTART_N_LO: read_value = first_restart_n[31:0];
      FIRST_RESTART_N_HI: read_value = {28'd0, first_restart_n[35:32]};
      FIRST_RESTART_COUNT_LO: read_value = first_restart_count[31:0];
      FIRST_RESTART_COUNT_HI: read_value = first_restart_count[63:32];
      LAST_RESTART_N_LO: read_value = last_restart_n[31:0];
      LAST_RESTART_N_HI: read_value = {28'd0, last_restart_n[35:32]};
      LAST_RESTART_COUNT_LO: read_value = last_restart_count[31:0];
      LAST_RESTART_COUNT_HI: read_value = last_restart_count[63:32];
      default: read_value = 32'd0;
    endcase
  end

  // Deferred accesses
  assign bin_done = bin_read_req && bin_read_ack;
  assign half_done = half_waiting && !swap_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_waiting <= 1'b0;
      bin_read_req <= 1'b0;
      half_waiting <= 1'b0;
    end else begin
      if (access && defer_bin && swap_wait) begin
        bin_waiting <= 1'b1;
      end else if (!swap_wait) begin
        bin_waiting <= 1'b0;
      end
      if ((access && defer_bin && !swap_wait) || (bin_waiting && !swap_wait)) begin
        bin_read_req <= 1'b1;
      end else if (bin_read_ack) begin
        bin_read_req <= 1'b0;
      end
      if (access && defer_half) begin
        half_waiting <= 1'b1;
      end else if (!swap_wait) begin
        half_waiting <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_read_index <= 8'd0;
      bin_read_high <= 1'b0;
    end else if (access && defer_bin) begin
      bin_read_index <= addr[10:3];
      bin_read_high <= addr[2];
    end
  end

  // Response
  // These flops keep no reset, so that a core reset cannot change a response that the
  // APB side is reading.
  assign access_done = immediate || bin_done || half_done;
  assign response_value = bin_read_req ? bin_read_data : read_value;

  pcmp_clock_gate u_response_gate (
    .clk     (clk),
    .enable  (access_done),
    .scan_en (scan_en),
    .gclk    (response_clock)
  );

  always_ff @(posedge response_clock) begin
    rdata <= response_value;
    err <= immediate && error_now;
  end

  // CONTROL and HALF
  // KEEP_FILL is not stored. It goes to the engine for the one cycle in which RUN first reads 1,
  // and only when the same write set RUN from 0.
  assign control_write = write_now && index == CONTROL && strb[0];
  assign host_restart = control_write && wdata[1];
  assign engine_run = run;
  assign half_wanted = half_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      keep_fill <= 1'b0;
      half_active <= 1'b0;
    end else begin
      keep_fill <= control_write && wdata[0] && wdata[2] && !run;
      if (control_write) begin
        run <= wdata[0];
      end
      if ((write_now && index == HALF && strb[0]) || half_done) begin
        half_active <= half_done ? !half_active : wdata[0];
      end
    end
  end

  // NCO_STEP, a clock gate per byte lane
  // This gate and the gates of the drop counters and COUNT_HI also open while rst_n is low. The
  // reset holds the flops in hardware, but a simulation that starts with rst_n already low sees
  // no falling edge and reaches the reset branch only through a clock edge.
  for (genvar lane = 0; lane < 4; lane++) begin : g_nco_step
    logic [7:0] step_byte;

    assign nco_step_write[lane] = write_now && index == NCO_STEP && strb[lane];

    pcmp_clock_gate u_nco_step_gate (
      .clk     (clk),
      .enable  (nco_step_write[lane] || !rst_n),
      .scan_en (scan_en),
      .gclk    (nco_step_clock[lane])
    );

    always_ff @(posedge nco_step_clock[lane] or negedge rst_n) begin
      if (!rst_n) begin
        step_byte <= 8'd0;
      end else begin
        step_byte <= wdata[8*lane +: 8];
      end
    end

    assign nco_step[8*lane +: 8] = step_byte;
  end

  // STATUS
  assign sticky_events = {restart_event, odd_saturated_event, even_saturated_event, queue_drop_event,
                          output_drop_event, fifo_b_overflow_event, fifo_a_overflow_event};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky <= 7'd0;
    end else if (write_now && index == STATUS && strb[0]) begin
      sticky <= (sticky & ~wdata[6:0]) | sticky_events;
    end else begin
      sticky <= sticky | sticky_events;
    end
  end

  // Drop counters, saturating; a host write in the same cycle as a drop wins
  assign output_drops_write = write_now && index == OUTPUT_DROPS;
  assign queue_drops_write = write_now && index == QUEUE_DROPS;

  pcmp_clock_gate u_output_drops_gate (
    .clk     (clk),
    .enable  (output_drops_write || (output_drop_event && output_drops != 32'hFFFFFFFF) || !rst_n),
    .scan_en (scan_en),
    .gclk    (output_drops_clock)
  );

  always_ff @(posedge output_drops_clock or negedge rst_n) begin
    if (!rst_n) begin
      output_drops <= 32'd0;
    end else if (output_drops_write) begin
      output_drops <= merge_bytes(output_drops, wdata, strb);
    end else begin
      output_drops <= output_drops + 32'd1;
    end
  end

  pcmp_clock_gate u_queue_drops_gate (
    .clk     (clk),
    .enable  (queue_drops_write || (queue_drop_event && queue_drops != 32'hFFFFFFFF) || !rst_n),
    .scan_en (scan_en),
    .gclk    (queue_drops_clock)
  );

  always_ff @(posedge queue_drops_clock or negedge rst_n) begin
    if (!rst_n) begin
      queue_drops <= 32'd0;
    end else if (queue_drops_write) begin
      queue_drops <= merge_bytes(queue_drops, wdata, strb);
    end else begin
      queue_drops <= queue_drops + 32'd1;
    end
  end

  // Load of n, only while the engine is stopped and idle
  assign n_load = write_now && (index == N_LO || index == N_HI);

  always_comb begin
    if (index == N_HI) begin
      n_load_value = {strb[0] ? wdata[3:0] : n[35:32], n[31:0]};
    end else begin
      n_load_value = {n[35:32], merge_bytes(n[31:0], wdata, strb)};
    end
  end

  // High words latched by a read of the low word
  assign count_latch = read_now && index == COUNT_LO;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      n_hi_latch <= 4'd0;
    end else if (read_now && index == N_LO) begin
      n_hi_latch <= n[35:32];
    end
  end

  pcmp_clock_gate u_count_hi_gate (
    .clk     (clk),
    .enable  (count_latch || !rst_n),
    .scan_en (scan_en),
    .gclk    (count_hi_clock)
  );

  always_ff @(posedge count_hi_clock or negedge rst_n) begin
    if (!rst_n) begin
      count_hi_latch <= 32'd0;
    end else begin
      count_hi_latch <= count[63:32];
    end
  end

endmodule
