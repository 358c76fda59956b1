# ============================================================================
# flat_func.sdc
# Constraints of the flat timing test
# ============================================================================

create_clock -name clk -period 400 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]
set_input_delay  -clock clk -max 100 [get_ports in]
set_input_delay  -clock clk -min 100 [get_ports in]
set_output_delay -clock clk -max 100 [get_ports out]
set_output_delay -clock clk -min 0   [get_ports out]
