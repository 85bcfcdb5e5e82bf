// Unit testbench of the decimator against a direct-form filter with the specification's coefficients
module decimator_tb #(
  parameter int TAPS_PER_BRANCH = 2
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LENGTH = 16 * TAPS_PER_BRANCH;
  localparam int INPUTS = 60000;
  localparam int FULL_SCALE = 131071;

  logic        clk = 1'b0;
  // +reset_at_start holds the reset from time zero, so that it never has a falling edge
  logic        rst_n = !$test$plusargs("reset_at_start");
  logic        clear = 1'b0;
  logic        in_valid = 1'b0;
  logic [17:0] x = '0;
  logic        out_valid;
  logic [17:0] y;

  int errors = 0;
  int checked = 0;
  int clamped = 0;
  bit inject_fault = 1'b0;
  int weight [LENGTH];
  longint history [$];
  logic [17:0] expected [$];

  always #6.0605 clk = ~clk;

  decimator #(.TAPS_PER_BRANCH(TAPS_PER_BRANCH)) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .clear     (clear),
    .in_valid  (in_valid),
    .x         (x),
    .out_valid (out_valid),
    .y         (y)
  );

  function automatic real sinc(input real value);
    real angle;
    if (value == 0.0) begin
      return 1.0;
    end
    angle = 3.14159265358979323846 * value;
    return $sin(angle) / angle;
  endfunction

  // Coefficients from their defining formula
  initial begin
    real shape [LENGTH];
    real total;
    real scaled;
    real pi;
    pi = 3.14159265358979323846;
    total = 0.0;
    for (int k = 0; k < LENGTH; k++) begin
      shape[k] = sinc((k - (LENGTH - 1) / 2.0) / 16.0) * (0.42 - 0.5 * $cos(2.0 * pi * (k + 0.5) / LENGTH)
                 + 0.08 * $cos(4.0 * pi * (k + 0.5) / LENGTH));
      total += shape[k];
    end
    for (int k = 0; k < LENGTH; k++) begin
      scaled = 32768.0 * shape[k] / total;
      weight[k] = scaled < 0.0 ? -int'($floor(-scaled + 0.5)) : int'($floor(scaled + 0.5));
      if (weight[k] != int'(pcmp_tables_pkg::decimator_coefficient(TAPS_PER_BRANCH, k))) begin
        $display("ERROR: package coefficient %0d is %0d, formula gives %0d", k,
                 pcmp_tables_pkg::decimator_coefficient(TAPS_PER_BRANCH, k), weight[k]);
        errors++;
      end
    end
  end

  // Inputs that drive every output of a window of blocks to one rail
  function automatic logic [17:0] rail_sample(input int index, input int polarity);
    int block;
    int target;
    int k;
    block = index / 16;
    target = (block / TAPS_PER_BRANCH) * TAPS_PER_BRANCH + TAPS_PER_BRANCH - 1;
    k = 16 * (target - block) + 15 - index % 16;
    return ((weight[k] < 0) == (polarity < 0)) ? 18'(-FULL_SCALE - 1) : 18'(FULL_SCALE);
  endfunction

  // Stimulus on the falling edge
  initial begin
    int mode;
    int polarity;
    int since_clear;
    if ($test$plusargs("inject_fault")) begin
      inject_fault = 1'b1;
    end
    #1ns;
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    mode = 0;
    polarity = 1;
    since_clear = 0;
    for (int n = 0; n < INPUTS; n++) begin
      @(negedge clk);
      if (n % 4096 == 0) begin
        mode = $urandom_range(3);
      end
      if (since_clear % (16 * TAPS_PER_BRANCH) == 0) begin
        polarity = $urandom_range(1) ? 1 : -1;
      end
      in_valid = (mode == 3) ? $urandom_range(3) == 0 : (mode == 2 ? $urandom_range(1) == 0 : 1'b1);
      case (mode)
        0: x = rail_sample(since_clear, polarity);
        1: x = $urandom_range(1) ? 18'h1ffff : 18'h20000;
        default: x = 18'($urandom);
      endcase
      clear = $urandom_range(9999) == 0;
      if (clear) begin
        since_clear = 0;
      end else if (in_valid) begin
        since_clear++;
      end
    end
    @(negedge clk);
    in_valid = 1'b0;
    clear = 1'b0;
    repeat (6) @(negedge clk);
    if (expected.size() != 0) begin
      $display("ERROR: %0d outputs missing", expected.size());
      errors++;
    end
    if (TAPS_PER_BRANCH == 3 && clamped == 0) begin
      $display("ERROR: saturation never exercised");
      errors++;
    end
    if (errors == 0 && checked > INPUTS / 40) begin
      $display("UNIT PASS decimator T=%0d: %0d outputs, %0d saturated", TAPS_PER_BRANCH, checked, clamped);
    end else begin
      $display("UNIT FAIL decimator T=%0d: %0d errors in %0d outputs", TAPS_PER_BRANCH, errors, checked);
    end
    $finish;
  end

  // Direct-form reference
  always @(posedge clk) begin
    if (rst_n && clear) begin
      history.delete();
      expected.delete();
    end else if (rst_n && in_valid) begin
      history.push_back(longint'($signed(x)));
      if (history.size() % 16 == 0) begin
        longint sum;
        longint shifted;
        sum = 0;
        for (int k = 0; k < LENGTH; k++) begin
          if (history.size() - 1 - k >= 0) begin
            sum += longint'(weight[k]) * history[history.size() - 1 - k];
          end
        end
        shifted = sum >>> 15;
        if (shifted > 131071) begin
          shifted = 131071;
          clamped++;
        end else if (shifted < -131072) begin
          shifted = -131072;
          clamped++;
        end
        expected.push_back(18'(shifted));
      end
    end
  end

  // Controls are never unknown once reset has acted
  always @(negedge clk) begin
    if (rst_n && $isunknown(out_valid)) begin
      $display("ERROR: out_valid unknown");
      errors++;
    end
  end

  always @(negedge clk) begin
    if (rst_n && out_valid) begin
      logic [17:0] want;
      if (expected.size() == 0) begin
        $display("ERROR: unexpected output");
        errors++;
      end else begin
        want = expected.pop_front();
        if (inject_fault && checked == 200) begin
          want[17] = ~want[17];
        end
        if (y !== want) begin
          if (errors < 10) begin
            $display("ERROR: output %0d is %0d, expected %0d", checked, $signed(y), $signed(want));
          end
          errors++;
        end
        checked++;
      end
    end
  end

  initial begin
    #(INPUTS * 20ns);
    $display("ERROR: watchdog");
    $finish;
  end

endmodule
