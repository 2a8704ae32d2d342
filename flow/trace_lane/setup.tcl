# Lane setup

source flow/common/platform.tcl
source flow/common/scan.tcl
source flow/common/checks.tcl

set design trace_lane
set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)
file mkdir $results $reports
set constraints constraints/trace_lane/func_150.sdc

# Routing layers of the lane, with the supply grid on TopMetal1 above them
set signal_layers Metal1-Metal5
set grid_layer TopMetal1

# Share of each layer that global routing keeps back, most on the lower layers for the pins of cells and macros
set layer_adjustments {Metal1 0.4 Metal2 0.5 Metal3 0.3 Metal4-Metal5 0.1}
