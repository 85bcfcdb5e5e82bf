// Unit testbench of the CORDIC against the specification's iteration in 21-bit arithmetic
module cordic_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int VECTORS = 6000;
  localparam int LATENCY = 16;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        clear = 1'b0;
  logic        in_valid = 1'b0;
  logic [17:0] a_i = '0;
  logic [17:0] a_q = '0;
  logic [17:0] b_i = '0;
  logic [17:0] b_q = '0;
  logic        out_valid;
  logic [15:0] phase_a;
  logic [15:0] phase_b;

  int errors = 0;
  int checked = 0;
  bit inject_fault = 1'b0;
  int angle [14];
  longint cycle = 0;
  logic [31:0] expected [$];
  longint due [$];

  always #6.0605 clk = ~clk;

  cordic dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .clear     (clear),
    .in_valid  (in_valid),
    .a_i       (a_i),
    .a_q       (a_q),
    .b_i       (b_i),
    .b_q       (b_q),
    .out_valid (out_valid),
    .phase_a   (phase_a),
    .phase_b   (phase_b)
  );

  function automatic longint wrap21(input longint value);
    longint low;
    low = value & 64'h1f_ffff;
    return (low >= 64'h10_0000) ? low - 64'h20_0000 : low;
  endfunction

  function automatic logic [15:0] vector_phase(input logic [17:0] in_i, input logic [17:0] in_q);
    longint x;
    longint y;
    longint next_x;
    longint z;
    x = longint'($signed(in_i));
    y = longint'($signed(in_q));
    z = 0;
    if (x < 0) begin
      x = -x;
      y = -y;
      z = 32768;
    end
    for (int i = 0; i < 14; i++) begin
      if (y < 0) begin
        next_x = wrap21(x - (y >>> i));
        y = wrap21(y + (x >>> i));
        z = z - angle[i];
      end else begin
        next_x = wrap21(x + (y >>> i));
        y = wrap21(y - (x >>> i));
        z = z + angle[i];
      end
      x = next_x;
    end
    return 16'(z);
  endfunction

  function automatic logic [17:0] pick();
    case ($urandom_range(11))
      0: return 18'h20000;
      1: return 18'h1ffff;
      2: return 18'h00000;
      3: return 18'h3ffff;
      4: return 18'h00001;
      5: return 18'($signed(5'($urandom)));
      default: return 18'($urandom);
    endcase
  endfunction

  // Angles from their defining formula
  initial begin
    real turn;
    turn = 65536.0 / (2.0 * 3.14159265358979323846);
    for (int i = 0; i < 14; i++) begin
      angle[i] = int'($floor(turn * $atan(2.0 ** (-i)) + 0.5));
      if (angle[i] != int'(pcmp_tables_pkg::cordic_angle(i))) begin
        $display("ERROR: package angle %0d is %0d, formula gives %0d", i, pcmp_tables_pkg::cordic_angle(i),
                 angle[i]);
        errors++;
      end
    end
  end

  // Stimulus on the falling edge; inputs at least 16 cycles apart
  initial begin
    int gap;
    if ($test$plusargs("inject_fault")) begin
      inject_fault = 1'b1;
    end
    #1ns;
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int n = 0; n < VECTORS; n++) begin
      @(negedge clk);
      in_valid = 1'b1;
      a_i = pick();
      a_q = pick();
      b_i = pick();
      b_q = pick();
      gap = ($urandom_range(1) == 0) ? 16 : $urandom_range(16, 40);
      for (int wait_cycle = 1; wait_cycle < gap; wait_cycle++) begin
        @(negedge clk);
        in_valid = 1'b0;
        a_i = 18'($urandom);
        a_q = 18'($urandom);
        b_i = 18'($urandom);
        b_q = 18'($urandom);
        clear = $urandom_range(3999) == 0;
      end
      clear = 1'b0;
    end
    @(negedge clk);
    in_valid = 1'b0;
    repeat (LATENCY + 3) @(negedge clk);
    if (expected.size() != 0) begin
      $display("ERROR: %0d phase pairs missing", expected.size());
      errors++;
    end
    if (errors == 0 && checked > VECTORS - 50) begin
      $display("UNIT PASS cordic: %0d phase pairs", checked);
    end else begin
      $display("UNIT FAIL cordic: %0d errors in %0d phase pairs", errors, checked);
    end
    $finish;
  end

  // Reference
  always @(posedge clk) begin
    cycle++;
    if (rst_n && clear) begin
      expected.delete();
      due.delete();
    end else if (rst_n && in_valid) begin
      expected.push_back({vector_phase(a_i, a_q), vector_phase(b_i, b_q)});
      due.push_back(cycle + LATENCY);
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
      logic [31:0] want;
      longint want_cycle;
      if (expected.size() == 0) begin
        $display("ERROR: unexpected phase pair");
        errors++;
      end else begin
        want = expected.pop_front();
        want_cycle = due.pop_front();
        if (inject_fault && checked == 300) begin
          want[3] = ~want[3];
        end
        if ({phase_a, phase_b} !== want || want_cycle != cycle) begin
          if (errors < 10) begin
            $display("ERROR: pair %0d at cycle %0d: %0d %0d, expected %0d %0d at cycle %0d", checked, cycle,
                     phase_a, phase_b, want[31:16], want[15:0], want_cycle);
          end
          errors++;
        end
        checked++;
      end
    end
  end

  initial begin
    #(VECTORS * 41 * 13ns);
    $display("ERROR: watchdog");
    $finish;
  end

endmodule
