# Final timing of a saved stage at one corner

set flow_dir $::env(FLOW_DIR)
set reports_dir $flow_dir/reports
set stage_name $::env(TIMING_STAGE)
set report_corners $::env(TIMING_CORNER)
set_thread_count $::env(THREADS)

# Read this corner's views alone
# With both corners loaded, the fast corner keeps the slow view's arcs of cells whose fast view
# differs (XOR2, XNOR2 and HAxp5 in RVT), and sign-off loads one corner a session.
define_corners $report_corners
if {$report_corners eq "slow"} {
  set libs [concat $::env(SLOW_LIBS) $::env(LAYOUT_SLOW_LIBS) $::env(SRAM_LIBS)]
} else {
  set libs [concat $::env(FAST_LIBS) $::env(LAYOUT_FAST_LIBS) $::env(SRAM_LIBS)]
}
foreach lib $libs {
  read_liberty -corner $report_corners $lib
}
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(SRAM_LEFS)] {
  read_lef $lef
}
read_def $flow_dir/$stage_name.def

# Read the extracted wires before the constraints
# The port budgets take the clock arrival at one register at read_sdc, so the SDC must see the
# routed wires, as it does at sign-off.
read_spef -corner $report_corners $flow_dir/$stage_name.spef
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

source flow/report_timing.tcl
