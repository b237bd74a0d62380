# Timing ECO on the routed database

source flow/common.tcl
open_stage 6_1_fill
source $::env(RC_FILE)
set_dont_use $::env(LAYOUT_DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_TRUNK_LAYERS)

# Time the routed wires as sign-off extracts them, before the constraints
# The fill stage's parasitics come from OpenROAD's extraction of its DEF. They are read ahead
# of the SDC, whose port budgets take the clock arrival at one register when they are set.
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/6_1_fill.spef
}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# Report the slack that the repair starts from
set setup_before [worst_slack -max -corner slow]
set hold_before [worst_slack -min]
puts [format "before the ECO: setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# Repair what the routed wires left, and route the changed nets again
# Cells that the repair leaves in place keep their wires; only new and moved cells are routed.
# The margins are those of sign-off, so that only real misses get new cells.
remove_fillers
global_route -start_incremental

# Repair slew on the routed wires first, scan enable's tree included
# Routing detours left a branch of the scan enable's tree and a few chain hops over the 320 ps
# slew limit. The timer gives a net under case analysis a constant's slew, which hid the branch's
# 364 ps, so the enable is let go for the repair and held again after it.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -case_ports
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
detailed_placement
check_placement
global_route -end_incremental
detailed_route -output_drc $reports_dir/drc_7_1_eco.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set antennas [check_antennas -report_file $reports_dir/antenna_7_1_eco.rpt]
puts "antenna violations: $antennas"

# Fill again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Save the layout, which the extraction and the final timing read as DEF
save_stage 7_1_eco
save_netlist 7_1_eco
write_sdc $flow_dir/7_1_eco.sdc
