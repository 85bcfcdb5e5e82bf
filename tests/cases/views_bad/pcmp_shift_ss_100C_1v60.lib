/* Hand-written slow shift-mode model of the small bad case: phs_data[1] has lost its clock-to-output arc */
library (pcmp_shift_ss_100C_1v60) {
  time_unit : "1ns";
  capacitive_load_unit (1,pF);
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 1.60;
  lu_table_template(output_load) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0, 0.5");
    index_2("0.01, 0.1");
  }
  lu_table_template(input_slew) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0, 0.5");
    index_2("0, 0.5");
  }
  cell ("pcmp") {
    pin("core_clk") { direction : input; clock : true; }
    pin("adc_a_clk") { direction : input; clock : true; }
    pin("adc_b_clk") { direction : input; clock : true; }
    bus("adc_a_data") {
      bus_type : adc_a_data;
      direction : input;
      pin("adc_a_data[0]") {
        direction : input;
        timing() {
          related_pin : "adc_a_clk";
          timing_type : setup_rising;
          rise_constraint(input_slew) { values("1.8, 1.9", "1.7, 1.8"); }
          fall_constraint(input_slew) { values("1.8, 1.9", "1.7, 1.8"); }
        }
        timing() {
          related_pin : "adc_a_clk";
          timing_type : hold_rising;
          rise_constraint(input_slew) { values("-0.6, -0.6", "-0.5, -0.5"); }
          fall_constraint(input_slew) { values("-0.6, -0.6", "-0.5, -0.5"); }
        }
      }
      pin("adc_a_data[1]") {
        direction : input;
        timing() {
          related_pin : "adc_a_clk";
          timing_type : setup_rising;
          rise_constraint(input_slew) { values("1.8, 1.9", "1.7, 1.8"); }
          fall_constraint(input_slew) { values("1.8, 1.9", "1.7, 1.8"); }
        }
        timing() {
          related_pin : "adc_a_clk";
          timing_type : hold_rising;
          rise_constraint(input_slew) { values("-0.6, -0.6", "-0.5, -0.5"); }
          fall_constraint(input_slew) { values("-0.6, -0.6", "-0.5, -0.5"); }
        }
      }
    }
    bus("adc_b_data") {
      bus_type : adc_b_data;
      direction : input;
      pin("adc_b_data[0]") {
        direction : input;
        timing() {
          related_pin : "adc_b_clk";
          timing_type : setup_rising;
          rise_constraint(input_slew) { values("1.8, 1.9", "1.7, 1.8"); }
          fall_constraint(input_slew) { values("1.8, 1.9", "1.7, 1.8"); }
        }
        timing() {
          related_pin : "adc_b_clk";
          timing_type : hold_rising;
          rise_constraint(input_slew) { values("-0.6, -0.6", "-0.5, -0.5"); }
          fall_constraint(input_slew) { values("-0.6, -0.6", "-0.5, -0.5"); }
        }
      }
      pin("adc_b_data[1]") {
        direction : input;
        timing() {
          related_pin : "adc_b_clk";
          timing_type : setup_rising;
          rise_constraint(input_slew) { values("1.8, 1.9", "1.7, 1.8"); }
          fall_constraint(input_slew) { values("1.8, 1.9", "1.7, 1.8"); }
        }
        timing() {
          related_pin : "adc_b_clk";
          timing_type : hold_rising;
          rise_constraint(input_slew) { values("-0.6, -0.6", "-0.5, -0.5"); }
          fall_constraint(input_slew) { values("-0.6, -0.6", "-0.5, -0.5"); }
        }
      }
    }
    bus("phs_data") {
      bus_type : phs_data;
      direction : output;
      pin("phs_data[0]") {
        direction : output;
        timing() {
          related_pin : "core_clk";
          timing_type : rising_edge;
          cell_rise(output_load) { values("3.0, 3.4", "3.1, 3.5"); }
          cell_fall(output_load) { values("2.9, 3.2", "3.0, 3.3"); }
        }
      }
      pin("phs_data[1]") {
        direction : output;
      }
    }
    pin("phs_valid") {
      direction : output;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(output_load) { values("3.0, 3.4", "3.1, 3.5"); }
        cell_fall(output_load) { values("2.9, 3.2", "3.0, 3.3"); }
      }
    }
  }
}
