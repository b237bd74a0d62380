# Clock tree report

# One corner a session, as sign-off times it
set corner $::env(CORNER)
set stage $::env(STAGE)
set libs [expr {$corner eq "slow" ? "$::env(SLOW_LIBS) $::env(LAYOUT_SLOW_LIBS)" : "$::env(FAST_LIBS) $::env(LAYOUT_FAST_LIBS)"}]
foreach lib [concat $libs $::env(SRAM_LIBS)] {
  read_liberty $lib
}
read_db $::env(FLOW_DIR)/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# Take the derates off, so that the figures are the tree's own. Hold and setup checks count
# OCV on top of them.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
source $::env(RC_FILE)
set_wire_rc -clock -layer M5

# Time the wires as the stage left them
# Extracted wires are the flow's extraction of the stage, made as sign-off makes its own, since
# the router's extraction gives the clock trunk about twice the capacitance and a third of the
# resistance.
if {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "extracted"} {
  if {![file exists $::env(FLOW_DIR)/$stage.spef]} {
    puts "clock_report: FAIL $stage has no extracted parasitics"
    exit 1
  }
  read_spef $::env(FLOW_DIR)/$stage.spef
} elseif {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "global_route"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
puts "clock_report: $stage at the $corner corner"

proc arrivals {pins kind} {
  return [lmap pin $pins {get_property $pin arrival_${kind}_rise}]
}

proc fail {text} {
  puts "clock_report: FAIL $text"
  exit 1
}

# Collect the flop and SRAM clock pins of clk
set register_pins {}
set sram_pins {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin is_register_clock] && "clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    lappend register_pins $pin
  }
}
set srams [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
foreach sram $srams {
  lappend sram_pins [get_pins -of_objects $sram -filter "name==clk"]
}
if {[llength $register_pins] == 0 || [llength $sram_pins] != 20} {
  fail "found [llength $register_pins] register clock pins and [llength $sram_pins] SRAM clock pins"
}

# Find the flops that launch into the SRAMs, leaving out the SRAMs that feed other SRAMs
set sram_inputs [get_pins -of_objects $srams -filter "direction==input && name!=clk"]
set flop_clocks {}
foreach pin $register_pins {
  dict set flop_clocks [get_full_name $pin] 1
}
set launching {}
foreach pin [get_fanin -to $sram_inputs -startpoints_only] {
  if {[dict exists $flop_clocks [get_full_name $pin]]} {
    lappend launching $pin
  }
}
if {[llength $launching] == 0} {
  fail "no register launches into the SRAMs"
}

# Insertion, skew among registers and the SRAM offset
set late [arrivals $register_pins max]
set early [arrivals $register_pins min]
set insertion [tcl::mathfunc::max {*}$late]
set skew [expr {$insertion - [tcl::mathfunc::min {*}$late]}]
set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
set sram_late [arrivals $sram_pins max]
set launch_early [tcl::mathfunc::min {*}[arrivals $launching min]]
set offset [expr {$launch_early - [tcl::mathfunc::max {*}$sram_late]}]

puts [format "clock_report: %-5s registers %6d  insertion %6.1f ps  mean %6.1f ps  skew %5.1f ps" \
  $corner [llength $register_pins] $insertion $mean $skew]
puts [format "clock_report: %-5s SRAM clock pins %6.1f to %6.1f ps, spread %5.1f ps" $corner \
  [tcl::mathfunc::min {*}$sram_late] [tcl::mathfunc::max {*}$sram_late] \
  [expr {[tcl::mathfunc::max {*}$sram_late] - [tcl::mathfunc::min {*}$sram_late]}]]
puts [format "clock_report: %-5s SRAM offset %5.1f ps before the earliest of %d launching registers (%.1f ps)" \
  $corner $offset [llength $launching] $launch_early]

# Hold the figures to the specification's limits. The SRAM offset is only reported, since the
# SRAM paths are judged by their setup and hold slack at every corner.
set failures 0
if {$insertion > $::env(CLOCK_INSERTION_LIMIT)} {
  puts "clock_report: FAIL insertion over $::env(CLOCK_INSERTION_LIMIT) ps"
  incr failures
}
if {$skew > $::env(CLOCK_SKEW_LIMIT)} {
  puts "clock_report: FAIL skew over $::env(CLOCK_SKEW_LIMIT) ps"
  incr failures
}
if {$failures && ![info exists ::env(NO_EXIT)]} {
  exit 1
}
puts "clock_report: $corner passes"
