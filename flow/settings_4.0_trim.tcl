# Trial of release 4.0's timing study: the hold delay cells behind the ADC ports come out of the routed study
# layout where every scene keeps this much hold beyond the cell's own delay (flow/8_hold_trim.tcl)
# Plain "set NAME VALUE" lines only, as in settings.tcl.
set HOLD_TRIM_PORTS {adc_a_data* adc_b_data*}
set HOLD_TRIM_MARGIN 0.10
