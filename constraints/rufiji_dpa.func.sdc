# CLOCKS
create_clock -name clk -period 889 [get_ports clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 25 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk reg_clk}]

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
set_load 10 [get_ports {op_ready res_valid res_data* res_exp*}]
set_load 5 [get_ports {reg_ack reg_rdata* scan_out*}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_port [at_mean_arrival reg_clk]

# operand input
set_input_delay {*}$core -max 400 [get_ports {op_valid op_data* op_exp* op_par*}]
set_input_delay {*}$core -min 0 [get_ports {op_valid op_data* op_exp* op_par*}]
set_output_delay {*}$core -max 400 [get_ports op_ready]
set_output_delay {*}$core -min 0 [get_ports op_ready]

# result output
set_input_delay {*}$core -max 440 [get_ports res_ready]
set_input_delay {*}$core -min 0 [get_ports res_ready]
set_output_delay {*}$core -max 440 [get_ports {res_valid res_data* res_exp*}]
set_output_delay {*}$core -min 0 [get_ports {res_valid res_data* res_exp*}]

# register port
set_input_delay {*}$register_port -max 2200 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$register_port -min 0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$register_port -max 2200 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register_port -min 0 [get_ports {reg_ack reg_rdata*}]

# scan, bits 18:0 in clk and bit 19 in reg_clk
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 19} {incr bit} {
  lappend core_scan_in "scan_in\[$bit\]"
  lappend core_scan_out "scan_out\[$bit\]"
}
set_input_delay {*}$core -max 400 [get_ports [list scan_en {*}$core_scan_in]]
set_input_delay {*}$core -min 0 [get_ports [list scan_en {*}$core_scan_in]]
set_output_delay {*}$core -max 440 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$register_port -max 400 [get_ports {scan_in[19]}]
set_input_delay {*}$register_port -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$register_port -max 440 [get_ports {scan_out[19]}]
set_output_delay {*}$register_port -min 0 [get_ports {scan_out[19]}]

# The chains' ends carry data only while scan_en is high, and the shift mode times them at its own
# period. In the functional mode nothing drives scan_in and nothing reads scan_out, while the last
# register of each chain still toggles its scan_out across the die.
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]

# RESETS
# Both resets are asserted asynchronously into their reset synchronizers, rst_n into one in each
# domain, so that the register front end sees a core reset at once. The paths from the
# pins keep a bound of one core period and no hold check. Their delays count from the clock edge
# and not from the mean arrival, because the bound ignores clock latency and the tree would
# otherwise count twice.
set_input_delay -clock clk -max 400 [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]
set_input_delay -clock reg_clk -max 400 [get_ports reg_rst_n]
set_input_delay -clock reg_clk -min 0 [get_ports reg_rst_n]
set_max_delay -ignore_clock_latency 889 -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# CLOCK DOMAIN CROSSINGS
# The register port hands its request and acknowledge across through synchronizers, with address
# and data held stable by the handshake. Each crossing is bounded by one core period, so the held
# values settle before the synchronized request is seen, and has no hold check.
set_max_delay -ignore_clock_latency 889 -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay -ignore_clock_latency 889 -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
