// Ports of pcmp as the testbench drives and watches them
`timescale 1ns/1ps
interface pcmp_tb_if;
  logic        core_clk;
  logic        core_rst_n;
  logic        adc_a_clk;
  logic        adc_a_rst_n;
  logic [13:0] adc_a_data;
  logic        adc_b_clk;
  logic        adc_b_rst_n;
  logic [13:0] adc_b_data;
  logic [31:0] phs_data;
  logic        phs_valid;
  logic        phs_ready;
  logic        pclk;
  logic        presetn;
  logic [11:0] paddr;
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [31:0] pwdata;
  logic [3:0]  pstrb;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  // ADC sources: running, index of the sample on the pins, last edge before a stop
  bit          adc_run [2];
  longint      adc_index [2];
  longint      adc_stop_at [2];
  bit          checks_on;

  // Capture mode: scan_mode as driven, the scan_clk edges still to take, and the clock of the
  // DUT's core domain as the bench sees it (core_clk, or scan_clk while scan_mode is 1)
  logic        scan_mode = 1'b0;
  int          capture_left = 0;
  logic        stream_clk;

  // Inputs as the bench writes them; pcmp_tb passes them on to the DUT
  logic adc_a_rst_n_drive;
  logic adc_b_rst_n_drive;
  logic core_rst_n_drive;
  logic phs_ready_drive;
  logic presetn_drive;
  logic [11:0] paddr_drive;
  logic psel_drive;
  logic penable_drive;
  logic pwrite_drive;
  logic [31:0] pwdata_drive;
  logic [3:0]  pstrb_drive;
endinterface
