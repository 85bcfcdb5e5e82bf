// Unit testbench of the SRAM wrapper's port clock gates, with a stub macro that counts its clock edges
`timescale 1ns/1ps

// The stub counts the rising edges at each clock pin. It holds no data and does not model the word line, so the
// bench checks the edges that the word line needs, not the line itself.
module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);

  int      rises0 = 0;
  int      rises1 = 0;
  realtime last_rise0 = -1.0;
  realtime last_rise1 = -1.0;

  always @(posedge clk0) begin
    rises0++;
    last_rise0 = $realtime;
  end

  always @(posedge clk1) begin
    rises1++;
    last_rise1 = $realtime;
  end

  assign dout0 = '0;
  assign dout1 = '0;

endmodule

module sram_gate_tb;

  localparam int      CYCLES = 20000;
  localparam realtime HALF_PERIOD = 6.06;
  localparam int      SHOWN_ERRORS = 20;

  logic clk = 1'b0;
  // Low from the start, so that no flop or latch sees a falling reset and each starts from its random value.
  logic rst_n = 1'b0;
  logic drivers_reset = 1'b0;
  logic from_start = 1'b1;
  logic done = 1'b0;

  // Random start values, as the registers that drive the chip selects have before their reset
  logic [1:0]  request;
  logic [1:0]  released = 2'b00;
  logic [1:0]  csb;
  logic        web0;
  logic [3:0]  wmask0;
  logic [7:0]  addr0;
  logic [31:0] din0;
  logic [7:0]  addr1;
  logic [31:0] dout0;
  logic [31:0] dout1;

  always #(HALF_PERIOD) clk = !clk;

  // The chip selects come from registers that the core reset clears, so they are high while it is held. From a
  // random start those registers clear at the first clock edge, which leaves the first cycle's chip selects random.
  assign csb = ~(request & {2{!drivers_reset}});

  pcmp_sram dut (
    .rst_n   (rst_n),
    .scan_en (1'b0),
    .clk0    (clk),
    .csb0    (csb[0]),
    .web0    (web0),
    .wmask0  (wmask0),
    .addr0   (addr0),
    .din0    (din0),
    .dout0   (dout0),
    .clk1    (clk),
    .csb1    (csb[1]),
    .addr1   (addr1),
    .dout1   (dout1)
  );

  // Access patterns
  task automatic step(input int port, input logic value);
    @(posedge clk);
    #1;
    // an access in the first cycle after a reset ends, after about half of the resets
    if (released[port]) begin
      value = value || 1'($urandom_range(0, 1));
      released[port] = 1'b0;
    end
    request[port] = value;
    if (port == 0) begin
      web0 = 1'($urandom_range(0, 1));
      wmask0 = 4'($urandom);
      addr0 = 8'($urandom);
      din0 = $urandom;
    end else begin
      addr1 = 8'($urandom);
    end
  endtask

  task automatic drive_port(input int port);
    forever begin
      case ($urandom_range(0, 3))
        0: begin
          // isolated accesses
          repeat ($urandom_range(2, 8)) begin
            step(port, 1'b1);
            repeat ($urandom_range(2, 6)) step(port, 1'b0);
          end
        end
        1: begin
          // back to back
          repeat ($urandom_range(2, 24)) step(port, 1'b1);
        end
        2: begin
          // long idle stretch
          repeat ($urandom_range(30, 300)) step(port, 1'b0);
        end
        default: begin
          // dense random accesses
          repeat ($urandom_range(10, 60)) step(port, 1'($urandom_range(0, 1)));
        end
      endcase
    end
  endtask

  initial drive_port(0);
  initial drive_port(1);

  // Core reset, first held from the start, then pulses asserted at any point of a cycle and released just after a
  // rising edge, as the reset synchronizer releases it
  initial begin
    @(posedge clk);
    #0.5;
    drivers_reset = 1'b1;
    repeat ($urandom_range(2, 15)) @(posedge clk);
    #0.5;
    rst_n = 1'b1;
    drivers_reset = 1'b0;
    from_start = 1'b0;
    released = 2'b11;
    forever begin
      repeat ($urandom_range(20, 600)) @(posedge clk);
      #(0.3 + 0.1 * $urandom_range(0, 113));
      rst_n = 1'b0;
      drivers_reset = 1'b1;
      repeat ($urandom_range(1, 16)) @(posedge clk);
      #0.5;
      rst_n = 1'b1;
      drivers_reset = 1'b0;
      released = 2'b11;
    end
  end

  // Cases checked, per port
  int access_checks [2] = '{0, 0};
  int after_checks [2] = '{0, 0};
  int start_reset_checks [2] = '{0, 0};
  int pulse_reset_checks [2] = '{0, 0};
  int first_access_checks [2] = '{0, 0};
  int idle_checks [2] = '{0, 0};
  int idle_clocked [2] = '{0, 0};

  // Errors, per port
  int access_errors [2] = '{0, 0};
  int after_errors [2] = '{0, 0};
  int reset_errors [2] = '{0, 0};
  int spurious_errors [2] = '{0, 0};
  int errors = 0;

  function automatic int rises(input int port);
    return (port == 0) ? dut.macro.rises0 : dut.macro.rises1;
  endfunction

  function automatic realtime last_rise(input int port);
    return (port == 0) ? dut.macro.last_rise0 : dut.macro.last_rise1;
  endfunction

  task automatic report(input int port, input realtime edge_time, input string text);
    errors++;
    if (errors <= SHOWN_ERRORS) begin
      $display("%0.3f ns: port %0d %s", edge_time, port, text);
    end
  endtask

  // Edge checks
  // Each rising edge of the core clock is checked 0.2 ns after it, against the chip selects and the reset that
  // the gate saw before it. The cases counted for the cycle after an access and for the reset are those that no
  // other term of the gate's enable covers.
  initial begin
    int      seen [2];
    logic    access [2];
    logic    previous_access [2];
    logic    in_reset;
    logic    just_released;
    logic    was_reset;
    logic    required;
    int      edges;
    realtime edge_time;

    #0.1;
    for (int port = 0; port < 2; port++) begin
      seen[port] = rises(port);
      previous_access[port] = 1'b0;
    end
    was_reset = 1'b1;

    for (edges = 0; edges < CYCLES; edges++) begin
      @(posedge clk);
      edge_time = $realtime;
      in_reset = !rst_n;
      just_released = !in_reset && was_reset;
      for (int port = 0; port < 2; port++) begin
        access[port] = !csb[port];
      end
      #0.2;

      for (int port = 0; port < 2; port++) begin
        int count;
        count = rises(port) - seen[port];
        seen[port] = rises(port);

        if (count > 1 || (count == 1 && last_rise(port) != edge_time)) begin
          spurious_errors[port]++;
          report(port, edge_time, "clock rose away from the core clock's edge");
        end

        required = access[port] || previous_access[port] || in_reset;
        if (access[port]) begin
          access_checks[port]++;
          if (just_released) begin
            first_access_checks[port]++;
          end
          if (count == 0) begin
            access_errors[port]++;
            report(port, edge_time, "clock stopped in a cycle with an access");
          end
        end else if (previous_access[port] && !in_reset) begin
          after_checks[port]++;
          if (count == 0) begin
            after_errors[port]++;
            report(port, edge_time, "clock stopped in the cycle after an access");
          end
        end else if (in_reset) begin
          if (from_start) begin
            start_reset_checks[port]++;
          end else begin
            pulse_reset_checks[port]++;
          end
          if (count == 0) begin
            reset_errors[port]++;
            report(port, edge_time, from_start ? "clock stopped in the reset held from the start"
                                               : "clock stopped in a reset pulse");
          end
        end

        // Idle cycles, reported apart
        if (!required) begin
          idle_checks[port]++;
          if (count != 0) begin
            idle_clocked[port]++;
          end
        end

        previous_access[port] = access[port];
      end
      was_reset = in_reset;
    end
    done = 1'b1;
  end

  // Summary
  initial begin
    string failure;

    wait (done);
    failure = "";
    for (int port = 0; port < 2; port++) begin
      $display("port %0d checked: %0d accesses (%0d in the first cycle after a reset), %0d cycles after an access, %0d reset cycles from the start, %0d reset cycles in pulses",
               port, access_checks[port], first_access_checks[port], after_checks[port], start_reset_checks[port],
               pulse_reset_checks[port]);
      $display("port %0d errors: %0d accesses, %0d cycles after an access, %0d reset cycles, %0d spurious edges",
               port, access_errors[port], after_errors[port], reset_errors[port], spurious_errors[port]);
      if (access_errors[port] != 0) failure = {failure, $sformatf(" port %0d with an access;", port)};
      if (after_errors[port] != 0) failure = {failure, $sformatf(" port %0d after an access;", port)};
      if (reset_errors[port] != 0) failure = {failure, $sformatf(" port %0d in reset;", port)};
      if (spurious_errors[port] != 0) failure = {failure, $sformatf(" port %0d spurious edges;", port)};
      if (access_checks[port] == 0) failure = {failure, $sformatf(" port %0d saw no access;", port)};
      if (first_access_checks[port] == 0) failure = {failure, $sformatf(" port %0d saw no access just after a reset;", port)};
      if (after_checks[port] == 0) failure = {failure, $sformatf(" port %0d saw no cycle after an access;", port)};
      if (start_reset_checks[port] == 0) failure = {failure, $sformatf(" port %0d saw no reset from the start;", port)};
      if (pulse_reset_checks[port] == 0) failure = {failure, $sformatf(" port %0d saw no reset pulse;", port)};
    end

    // The clock in idle cycles is reported but not part of the verdict
    for (int port = 0; port < 2; port++) begin
      $display("port %0d idle: clocked in %0d of %0d idle cycles", port, idle_clocked[port], idle_checks[port]);
    end
    if (idle_checks[0] != 0 && idle_checks[1] != 0 && idle_clocked[0] == 0 && idle_clocked[1] == 0) begin
      $display("IDLE PASS sram_gate");
    end else begin
      $display("IDLE FAIL sram_gate");
    end

    if (failure == "") begin
      $display("UNIT PASS sram_gate");
    end else begin
      $display("UNIT FAIL sram_gate: %0d errors,%s", errors, failure);
    end
    $finish;
  end

endmodule
