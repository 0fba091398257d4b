# Cells that repair added since the power grid was built join the supply nets.
global_connect
