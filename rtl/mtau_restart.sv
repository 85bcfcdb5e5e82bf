// Restart control of the data path and the engine.
// A host restart or an ADC domain going into reset stops and clears the data path in one cycle, so
// that no word still inside it reaches the east port. An engine start after a stop, and a sample
// dropped by a full queue, which leaves a gap in the history, restart the engine alone. Either way the engine takes no further sample until the queue and both bank
// pipelines are empty and, for the data path, both ADC domains are back; the restart then clears
// the fill counts and latches the indices, and the data path runs again. A test start with
// KEEP_FILL that no other trigger joins leaves the fill counts as they are.
module mtau_restart (
  input  logic clk,
  input  logic rst_n,

  input  logic adc_a_alive,
  input  logic adc_b_alive,
  input  logic host_restart,
  input  logic engine_run,
  input  logic keep_fill,
  input  logic engine_busy,
  input  logic queue_drop,

  output logic restart_begin,
  output logic restart_done,
  output logic restarting,
  output logic fill_clear,
  output logic fill_kept,
  output logic accepting,
  output logic datapath_run,
  output logic datapath_clear
);

  logic alive;
  logic settled;
  logic run_seen;
  logic datapath_stopped;
  logic engine_restart;
  logic engine_start;
  logic engine_trigger;
  logic datapath_stop;
  logic [2:0] stopped_cycles;
  logic stopped_long;
  logic keep;

  // The alive levels leave reset synchronously but fall at once with an ADC reset. Every use below
  // is a level that holds for many cycles, so a cycle in which two registers disagree about a fall
  // is corrected in the next.
  assign alive = adc_a_alive && adc_b_alive;

  // Triggers
  assign engine_start = engine_run && !run_seen;
  assign engine_trigger = engine_start || queue_drop;
  assign datapath_stop = host_restart || (settled && !alive);
  assign restart_begin = (engine_trigger || datapath_stop) && !restarting;
  assign restarting = datapath_stopped || engine_restart;

  // The restart ends once nothing is left in the engine
  assign restart_done = restarting && !engine_busy && (!datapath_stopped || (alive && stopped_long));

  // A data path restart keeps the data path stopped for at least 8 cycles from its start. A FIFO
  // that overflowed sees the space freed by its read side only through the pointer synchronizer,
  // and its write side drops samples until then, so the flush must come after those drops.
  assign stopped_long = stopped_cycles == 3'd7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stopped_cycles <= 3'd0;
    end else if (datapath_clear) begin
      stopped_cycles <= 3'd1;
    end else if (datapath_stopped && !stopped_long) begin
      stopped_cycles <= stopped_cycles + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settled <= 1'b0;
      run_seen <= 1'b0;
      datapath_stopped <= 1'b0;
      engine_restart <= 1'b0;
    end else begin
      run_seen <= engine_run;
      if (alive) begin
        settled <= 1'b1;
      end
      if (datapath_stop) begin
        datapath_stopped <= 1'b1;
      end else if (restart_done) begin
        datapath_stopped <= 1'b0;
      end
      if (engine_trigger || datapath_stop) begin
        engine_restart <= 1'b1;
      end else if (restart_done) begin
        engine_restart <= 1'b0;
      end
    end
  end

  // Kept fill counts
  // keep_fill comes with the first cycle of RUN. Any trigger that joins the restart before its
  // end makes it an ordinary one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      keep <= 1'b0;
      fill_kept <= 1'b0;
    end else begin
      if (restart_begin) begin
        keep <= engine_start && keep_fill && !datapath_stop;
      end else if (engine_trigger || datapath_stop) begin
        keep <= 1'b0;
      end
      if (restart_done && keep) begin
        fill_kept <= 1'b1;
      end
    end
  end

  assign fill_clear = restart_done && !keep;

  // Samples are taken while the engine runs and no restart is under way. A word that leaves the
  // data path in the cycle that stops it was formed before the stop, and the engine takes it.
  assign accepting = engine_run && run_seen && !restarting;

  // The data path starts once both ADC domains have left the core reset. A restart stops it, and
  // clears it in its first cycle; nothing enters it until it runs again.
  assign datapath_run = settled && alive && !datapath_stopped && !datapath_stop;
  assign datapath_clear = datapath_stop && !datapath_stopped;

endmodule
