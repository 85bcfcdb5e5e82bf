// Unit testbench of the NCO: phase per pair, quarter-wave table and sample alignment
module nco_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CYCLES = 60000;

  logic        clk = 1'b0;
  // +reset_at_start holds the reset from time zero, so that it never has a falling edge
  logic        rst_n = !$test$plusargs("reset_at_start");
  logic        clear = 1'b0;
  logic [31:0] step = '0;
  logic        in_valid = 1'b0;
  logic [13:0] in_a = '0;
  logic [13:0] in_b = '0;
  logic        out_valid;
  logic [13:0] out_a;
  logic [13:0] out_b;
  logic [15:0] cos;
  logic [15:0] sin;

  int errors = 0;
  int checked = 0;
  bit inject_fault = 1'b0;
  int sine_table [256];
  logic [31:0] phase = '0;
  logic [59:0] expected [$];
  int quadrants_seen [4];

  always #6.0605 clk = ~clk;

  nco dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .clear     (clear),
    .step      (step),
    .in_valid  (in_valid),
    .in_a      (in_a),
    .in_b      (in_b),
    .out_valid (out_valid),
    .out_a     (out_a),
    .out_b     (out_b),
    .cos       (cos),
    .sin       (sin)
  );

  // The table from its defining formula
  function automatic int table_entry(input int index);
    real value;
    value = 32767.0 * $sin(3.14159265358979323846 * (index + 0.5) / 512.0);
    return int'($floor(value + 0.5));
  endfunction

  function automatic int sine_of(input logic [9:0] angle);
    int index;
    index = angle[8] ? 255 - int'(angle[7:0]) : int'(angle[7:0]);
    return angle[9] ? -sine_table[index] : sine_table[index];
  endfunction

  initial begin
    for (int index = 0; index < 256; index++) begin
      sine_table[index] = table_entry(index);
      if (int'(pcmp_tables_pkg::sine_quarter(8'(index))) != sine_table[index]) begin
        $display("ERROR: package entry %0d is %0d, formula gives %0d", index,
               pcmp_tables_pkg::sine_quarter(8'(index)), sine_table[index]);
        errors++;
      end
    end
  end

  // Stimulus: runs of pairs at full rate and with gaps, step changes, clears
  initial begin
    if ($test$plusargs("inject_fault")) begin
      inject_fault = 1'b1;
    end
    #1ns;
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n <= 1'b1;
    for (int n = 0; n < CYCLES; n++) begin
      @(negedge clk);
      in_valid <= (n % 3000 < 1500) ? 1'b1 : $urandom_range(2) != 0;
      in_a <= 14'($urandom);
      in_b <= 14'($urandom);
      if (n % 2000 == 0) begin
        case ($urandom_range(3))
          0: step <= 32'h0040_0000;
          1: step <= 32'hffc0_0000;
          2: step <= 32'h0000_1000;
          default: step <= $urandom;
        endcase
      end else if ($urandom_range(199) == 0) begin
        step <= $urandom;
      end
      clear <= $urandom_range(4999) == 0;
    end
    @(negedge clk);
    in_valid <= 1'b0;
    clear <= 1'b0;
    repeat (5) @(negedge clk);
    if (expected.size() != 0) begin
      $error("%0d pairs missing", expected.size());
      errors++;
    end
    for (int quadrant = 0; quadrant < 4; quadrant++) begin
      if (quadrants_seen[quadrant] == 0) begin
        $error("quadrant %0d never reached", quadrant);
        errors++;
      end
    end
    if (errors == 0 && checked > CYCLES / 2) begin
      $display("UNIT PASS nco: %0d pairs", checked);
    end else begin
      $display("UNIT FAIL nco: %0d errors in %0d pairs", errors, checked);
    end
    $finish;
  end

  // Reference
  always @(posedge clk) begin
    if (rst_n && clear) begin
      expected.delete();
      phase = '0;
    end else if (rst_n && in_valid) begin
      expected.push_back({in_a, in_b, 16'(sine_of(10'(phase[31:22] + 10'd256))),
                          16'(sine_of(phase[31:22]))});
      quadrants_seen[phase[31:30]]++;
      phase = phase + step;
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
      logic [59:0] want;
      if (expected.size() == 0) begin
        $error("unexpected pair");
        errors++;
      end else begin
        want = expected.pop_front();
        if (inject_fault && checked == 1000) begin
          want[20] = ~want[20];
        end
        if ({out_a, out_b, cos, sin} !== want) begin
          if (errors < 10) begin
            $display("ERROR: pair %0d: a %h b %h cos %0d sin %0d, expected %h %h %0d %0d", checked, out_a,
                   out_b, $signed(cos), $signed(sin), want[59:46], want[45:32],
                   $signed(want[31:16]), $signed(want[15:0]));
          end
          errors++;
        end
        checked++;
      end
    end
  end

  initial begin
    #(CYCLES * 20ns);
    $error("watchdog");
    $finish;
  end

endmodule
