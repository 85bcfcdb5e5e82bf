// Top-level testbench of pcmp, one run per +test=NAME
`timescale 1ns/1ps

module pcmp_tb;
  import pcmp_bench_pkg::*;

  localparam real ADC_PERIOD  = 12.5;
  localparam real PCLK_PERIOD = 20.0;
  localparam real SCAN_PERIOD = 50.0;

  pcmp_tb_if   bus ();
  pcmp_bench   bench;
  real         core_period;
  bit          finished;
  int          failures;
  logic        scan_clk;
  logic [15:0] scan_out;

  pcmp dut (
    .adc_a_clk   (bus.adc_a_clk),
    .adc_a_rst_n (bus.adc_a_rst_n),
    .adc_a_data  (bus.adc_a_data),
    .adc_b_clk   (bus.adc_b_clk),
    .adc_b_rst_n (bus.adc_b_rst_n),
    .adc_b_data  (bus.adc_b_data),
    .core_clk    (bus.core_clk),
    .core_rst_n  (bus.core_rst_n),
    .phs_data    (bus.phs_data),
    .phs_valid   (bus.phs_valid),
    .phs_ready   (bus.phs_ready),
    .pclk        (bus.pclk),
    .presetn     (bus.presetn),
    .paddr       (bus.paddr),
    .psel        (bus.psel),
    .penable     (bus.penable),
    .pwrite      (bus.pwrite),
    .pwdata      (bus.pwdata),
    .pstrb       (bus.pstrb),
    .prdata      (bus.prdata),
    .pready      (bus.pready),
    .pslverr     (bus.pslverr),
    .scan_clk    (scan_clk),
    .scan_mode   (bus.scan_mode),
    .scan_en     (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  pcmp_port_checks port_checks (
    .core_clk   (bus.stream_clk),
    .core_rst_n (bus.core_rst_n),
    .pclk       (bus.pclk),
    .presetn    (bus.presetn),
    .psel       (bus.psel),
    .penable    (bus.penable),
    .pwrite     (bus.pwrite),
    .paddr      (bus.paddr),
    .prdata     (bus.prdata),
    .pready     (bus.pready),
    .pslverr    (bus.pslverr),
    .phs_data   (bus.phs_data),
    .phs_valid  (bus.phs_valid),
    .phs_ready  (bus.phs_ready),
    .checks_on  (bus.checks_on)
  );

  // The bench class writes each DUT input's _drive copy with a blocking assignment, and
  // these processes pass it on: at once for resets, in the NBA region for inputs that
  // change just after a clock edge. Verilator does not wake the DUT's continuous
  // assignments, nor processes inside the interface, after a write through a virtual
  // interface, but it does wake a process of this module.
  always begin
    bus.adc_a_rst_n = bus.adc_a_rst_n_drive;
    @(bus.adc_a_rst_n_drive);
  end

  always begin
    bus.adc_b_rst_n = bus.adc_b_rst_n_drive;
    @(bus.adc_b_rst_n_drive);
  end

  always begin
    bus.core_rst_n = bus.core_rst_n_drive;
    @(bus.core_rst_n_drive);
  end

  always begin
    bus.phs_ready <= bus.phs_ready_drive;
    @(bus.phs_ready_drive);
  end

  always begin
    bus.presetn = bus.presetn_drive;
    @(bus.presetn_drive);
  end

  always begin
    bus.paddr <= bus.paddr_drive;
    @(bus.paddr_drive);
  end

  always begin
    bus.psel <= bus.psel_drive;
    @(bus.psel_drive);
  end

  always begin
    bus.penable <= bus.penable_drive;
    @(bus.penable_drive);
  end

  always begin
    bus.pwrite <= bus.pwrite_drive;
    @(bus.pwrite_drive);
  end

  always begin
    bus.pwdata <= bus.pwdata_drive;
    @(bus.pwdata_drive);
  end

  always begin
    bus.pstrb <= bus.pstrb_drive;
    @(bus.pstrb_drive);
  end


  // ADC sources. Each presents the sample of its index half a period before the rising
  // edge that captures it. They run here rather than in the bench class, because Verilator
  // wakes a process on a write through a virtual interface only after the time step's NBA
  // updates, which would let a clock edge from the class see the data meant for the next.
  initial begin
    bus.adc_a_clk = 1'b0;
    forever begin
      wait (bus.adc_run[0]);
      bus.adc_a_data = bench.stimulus.sample(0, bus.adc_index[0]);
      #(ADC_PERIOD / 2.0);
      bus.adc_a_clk = 1'b1;
      bus.adc_index[0] = bus.adc_index[0] + 1;
      if (bus.adc_index[0] == bus.adc_stop_at[0])
        bus.adc_run[0] = 1'b0;
      #(ADC_PERIOD / 2.0);
      bus.adc_a_clk = 1'b0;
    end
  end

  initial begin
    bus.adc_b_clk = 1'b0;
    forever begin
      wait (bus.adc_run[1]);
      bus.adc_b_data = bench.stimulus.sample(1, bus.adc_index[1]);
      #(ADC_PERIOD / 2.0);
      bus.adc_b_clk = 1'b1;
      bus.adc_index[1] = bus.adc_index[1] + 1;
      if (bus.adc_index[1] == bus.adc_stop_at[1])
        bus.adc_run[1] = 1'b0;
      #(ADC_PERIOD / 2.0);
      bus.adc_b_clk = 1'b0;
    end
  end

  // Capture mode (scan_mode = 1, scan_en = 0). Every domain runs on scan_clk, and both ADC
  // ports present a sample before each of its rising edges, for as many edges as the bench
  // asks for in capture_left. scan_mode changes only while scan_clk, core_clk and pclk are all
  // low, so that no clock mux passes a short pulse.
  task automatic wait_clocks_low();
    forever begin
      @(negedge bus.core_clk);
      if (scan_clk === 1'b0 && bus.pclk === 1'b0) begin
        #0.5;
        if (scan_clk === 1'b0 && bus.pclk === 1'b0 && bus.core_clk === 1'b0)
          return;
      end
    end
  endtask

  initial begin
    forever begin
      wait (bus.capture_left > 0);
      wait_clocks_low();
      bus.adc_a_data = bench.stimulus.sample(0, bus.adc_index[0]);
      bus.adc_b_data = bench.stimulus.sample(1, bus.adc_index[1]);
      bus.scan_mode = 1'b1;
      while (bus.capture_left > 0) begin
        @(posedge scan_clk);
        bus.adc_index[0] = bus.adc_index[0] + 1;
        bus.adc_index[1] = bus.adc_index[1] + 1;
        bus.capture_left = bus.capture_left - 1;
        @(negedge scan_clk);
        bus.adc_a_data = bench.stimulus.sample(0, bus.adc_index[0]);
        bus.adc_b_data = bench.stimulus.sample(1, bus.adc_index[1]);
      end
      wait_clocks_low();
      bus.scan_mode = 1'b0;
    end
  end

  always @(bus.core_clk or scan_clk or bus.scan_mode)
    bus.stream_clk = bus.scan_mode ? scan_clk : bus.core_clk;

  // Clocks
  initial begin
    bus.core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 12.121;
    forever #(core_period / 2.0) bus.core_clk = ~bus.core_clk;
  end

  initial begin
    bus.pclk = 1'b0;
    #3.1;
    forever #(PCLK_PERIOD / 2.0) bus.pclk = ~bus.pclk;
  end

  initial begin
    scan_clk = 1'b0;
    forever #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;
  end

  initial begin
    bus.checks_on = 1'b0;
    finished = 1'b0;
    $timeformat(-9, 1, " ns", 0);
    bench = new(bus);
    bench.main();
    finished = 1'b1;
    failures = bench.failures + port_checks.failures;
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures", failures);
    $finish;
  end

  // Watchdog in simulated time
  initial begin
    real limit_ns;
    if (!$value$plusargs("limit_ns=%f", limit_ns))
      limit_ns = 4.0e6;
    #(limit_ns);
    if (!finished) begin
      $display("BENCH FAIL: watchdog at %0t, the run did not end", $time);
      $finish;
    end
  end

endmodule
