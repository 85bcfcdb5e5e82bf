// Unit testbench of the unwrap and of the output FIFO of the phase difference
module phase_diff_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CYCLES = 120000;
  localparam int CAPACITY = 8;
  localparam int STALL = 7 * 16;

  logic        clk = 1'b0;
  // +reset_at_start holds the reset from time zero, so that it never has a falling edge
  logic        rst_n = !$test$plusargs("reset_at_start");
  logic        clear = 1'b0;
  logic        in_valid = 1'b0;
  logic [15:0] phase_a = '0;
  logic [15:0] phase_b = '0;
  logic        sample_valid;
  logic [31:0] sample;
  logic [31:0] phs_data;
  logic        phs_valid;
  logic        phs_ready = 1'b0;
  logic        drop_event;

  int errors = 0;
  int samples_checked = 0;
  int words_checked = 0;
  int drops = 0;
  int clears = 0;
  int steady_peak = 0;
  bit inject_fault = 1'b0;
  bit steady = 1'b0;
  logic [31:0] unwrapped = '0;
  logic [15:0] previous = '0;
  logic [31:0] in_flight [$];
  logic [31:0] stored [$];
  logic        held_valid = 1'b0;
  logic [31:0] held_data = '0;

  always #6.0605 clk = ~clk;

  phase_diff dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .clear        (clear),
    .in_valid     (in_valid),
    .phase_a      (phase_a),
    .phase_b      (phase_b),
    .sample_valid (sample_valid),
    .sample       (sample),
    .phs_data     (phs_data),
    .phs_valid    (phs_valid),
    .phs_ready    (phs_ready),
    .drop_event   (drop_event)
  );

  task automatic error(input string message);
    if (errors < 10) begin
      $display("ERROR: %s", message);
    end
    errors++;
  endtask

  // Stimulus on the falling edge, in phases of 6000 cycles
  initial begin
    int mode;
    int spacing;
    int countdown;
    int stall_left;
    logic [15:0] drift_a;
    logic [15:0] drift_b;
    if ($test$plusargs("inject_fault")) begin
      inject_fault = 1'b1;
    end
    #1ns;
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    mode = 0;
    countdown = 0;
    stall_left = 0;
    drift_a = 16'($urandom);
    drift_b = 16'($urandom);
    for (int n = 0; n < CYCLES; n++) begin
      @(negedge clk);
      if (n % 6000 == 0) begin
        mode = (n / 6000) % 4;
        drift_a = 16'($urandom_range(4000));
        drift_b = 16'($urandom_range(4000));
      end
      // The steady phase starts with the FIFO drained from the phase before
      steady = mode == 0 && n % 6000 >= 1000;
      // Inputs: every 16 cycles, or at random down to every cycle
      spacing = (mode == 0) ? 16 : (mode == 1 ? 1 : $urandom_range(1, 24));
      if (countdown == 0) begin
        in_valid = 1'b1;
        countdown = spacing - 1;
        if (mode == 3) begin
          phase_a = 16'($urandom);
          phase_b = 16'($urandom);
        end else begin
          phase_a = phase_a + drift_a;
          phase_b = phase_b - drift_b;
        end
      end else begin
        in_valid = 1'b0;
        countdown--;
      end
      // Ready: stalls of seven sample times in the steady phase, random elsewhere
      if (mode == 0) begin
        if (steady && stall_left == 0 && !phs_valid && $urandom_range(299) == 0) begin
          stall_left = STALL;
        end
        phs_ready = stall_left == 0;
        if (stall_left != 0) begin
          stall_left--;
        end
      end else begin
        phs_ready = (mode == 2) ? $urandom_range(7) == 0 : $urandom_range(1) == 0;
      end
      clear = (mode != 0) && $urandom_range(2999) == 0;
    end
    @(negedge clk);
    in_valid = 1'b0;
    clear = 1'b0;
    phs_ready = 1'b1;
    repeat (20) @(negedge clk);
    if (stored.size() != 0 || phs_valid) begin
      error($sformatf("%0d words left in the FIFO model", stored.size()));
    end
    if (steady_peak < CAPACITY - 1) begin
      error($sformatf("stalls filled the FIFO to %0d words only", steady_peak));
    end
    if (drops == 0 || clears == 0) begin
      error($sformatf("drops %0d and clears %0d must both occur", drops, clears));
    end
    if (errors == 0 && samples_checked > 20000) begin
      $display("UNIT PASS phase_diff: %0d samples, %0d words out, %0d drops, %0d clears, stall peak %0d",
               samples_checked, words_checked, drops, clears, steady_peak);
    end else begin
      $display("UNIT FAIL phase_diff: %0d errors, %0d samples, %0d words", errors, samples_checked,
               words_checked);
    end
    $finish;
  end

  // Controls are never unknown once reset has acted
  always @(negedge clk) begin
    if (rst_n && $isunknown({sample_valid, phs_valid, drop_event})) begin
      error("a control output is unknown");
    end
  end

  // Reference: unwrap, then the FIFO seen from its ports
  always @(posedge clk) begin
    if (rst_n) begin
      logic [15:0] difference;
      logic [31:0] want;
      int occupancy;
      // Samples to the engine, in order
      if (sample_valid) begin
        if (in_flight.size() == 0) begin
          error("unexpected sample");
        end else begin
          want = in_flight.pop_front();
          if (inject_fault && samples_checked == 500) begin
            want[31] = ~want[31];
          end
          if (sample !== want) begin
            error($sformatf("sample %0d is %h, expected %h", samples_checked, sample, want));
          end
          samples_checked++;
        end
      end
      // Port words, in order; a held word must not change
      if (held_valid && (!phs_valid || phs_data !== held_data)) begin
        error("offered word changed while not ready");
      end
      occupancy = stored.size();
      if (steady && occupancy > steady_peak) begin
        steady_peak = occupancy;
      end
      if (phs_valid !== (occupancy != 0)) begin
        error($sformatf("phs_valid %b with %0d words stored", phs_valid, stored.size()));
      end
      if (phs_valid && phs_ready) begin
        if (phs_data !== stored[0]) begin
          error($sformatf("word %0d is %h, expected %h", words_checked, phs_data, stored[0]));
        end
        void'(stored.pop_front());
        words_checked++;
      end
      held_valid = phs_valid && !phs_ready;
      held_data = phs_data;
      if (sample_valid) begin
        // Full counts before the word that leaves in the same cycle
        if (occupancy == CAPACITY) begin
          if (!drop_event) begin
            error("full FIFO took a word");
          end
          if (steady) begin
            error("drop during a stall of seven sample times");
          end
          drops++;
        end else begin
          if (drop_event) begin
            error("word dropped with room in the FIFO");
          end
          stored.push_back(sample);
        end
      end else if (drop_event) begin
        error("drop without a sample");
      end
      // Unwrap of the new input; a clear restarts it and discards the words in flight
      if (clear) begin
        in_flight.delete();
        unwrapped = '0;
        previous = '0;
        clears++;
      end else if (in_valid) begin
        difference = phase_a - phase_b;
        unwrapped = unwrapped + 32'(signed'(16'(difference - previous)));
        previous = difference;
        in_flight.push_back(unwrapped);
      end
    end
  end

  initial begin
    #(CYCLES * 13ns);
    $display("ERROR: watchdog");
    $finish;
  end

endmodule
