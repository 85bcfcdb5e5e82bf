// Four-state check that no control output of pcmp is unknown once its resets have been applied
`timescale 1ns/1ps

module pcmp_xcheck_tb;

  localparam int REPORTED = 8;

  logic core_clk = 1'b0;
  logic adc_a_clk = 1'b0;
  logic adc_b_clk = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic adc_a_rst_n = 1'b0;
  logic adc_b_rst_n = 1'b0;
  logic presetn = 1'b0;
  logic [13:0] adc_a_data = '0;
  logic [13:0] adc_b_data = '0;
  logic phs_ready = 1'b1;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [3:0] pstrb = '0;
  logic phs_valid;
  logic [31:0] phs_data;
  logic pready;
  logic pslverr;
  logic [31:0] prdata;
  logic [15:0] scan_out;

  bit armed = 1'b0;
  int unknowns = 0;
  int transfers = 0;
  int samples = 0;
  int words = 0;

  pcmp dut (
    .adc_a_clk   (adc_a_clk),
    .adc_a_rst_n (adc_a_rst_n),
    .adc_a_data  (adc_a_data),
    .adc_b_clk   (adc_b_clk),
    .adc_b_rst_n (adc_b_rst_n),
    .adc_b_data  (adc_b_data),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .phs_valid   (phs_valid),
    .phs_ready   (phs_ready),
    .phs_data    (phs_data),
    .pclk        (pclk),
    .presetn     (presetn),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .paddr       (paddr),
    .pwdata      (pwdata),
    .pstrb       (pstrb),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .scan_clk    (scan_clk),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  // clocks
  always #6.0605 core_clk = ~core_clk;
  always #10 pclk = ~pclk;
  always #25 scan_clk = ~scan_clk;
  initial begin
    #3.1;
    forever #6.25 adc_a_clk = ~adc_a_clk;
  end
  initial begin
    #4.7;
    forever #6.25 adc_b_clk = ~adc_b_clk;
  end

  // ADC samples and phs_ready, known from the start
  always @(posedge adc_a_clk) adc_a_data <= adc_a_data + 14'd37;
  always @(posedge adc_b_clk) adc_b_data <= adc_b_data - 14'd53;
  always @(posedge core_clk) phs_ready <= $urandom_range(3) != 0;

  // checks
  task automatic report(input string name, input logic [15:0] value);
    unknowns++;
    if (unknowns <= REPORTED)
      $error("XCHECK FAIL %s = %b at %0.3f ns", name, value, $realtime);
  endtask

  always @(posedge core_clk)
    if (armed) begin
      samples++;
      if ($isunknown(phs_valid))
        report("phs_valid", 16'(phs_valid));
      if (phs_valid === 1'b1 && phs_ready === 1'b1)
        words++;
    end

  always @(posedge pclk)
    if (armed && $isunknown({pready, pslverr})) begin
      if ($isunknown(pready))
        report("pready", 16'(pready));
      if ($isunknown(pslverr))
        report("pslverr", 16'(pslverr));
    end

  always @(posedge scan_clk or posedge core_clk)
    if (armed && $isunknown(scan_out))
      report("scan_out", scan_out);

  // APB read; gives up after 200 cycles so that a stuck or unknown pready still ends the run
  task automatic apb_read(input logic [11:0] address);
    @(posedge pclk);
    psel <= 1'b1;
    paddr <= address;
    pwrite <= 1'b0;
    @(posedge pclk);
    penable <= 1'b1;
    for (int cycle = 0; cycle < 200; cycle++) begin
      @(posedge pclk);
      if (pready === 1'b1) begin
        transfers++;
        break;
      end
    end
    psel <= 1'b0;
    penable <= 1'b0;
  endtask

  // one reset alone, asserted away from the clock edges
  task automatic pulse(input int which, input int length_ns);
    #(length_ns / 4);
    case (which)
      0: core_rst_n = 1'b0;
      1: adc_a_rst_n = 1'b0;
      2: adc_b_rst_n = 1'b0;
      3: presetn = 1'b0;
    endcase
    #(length_ns);
    case (which)
      0: core_rst_n = 1'b1;
      1: adc_a_rst_n = 1'b1;
      2: adc_b_rst_n = 1'b1;
      3: presetn = 1'b1;
    endcase
  endtask

  initial begin
    // every reset low from time zero with the clocks running, released one after another
    #401 adc_a_rst_n = 1'b1;
    #23 adc_b_rst_n = 1'b1;
    #31 presetn = 1'b1;
    #17 core_rst_n = 1'b1;

    // armed one cycle of the slowest functional clock after the last release
    @(posedge pclk);
    @(posedge pclk);
    armed = 1'b1;

    apb_read(12'h000);
    apb_read(12'h7fc);
    #2000;

    // each reset again alone, with traffic after it
    for (int which = 0; which < 4; which++) begin
      pulse(which, 400);
      #500;
      apb_read(12'h004);
      #500;
    end

    // a read that meets a core reset
    fork
      apb_read(12'h000);
      pulse(0, 400);
    join
    #1000;

    if (transfers != 7)
      $error("XCHECK FAIL %0d APB transfers ended, 7 expected", transfers);
    if (samples == 0)
      $error("XCHECK FAIL nothing sampled");
    if (unknowns == 0 && transfers == 7 && samples > 0)
      $display("XCHECK PASS no unknown control output in %0d core cycles after reset, %0d words, %0d APB transfers",
               samples, words, transfers);
    else
      $fatal(1, "XCHECK FAIL %0d unknown samples", unknowns);
    $finish;
  end

endmodule
