# Setup paths from one input port to each of its endpoints

set_thread_count $::env(THREADS)
set port $::env(PATHS_PORT)
set corner slow

# Read the slow corner, the routed layout and the extracted wires ahead of the constraints
define_corners $corner
foreach lib [concat $::env(SLOW_LIBS) $::env(LAYOUT_SLOW_LIBS) $::env(SRAM_LIBS)] {
  read_liberty -corner $corner $lib
}
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(SRAM_LEFS)] {
  read_lef $lef
}
read_def $::env(PATHS_DEF)

# Take extracted wires, or estimate them from the placement where no SPEF is given
if {$::env(PATHS_SPEF) ne ""} {
  read_spef -corner $corner $::env(PATHS_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
if {$::env(PATHS_SPEF) eq ""} {
  source $::env(RC_FILE)
  estimate_parasitics -placement
}

# List every endpoint with its cell and the slack of its worst path
set paths [find_timing_paths -path_delay max -from [get_ports $port] -group_path_count 100000 \
  -endpoint_path_count 1 -sort_by_slack]
if {![llength $paths]} {
  error "port_paths: no setup path from $port"
}
set kinds [dict create]
foreach path $paths {
  set end_pin [get_property $path endpoint]
  set cell [get_cells -of_objects $end_pin]
  set master [get_property $cell ref_name]
  set kind [expr {[string match ICG* $master] ? "gate" : "register"}]
  dict incr kinds $kind
  puts [format "port_paths: %8.1f ps  %-8s %-28s %s" [expr {[get_property $path slack]}] $kind $master \
    [get_full_name $end_pin]]
}
puts "port_paths: [llength $paths] endpoints from $port at [format %.0f [get_property [get_clocks clk] period]] ps, by kind: $kinds"
report_checks -path_delay max -from [get_ports $port] -fields {slew cap fanout} -digits 1

# Fail where the port reaches a clock gate's enable, whose clock runs ahead of the registers'
if {[dict exists $kinds gate]} {
  error "port_paths: FAIL, $port reaches [dict get $kinds gate] clock gate enables"
}
puts "port_paths: pass, no clock gate enable behind $port"
