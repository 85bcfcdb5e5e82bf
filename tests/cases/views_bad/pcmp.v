// Small stand-in for the routed netlist: ports only
module pcmp (core_clk, adc_a_clk, adc_a_data, adc_b_clk, adc_b_data, phs_data, phs_valid);
    input core_clk;
    input adc_a_clk;
    input [1:0] adc_a_data;
    input adc_b_clk;
    input [1:0] adc_b_data;
    output [1:0] phs_data;
    output phs_valid;
endmodule
