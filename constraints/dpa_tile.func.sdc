# CLOCK
create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TEST CONTROL
# Scan shift is off in functional operation, so the scan and clock-gate test inputs are held low.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
# Delays count from the mean clock arrival at the tile's registers, with 25 ps of uncertainty out
# of 889. rpl_req leaves its verdict register within 164 ps, which leaves the top 700 ps for the
# OR of all eight and the hold registers in every notch and the south strip. freeze and rst come
# from registers in the notch within 250 ps and keep 614 ps for their fan-out to the clock-gate
# enables and to every register. The broadcast arrives within 400 ps, since the notch register that
# drives it stands beside the pins, and keeps 464 ps for the replay buffer's write gates and the
# control, which it reaches ahead of the port registers. Job configuration has 264 ps to its port
# registers, and the outputs leave their registers within 264 ps.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# broadcast, captured by the port registers and written into the replay buffer in the same cycle
set_input_delay {*}$outside -max 400 [get_ports bc_*]
set_input_delay {*}$outside -min 0 [get_ports bc_*]

# job configuration, captured by the port registers
set_input_delay {*}$outside -max 600 [get_ports cfg_*]
set_input_delay {*}$outside -min 0 [get_ports cfg_*]

# freeze and the synchronous reset fan out unregistered, to the clock-gate enables and to every
# register, each from its own register in the notch
set_input_delay {*}$outside -max 250 [get_ports {freeze rst}]
set_input_delay {*}$outside -min 0 [get_ports {freeze rst}]

# scan
set_input_delay {*}$outside -max 600 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 600 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# status, gathered across the array within one cycle
set_output_delay {*}$outside -max 700 [get_ports rpl_req]
set_output_delay {*}$outside -min 0 [get_ports rpl_req]
set_output_delay {*}$outside -max 600 [get_ports {fatal busy inj_held err_*}]
set_output_delay {*}$outside -min 0 [get_ports {fatal busy inj_held err_*}]

# results, captured by the notch collector
set_output_delay {*}$outside -max 600 [get_ports rs_*]
set_output_delay {*}$outside -min 0 [get_ports rs_*]
