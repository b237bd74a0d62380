# Fill

source flow/common.tcl
open_stage 5_2_detail_route
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(RC_FILE)

# Fill the rows and connect the fill's supply pins
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Save the layout, which the extraction and the final timing read as DEF
save_stage 6_1_fill
save_netlist 6_1_fill
write_sdc $flow_dir/6_1_fill.sdc
