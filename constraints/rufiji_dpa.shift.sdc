# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 25 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk reg_clk}]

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
set_load 10 [get_ports {op_ready res_valid res_data* res_exp*}]
set_load 5 [get_ports {reg_ack reg_rdata* scan_out*}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_port [at_mean_arrival reg_clk]

set core_inputs [get_ports {op_valid op_data* op_exp* op_par* res_ready scan_en}]
set core_outputs [get_ports {op_ready res_valid res_data* res_exp*}]
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 19} {incr bit} {
  lappend core_scan_in "scan_in\[$bit\]"
  lappend core_scan_out "scan_out\[$bit\]"
}

set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_input_delay {*}$core -max 3000 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_output_delay {*}$core -max 3000 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$register_port -max 3000 $register_inputs
set_input_delay {*}$register_port -min 0 $register_inputs
set_input_delay {*}$register_port -max 3000 [get_ports {scan_in[19]}]
set_input_delay {*}$register_port -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$register_port -max 3000 $register_outputs
set_output_delay {*}$register_port -min 0 $register_outputs
set_output_delay {*}$register_port -max 3000 [get_ports {scan_out[19]}]
set_output_delay {*}$register_port -min 0 [get_ports {scan_out[19]}]

# RESETS
# Both resets are asserted asynchronously into their reset synchronizers, rst_n into one in each
# domain, so that the register front end sees a core reset at once. The paths from the
# pins keep a bound of one shift period and no hold check. Their delays count from the clock edge
# and not from the mean arrival, because the bound ignores clock latency.
set_input_delay -clock clk -max 3000 [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]
set_input_delay -clock reg_clk -max 3000 [get_ports reg_rst_n]
set_input_delay -clock reg_clk -min 0 [get_ports reg_rst_n]
set_max_delay -ignore_clock_latency 10000 -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# CLOCK DOMAIN CROSSINGS
# The two domains stay asynchronous while shifting, and no chain crosses between them. The
# functional crossings keep the bound of one shift period and no hold check.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
