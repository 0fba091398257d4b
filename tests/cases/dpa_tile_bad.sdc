# Tile constraints with two faults that the placement gate must report: the result outputs have no
# budget, so their paths are unconstrained, and one budget names a port that the tile does not have.
create_clock -name clk -period 889 [get_ports clk]
set_input_delay -clock clk -max 600 [get_ports {bc_* cfg_* rst freeze scan_en scan_in*}]
set_input_delay -clock clk -min 0 [get_ports {bc_* cfg_* rst freeze scan_en scan_in*}]
set_output_delay -clock clk -max 600 [get_ports {rpl_req fatal busy err_* scan_out*}]
set_output_delay -clock clk -min 0 [get_ports {rpl_req fatal busy err_* scan_out*}]
set_output_delay -clock clk -max 600 [get_ports result_valid]
