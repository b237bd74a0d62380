# Timing reports by path group

# Report both corners of a stage session, or the one corner of a final timing session
# The slow corner's summary holds setup, area and the groups, the fast one's only hold.
if {![info exists report_corners]} {
  set report_corners {slow fast}
}
set summary_name timing_$stage_name
if {[llength $report_corners] == 1} {
  append summary_name _$report_corners
}
set summary [open $reports_dir/$summary_name.txt w]

# Collect the registers and macros of instances whose names match
proc registers_named {pattern} {
  set found {}
  foreach cell [all_registers -cells] {
    if {[string match $pattern [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  return $found
}

# Report one group and note its worst slack
proc report_group {name args} {
  # Report an empty group as such, because the names may match nothing in an early netlist.
  if {[catch {find_timing_paths -path_delay max -group_path_count 1 {*}$args} paths] || [llength $paths] == 0} {
    puts $::summary [format "%-16s no path" $name]
    return
  }
  set slack [get_property [lindex $paths 0] slack]
  puts $::summary [format "%-16s %10.1f ps" $name $slack]
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 {*}$args > $::reports_dir/timing_${::stage_name}_$name.txt
}

# Whole design, setup at the slow corner and hold at each
if {"slow" in $report_corners} {
  puts $summary "worst setup slack [format %.1f [worst_slack -max -corner slow]] ps, total negative [format %.1f [total_negative_slack -max -corner slow]] ps"
  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports_dir/timing_${stage_name}_worst.txt
}
foreach corner $report_corners {
  puts $summary "worst hold slack at $corner [format %.1f [worst_slack -min -corner $corner]] ps, total negative [format %.1f [total_negative_slack -min -corner $corner]] ps"
}
if {"fast" in $report_corners} {
  report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports_dir/timing_${stage_name}_hold.txt
}
if {"slow" ni $report_corners} {
  close $summary
  puts [read [open $reports_dir/$summary_name.txt]]
  return
}

# Cell area without fill and taps, and the core's utilization with the macros
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $scale / $scale}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {^(FILLER|TAPCELL)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $scale / $scale}]
puts $summary [format "cells %d, cell area %.0f um2, utilization %.1f%% with %.0f um2 of SRAM" \
  $cells $cell_area [expr {100 * ($cell_area + $macro_area) / $core_area}] $macro_area]

# Symbol pipeline, peeling loop and ports
set banks [registers_named {u_bank*}]
set engines [registers_named {g_engine*}]
set peel [registers_named {u_peel.*}]
report_group bank_to_engine -from $banks -to $engines
report_group engine_to_bank -from $engines -to $banks
report_group peeling_loop -from $peel -to $peel
report_group inputs -from [all_inputs]
report_group outputs -to [all_outputs]
close $summary
puts [read [open $reports_dir/$summary_name.txt]]
