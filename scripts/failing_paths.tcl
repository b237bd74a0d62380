# Failing setup endpoints of a stage

source flow/common.tcl
set stage_name $::env(PATHS_STAGE)
set limit [expr {[info exists ::env(PATHS_LIMIT)] ? $::env(PATHS_LIMIT) : 20000}]
read_db $flow_dir/$stage_name.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(RC_FILE)
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_TRUNK_LAYERS)

# Take the wires of a global route, as the stage's own report does
if {[string match 5_* $stage_name] || [string match 4_* $stage_name]} {
  global_route -allow_congestion -congestion_iterations $::env(ROUTE_ITERATIONS)
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Kind of a path's end: a port, an SRAM pin, a clock gate's enable or a register
proc pin_kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match fakeram* $master]} {
    return sram
  }
  if {[string match ICG* $master]} {
    return gate
  }
  return register
}

# Unit of a pin: its instance's first level of hierarchy, and for a clock gate that of its
# first register, since synthesis gives inferred gates flat names
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    return port
  }
  set cell [get_cells -of_objects $pin]
  if {[string match ICG* [get_property $cell ref_name]]} {
    # Follow the gated clock through its buffers to the first register
    set frontier [list $cell]
    for {set depth 0} {$depth < 8 && [llength $frontier] > 0} {incr depth} {
      set next {}
      foreach driver $frontier {
        set net [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == output"]]
        foreach sink [get_pins -quiet -of_objects $net -filter "direction == input"] {
          set sink_cell [get_cells -of_objects $sink]
          set sink_name [get_full_name $sink_cell]
          if {$sink_name eq [get_full_name $driver]} {
            continue
          }
          if {[regexp {^(BUF|INV|CLKBUF|HB)} [get_property $sink_cell ref_name]]} {
            lappend next $sink_cell
          } else {
            return [lindex [split $sink_name .] 0]
          }
        }
      }
      set frontier $next
    }
  }
  return [lindex [split $name .] 0]
}

set out [open $reports_dir/failing_paths_$stage_name.tsv w]
puts $out [join {slack start start_kind start_unit end end_kind end_unit end_cell levels buffers cell_ps wire_ps sram_ps start_clock_ps arrival_ps} \t]
set paths [find_timing_paths -path_delay max -group_path_count $limit -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
foreach path $paths {
  set points [get_property $path points]
  set start_pin [get_property [lindex $points 0] pin]
  set end_pin [get_property [lindex $points end] pin]
  set start_kind [pin_kind $start_pin]
  set end_kind [pin_kind $end_pin]
  set end_cell [expr {$end_kind eq "port" ? "port" : [get_property [get_cells -of_objects $end_pin] ref_name]}]

  # Split the arrival into cell and wire arcs, and count logic levels past buffers and inverters
  set cell_ps 0.0
  set wire_ps 0.0
  set sram_ps 0.0
  set levels 0
  set buffers 0
  set previous {}
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne {}} {
      set delay [expr {$arrival - [lindex $previous 1]}]
      set previous_pin [lindex $previous 0]
      if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
        set cell_ps [expr {$cell_ps + $delay}]
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match fakeram* $master]} {
          set sram_ps [expr {$sram_ps + $delay}]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          incr buffers
        } elseif {$pin ne [lindex $points 1 0]} {
          incr levels
        }
      } else {
        set wire_ps [expr {$wire_ps + $delay}]
      }
    }
    set previous [list $pin $arrival]
  }
  set start_clock [expr {$start_kind eq "port" ? 0.0 : [get_property [lindex $points 0] arrival]}]
  set start_name [get_full_name $start_pin]
  set end_name [get_full_name $end_pin]
  puts $out [join [list [format %.1f [get_property $path slack]] $start_name $start_kind [unit_of $start_pin] \
    $end_name $end_kind [unit_of $end_pin] $end_cell $levels $buffers [format %.1f $cell_ps] [format %.1f $wire_ps] \
    [format %.1f $sram_ps] [format %.1f $start_clock] [format %.1f [get_property [lindex $points end] arrival]]] \t]
}
close $out
puts "failing_paths: [llength $paths] failing endpoints of $stage_name in $reports_dir/failing_paths_$stage_name.tsv"
