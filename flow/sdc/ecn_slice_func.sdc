# CLK_CORE
create_clock -name clk_core -period 8.333 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# TEST CONTROLS
# Functional mode holds the scan enable low. Its paths are timed in the shift mode, where it is high.
set_case_analysis 0 [get_ports scan_en]
# Functional mode holds test mode low, which also holds the scan outputs low.
set_case_analysis 0 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# The abstract stage leaves the clock driver out, because write_timing_model adds its delay to every arc.
if {![info exists ::abstract_views]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk_core]
}

# PORT BUDGETS
# Inputs arrive by 5.0 ns after the mean clock. Outputs leave by 3.0 ns after it, which gives the
# top the remaining 5.333 ns of the period.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set_input_delay {*}$core -max 5.0 [all_inputs -no_clocks]
set_input_delay {*}$core -min 0.0 [all_inputs -no_clocks]
set_output_delay {*}$core -max 5.333 [all_outputs]
set_output_delay {*}$core -min 0.0 [all_outputs]
