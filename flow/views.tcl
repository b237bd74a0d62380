# Hand-off views

set flow_dir [expr {[info exists ::env(VIEWS_FLOW_DIR)] ? $::env(VIEWS_FLOW_DIR) : $::env(FLOW_DIR)}]
set views_dir $::env(VIEWS_DIR)
set design $::env(DESIGN)
set view $::env(VIEW)
set_thread_count $::env(THREADS)
set slow_libs [concat $::env(SLOW_LIBS) $::env(LAYOUT_SLOW_LIBS) $::env(SRAM_LIBS)]
set fast_libs [concat $::env(FAST_LIBS) $::env(LAYOUT_FAST_LIBS) $::env(SRAM_LIBS)]

# Read the libraries
# A timing model reads one corner only: a session with both corners loaded writes the slow
# clock-to-output into the fast model too, which would hide hold misses at the top. The
# constraints read both, so that each reference register is the one nearest the mean arrival at
# both corners, as in sign-off.
switch $view {
  abstract {}
  func - 1300_func - shift {
    define_corners slow fast
    foreach lib $slow_libs {
      read_liberty -corner slow $lib
    }
    foreach lib $fast_libs {
      read_liberty -corner fast $lib
    }
  }
  ss {
    foreach lib $slow_libs {
      read_liberty $lib
    }
  }
  ff {
    foreach lib $fast_libs {
      read_liberty $lib
    }
  }
  default {
    error "VIEW is $view, not abstract, func, shift, ss or ff"
  }
}

# Open the routed design: the timing ECO stage, or the stage that VIEWS_STAGE_NAME names
set stage [expr {[info exists ::env(VIEWS_STAGE_NAME)] ? $::env(VIEWS_STAGE_NAME) : "7_1_eco"}]
read_db $flow_dir/$stage.odb
puts "views: opened $stage for $view"

# Take the parasitics that the flow extracted as sign-off does
# The router's own extraction gives the clock trunk about twice the capacitance and a third of
# the resistance of sign-off's, which moved the port budgets and the models' clock arcs.
set flow_spef $flow_dir/$stage.spef
if {$view ne "abstract" && ![file exists $flow_spef]} {
  error "views: $flow_spef is missing, the ECO stage was not extracted"
}

# Worst hold slack of the paths inside, from the inputs and to the outputs
proc worst_hold {paths} {
  set path [lindex $paths 0]
  return [format "%.1f ps (%s to %s)" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

proc report_hold {label} {
  set ports {}
  foreach port [concat [all_inputs] [all_outputs]] {
    dict set ports [get_full_name $port] 1
  }
  set inside {}
  foreach path [find_timing_paths -path_delay min -group_path_count 2000 -sort_by_slack] {
    if {![dict exists $ports [get_full_name [get_property $path startpoint]]] &&
        ![dict exists $ports [get_full_name [get_property $path endpoint]]]} {
      set inside [worst_hold [list $path]]
      break
    }
  }
  if {$inside eq ""} {
    error "views: no path inside among the 2000 worst of each group"
  }
  puts "views: $label hold slack inside $inside"
  set inputs [worst_hold [find_timing_paths -path_delay min -from [all_inputs] -group_path_count 1 -sort_by_slack]]
  puts "views: $label hold slack inputs $inputs"
  set outputs [worst_hold [find_timing_paths -path_delay min -to [all_outputs] -group_path_count 1 -sort_by_slack]]
  puts "views: $label hold slack outputs $outputs"
}

if {$view eq "abstract"} {
  # Write the abstract and the netlist without the physical cells
  # The supply pins are cut to the feed straps after this session.
  write_abstract_lef -bloat_occupied_layers $views_dir/logs/${design}_router.lef
  puts "views: wrote the router's abstract"
  write_verilog -remove_cells $::env(VIEWS_PHYSICAL_CELLS) $views_dir/$design.v
  puts "views: wrote $design.v"
} elseif {$view in {func 1300_func shift}} {
  # Time the routed wires at both corners
  foreach corner {slow fast} {
    read_spef -corner $corner $flow_spef
  }

  # Place the port budgets as the constraints do
  set source_sdc $::env([string toupper [lindex [split $view _] end]]_SDC)
  set ::clock_tree_built 1
  read_sdc $source_sdc
  set_propagated_clock [all_clocks]
  set handle [open $source_sdc]
  set lines [split [read $handle] "\n"]
  close $handle

  # Resolve each reference register to its name
  set words {}
  set notes {}
  foreach line $lines {
    if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> variable clock]} {
      lassign [at_mean_arrival $clock] clock_option clock_name pin_option pin
      if {$pin_option ne "-reference_pin"} {
        error "views: $clock has no reference register, is the tree built?"
      }
      set name [get_full_name $pin]
      dict set words $variable "-clock $clock_name -reference_pin \[get_pins {$name}\]"
      lappend notes "# $clock_name budgets count from $name, the register nearest the mean arrival"
      lappend notes [format "# of %s, which is %.1f ps after the clock port at SS and %.1f ps at FF." \
        $clock_name [mean_clock_arrival $clock slow] [mean_clock_arrival $clock fast]]
      puts "views: $view $clock_name counts from $name"
    }
  }
  if {![dict size $words]} {
    error "views: $source_sdc places no port budget at the mean arrival"
  }

  # Write the constraints without the sign-off's procedure
  set handoff [open $views_dir/${design}_$view.sdc w]
  set numbers {}
  foreach line $lines {
    if {[regexp {^source .*sdc\.tcl$} $line]} {
      puts $handoff [join $notes "\n"]
      continue
    }
    if {[regexp {^set (\w+) \[at_mean_arrival } $line]} {
      continue
    }
    dict for {variable resolved} $words {
      set line [string map [list "{*}\$$variable" $resolved] $line]
    }
    set line [string map [list "\$::env(CORE_PERIOD_PS)" $::env(CORE_PERIOD_PS)] $line]

    # Write numbers in place of the constraints' numeric variables, such as the core period
    foreach variable $numbers {
      set line [regsub -all "\\\$$variable\\M" $line [set ::$variable]]
    }
    if {[regexp {^set (\w+) } $line -> variable] && [info exists ::$variable]
        && [string is double -strict [set ::$variable]]} {
      lappend numbers $variable
    }
    puts $handoff $line
    if {[string match "# rq_decoder *" $line]} {
      puts $handoff "# Generated by make views (flow/views.tcl) from $source_sdc and the routed layout"
    }
  }
  puts $handoff "# Time the routed clock tree"
  puts $handoff "set_propagated_clock \[all_clocks\]"

  # Hold the clock gates' test enables at 0 where scan_en is held at 1, for the reason written
  if {[lsearch -regexp $lines {^set_case_analysis 1 \[get_ports scan_en\]$}] >= 0} {
    puts $handoff ""
    puts $handoff "# Hold the clock gates' test enables at 0 for the timer"
    puts $handoff "# OpenSTA passes no clock edge through a clock gate whose SE is held at 1, and leaves every"
    puts $handoff "# register behind it untimed. At 0 the clock passes as it does in the macro, where SE at 1"
    puts $handoff "# holds the gate open. The timer warns once a gate that this value differs from scan_en's."
    puts $handoff "set_case_analysis 0 \[get_pins -of_objects \[get_cells -hierarchical -filter \"ref_name =~ ICG*\"\] -filter \"name == SE\"\]"
    puts "views: $view holds the clock gates' SE at 0"
  }
  close $handoff
  puts "views: wrote ${design}_$view.sdc"
} else {
  # Hand over the flow's parasitics of the routed layout
  file copy -force $flow_spef $views_dir/${design}_$view.spef
  read_spef $views_dir/${design}_$view.spef
  puts "views: wrote ${design}_$view.spef"

  # Time the block from the constraints without driving cells
  # A driving cell on the clock port would count into every arc of the model.
  read_sdc $views_dir/func_views.sdc
  puts [format "views: %s setup slack %.1f ps, hold slack %.1f ps" $view [worst_slack -max] [worst_slack -min]]
  report_hold $view

  # Write the timing model
  write_timing_model -library_name ${design}_$view -cell_name $design $views_dir/${design}_$view.lib
  puts "views: wrote ${design}_$view.lib"
}
