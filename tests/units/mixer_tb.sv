// Unit testbench of the mixer against the integer formulas of the specification
module mixer_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SAMPLES = 40000;
  localparam int LATENCY = 2;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        clear = 1'b0;
  logic        in_valid = 1'b0;
  logic [13:0] x = '0;
  logic [15:0] cos = '0;
  logic [15:0] sin = '0;
  logic        out_valid;
  logic [17:0] i;
  logic [17:0] q;

  int errors = 0;
  int checked = 0;
  bit inject_fault = 1'b0;
  logic [35:0] expected [$];

  always #6.0605 clk = ~clk;

  mixer dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (clear),
    .in_valid  (in_valid),
    .x         (x),
    .cos       (cos),
    .sin       (sin),
    .out_valid (out_valid),
    .i         (i),
    .q         (q)
  );

  function automatic logic [17:0] scaled(input longint product);
    longint value;
    value = product >>> 11;
    if (value > 131071 || value < -131072) begin
      $display("ERROR: reference out of range: %0d", value);
      errors++;
    end
    return 18'(value);
  endfunction

  function automatic logic [13:0] pick_sample();
    case ($urandom_range(9))
      0: return 14'h2000;
      1: return 14'h1fff;
      2: return 14'h0000;
      3: return 14'h3fff;
      default: return 14'($urandom);
    endcase
  endfunction

  function automatic logic [15:0] pick_weight();
    int value;
    case ($urandom_range(9))
      0: value = 32767;
      1: value = -32767;
      2: value = 0;
      3: value = 256 * (int'($urandom_range(254)) - 127);
      4: value = $urandom_range(255);
      default: value = int'($urandom_range(65534)) - 32767;
    endcase
    return 16'(value);
  endfunction

  // Stimulus
  initial begin
    if ($test$plusargs("inject_fault")) begin
      inject_fault = 1'b1;
    end
    #1ns;
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n <= 1'b1;
    for (int n = 0; n < SAMPLES; n++) begin
      @(negedge clk);
      in_valid <= $urandom_range(3) != 0;
      x <= pick_sample();
      cos <= pick_weight();
      sin <= pick_weight();
      clear <= $urandom_range(499) == 0;
    end
    @(negedge clk);
    in_valid <= 1'b0;
    clear <= 1'b0;
    repeat (LATENCY + 2) @(negedge clk);
    if (expected.size() != 0) begin
      $error("%0d results missing", expected.size());
      errors++;
    end
    if (errors == 0 && checked > SAMPLES / 2) begin
      $display("UNIT PASS mixer: %0d results", checked);
    end else begin
      $display("UNIT FAIL mixer: %0d errors in %0d results", errors, checked);
    end
    $finish;
  end

  // Reference, in the order of the inputs; a clear discards what is in flight
  always @(posedge clk) begin
    if (rst_n && clear) begin
      expected.delete();
    end
    if (rst_n && in_valid && !clear) begin
      expected.push_back({scaled(longint'($signed(x)) * longint'($signed(cos))),
                          scaled(-(longint'($signed(x)) * longint'($signed(sin))))});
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
      logic [35:0] want;
      if (expected.size() == 0) begin
        $error("unexpected result");
        errors++;
      end else begin
        want = expected.pop_front();
        if (inject_fault && checked == 100) begin
          want[0] = ~want[0];
        end
        if ({i, q} !== want) begin
          if (errors < 10) begin
            $display("ERROR: result %0d: i %0d q %0d, expected %0d %0d", checked, $signed(i), $signed(q),
                   $signed(want[35:18]), $signed(want[17:0]));
          end
          errors++;
        end
        checked++;
      end
    end
  end

  initial begin
    #(SAMPLES * 20ns);
    $error("watchdog");
    $finish;
  end

endmodule
