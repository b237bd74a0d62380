# Hand-off views in a new timer session

set views_dir $::env(VIEWS_DIR)
set design $::env(DESIGN)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set_thread_count $::env(THREADS)

# Refuse any file that the constraints would source, since the chip team has only the views
rename source tcl_source
proc source {args} {
  error "read_handoff: the constraints source $args"
}

# Read the kit and the hand-off views of one corner
set libs [dict create \
  ss [concat $::env(SLOW_LIBS) $::env(LAYOUT_SLOW_LIBS) $::env(SRAM_LIBS)] \
  ff [concat $::env(FAST_LIBS) $::env(LAYOUT_FAST_LIBS) $::env(SRAM_LIBS)]]
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(SRAM_LEFS)] {
  read_lef $lef
}
foreach lib [dict get $libs $corner] {
  read_liberty $lib
}
read_verilog $views_dir/$design.v
link_design $design
read_spef $views_dir/${design}_$corner.spef
puts "read_handoff: $mode at $corner, views read"

if {$mode in {func 1300_func shift}} {
  # Read the constraints and look for endpoints that no clock times
  puts "read_handoff: reading ${design}_$mode.sdc"
  read_sdc $views_dir/${design}_$mode.sdc
  puts "read_handoff: read ${design}_$mode.sdc"
  puts "read_handoff: [llength [get_cells -hierarchical -filter {ref_name =~ ICG*}]] clock gates"
  check_setup -verbose -unconstrained_endpoints -generated_clocks -no_clock -loops
  puts "read_handoff: checked the setup"
  puts [format "read_handoff: %s at %s setup slack %.1f ps, hold slack %.1f ps" $mode $corner \
    [worst_slack -max] [worst_slack -min]]
  exit
}

# Port arcs
# Read the constraints of the timing models with each budget counted from the clock port, and
# time the chosen ports against a zero external delay and no uncertainty, as the models do.
set handle [open $views_dir/func_views.sdc]
regsub -all { -reference_pin \[get_pins \{[^\}]*\}\]} [read $handle] {} text
close $handle
set plain $views_dir/checks/arcs_$corner.sdc
set handle [open $plain w]
puts $handle $text
close $handle
read_sdc $plain
set_clock_uncertainty 0 [all_clocks]

# Read the slack at once, since a later search frees the path
proc worst_port_slack {side direction port} {
  set paths [find_timing_paths -path_delay $side $direction [get_ports $port] -sort_by_slack]
  if {![llength $paths]} {
    error "read_handoff: no $side path $direction $port"
  }
  return [get_property [lindex $paths 0] slack]
}

proc arc {port kind clock derate value} {
  puts [format "read_handoff: arc %s %s %s %s %.2f" $port $kind $clock $derate $value]
}

# Input checks and clock-to-output against zero external delays
proc port_arcs {derate} {
  foreach {port clock} $::input_ports {
    set period [get_property [get_clocks $clock] period]
    arc $port setup $clock $derate [expr {$period - [worst_port_slack max -from $port]}]
    arc $port hold $clock $derate [expr {-[worst_port_slack min -from $port]}]
  }
  foreach {port clock} $::output_ports {
    set period [get_property [get_clocks $clock] period]
    arc $port output_late $clock $derate [expr {$period - [worst_port_slack max -to $port]}]
    arc $port output_early $clock $derate [worst_port_slack min -to $port]
  }
}

set input_ports {s_axis_tdata[0] clk s_axis_tvalid clk paddr[2] pclk pwdata[0] pclk}
set output_ports {m_axis_tdata[0] clk m_axis_tvalid clk prdata[0] pclk pready pclk}
foreach {port clock} $input_ports {
  set_input_delay 0 -clock $clock [get_ports $port]
}
foreach {port clock} $output_ports {
  set_output_delay 0 -clock $clock [get_ports $port]
}

# Time them at the constraints' derates, and without any
port_arcs derated
unset_timing_derate
port_arcs nominal
