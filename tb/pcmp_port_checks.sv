// Protocol assertions at the ports of pcmp
`timescale 1ns/1ps
module pcmp_port_checks (
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        pclk,
  input logic        presetn,
  input logic        psel,
  input logic        penable,
  input logic        pwrite,
  input logic [11:0] paddr,
  input logic [31:0] prdata,
  input logic        pready,
  input logic        pslverr,
  input logic [31:0] phs_data,
  input logic        phs_valid,
  input logic        phs_ready,
  input logic        checks_on
);

  int failures;

  initial failures = 0;

  // Phase stream: an offered word holds until it is taken
  property offer_holds;
    @(posedge core_clk) disable iff (!core_rst_n || !checks_on)
      phs_valid && !phs_ready |=> phs_valid && $stable(phs_data);
  endproperty

  offer_holds_check: assert property (offer_holds)
    else begin
      failures++;
      $display("BENCH FAIL %0t: phs_valid or phs_data changed while phs_ready was low", $time);
    end

  // Sampled at the clock and 1 ps after the reset's falling edge (the asynchronous reset
  // reaches the outputs in the same time step, after the edge itself)
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      #0.001;
    if (checks_on && !core_rst_n && phs_valid !== 1'b0) begin
      failures++;
      $display("BENCH FAIL %0t: phs_valid is %b during the core reset", $time, phs_valid);
    end
  end

  always @(posedge core_clk) begin
    if (checks_on && core_rst_n && $isunknown({phs_valid, phs_valid ? phs_data : 32'd0})) begin
      failures++;
      $display("BENCH FAIL %0t: phase stream unknown (valid %b data %h)", $time, phs_valid, phs_data);
    end
  end

  // APB: no completion while presetn is low
  always @(posedge pclk or negedge presetn) begin
    if (!presetn)
      #0.001;
    if (checks_on && !presetn && pready !== 1'b0) begin
      failures++;
      $display("BENCH FAIL %0t: pready is %b while presetn is low", $time, pready);
    end
  end

  // APB: known responses, an error only with pready
  always @(posedge pclk) begin
    if (checks_on && presetn) begin
      if ($isunknown({pready, pslverr})) begin
        failures++;
        $display("BENCH FAIL %0t: pready or pslverr unknown (%b %b)", $time, pready, pslverr);
      end
      if (pslverr && !pready) begin
        failures++;
        $display("BENCH FAIL %0t: pslverr without pready", $time);
      end
      if (psel && penable && pready && !pwrite && pslverr && prdata !== 32'd0) begin
        failures++;
        $display("BENCH FAIL %0t: read of %h ends with pslverr and data %h, not 0", $time, paddr, prdata);
      end
      if (psel && penable && pready && !pwrite && !pslverr && $isunknown(prdata)) begin
        failures++;
        $display("BENCH FAIL %0t: read of %h completes with unknown data", $time, paddr);
      end
    end
  end

  // APB master side, so that a fault of the bench itself is seen
  property master_holds;
    @(posedge pclk) disable iff (!presetn || !checks_on)
      psel && !pready |=> psel && $stable(paddr) && $stable(pwrite);
  endproperty

  master_holds_check: assert property (master_holds)
    else begin
      failures++;
      $display("BENCH FAIL %0t: the bench changed an APB transfer before pready", $time);
    end

  property access_follows_setup;
    @(posedge pclk) disable iff (!presetn || !checks_on)
      psel && !penable |=> psel && penable;
  endproperty

  access_follows_setup_check: assert property (access_follows_setup)
    else begin
      failures++;
      $display("BENCH FAIL %0t: APB setup phase not followed by an access phase", $time);
    end

endmodule
