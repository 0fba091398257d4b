# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TEST CONTROL
# Every scan flop takes its scan input and every clock gate is open while the chains shift.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay {*}$outside -max 3000 [get_ports {bc_* cfg_* rst freeze scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {bc_* cfg_* rst freeze scan_en scan_in*}]
set_output_delay {*}$outside -max 3000 [get_ports {rpl_req fatal busy inj_held err_* rs_* scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {rpl_req fatal busy inj_held err_* rs_* scan_out*}]
