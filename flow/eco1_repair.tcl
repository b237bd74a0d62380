# Timing repair of the functional ECO

source flow/common.tcl
open_stage eco1_1_patch
source $::env(RC_FILE)
set_dont_use $::env(LAYOUT_DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_TRUNK_LAYERS)
set block [ord::get_db_block]

# Time the routed wires as sign-off extracts them, before the constraints
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/eco1_1_patch.spef
}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set setup_before [worst_slack -max -corner slow]
set hold_before [worst_slack -min]
puts [format "before the repair: setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# Keep every start cell as it is
# Repair may size the ECO's own cells and add buffers, but never sizes, moves or removes a cell
# of release 1.0, and legalization moves only the new cells.
set new_cells {}
foreach name [split [string trim [read [open $reports_dir/eco1_cells.txt]]] \n] {
  dict set new_cells $name 1
}
set start_status {}
set kept {}
foreach inst [$block getInsts] {
  if {[dict exists $new_cells [$inst getName]] || [string match FILLER* [[$inst getMaster] getName]]} {
    continue
  }
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  if {![$inst isFixed]} {
    $inst setPlacementStatus LOCKED
  }
  lappend kept [$inst getName]
}
set_dont_touch [get_cells $kept]
puts "kept [llength $kept] start cells"

remove_fillers
global_route -start_incremental

# Repair slew and capacitance first: the patch loads some nets of release 1.0 with many new pins,
# such as the load enable of the new status registers
repair_design
report_check_types -max_slew -max_capacitance -violators
repair_timing -setup -setup_margin $::env(ECO1_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin $::env(ECO1_HOLD_MARGIN)
detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports_dir/drc_eco1_2_repair.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set antennas [check_antennas -report_file $reports_dir/antenna_eco1_2_repair.rpt]
puts "antenna violations: $antennas"

# Fill again and give the start cells their status back
filler_placement $::env(FILL_CELLS)
global_connect
unset_dont_touch [get_cells $kept]
dict for {name status} $start_status {
  [$block findInst $name] setPlacementStatus $status
}
check_placement

# List the cells that the repair added, beside the patch's
set list [open $reports_dir/eco1_repair_cells.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_status $name] && ![dict exists $new_cells $name] && ![string match FILLER* [[$inst getMaster] getName]]} {
    puts $list $name
  }
}
close $list

save_stage eco1_2_repair
save_netlist eco1_2_repair
write_sdc $flow_dir/eco1_2_repair.sdc
