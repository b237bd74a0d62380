# Common stage setup

set flow_dir $::env(FLOW_DIR)
set reports_dir $flow_dir/reports
file mkdir $reports_dir
set_thread_count $::env(THREADS)

# Read both corners, the SRAMs' typical views in each
define_corners slow fast
foreach lib [concat $::env(SLOW_LIBS) $::env(LAYOUT_SLOW_LIBS) $::env(SRAM_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIBS) $::env(LAYOUT_FAST_LIBS) $::env(SRAM_LIBS)] {
  read_liberty -corner fast $lib
}

# Save a stage as database and DEF
proc save_stage {name} {
  write_db $::flow_dir/$name.odb
  write_def $::flow_dir/$name.def
  puts "saved $name"
}

# Write the netlist of a stage without its physical cells
proc save_netlist {name} {
  write_verilog -remove_cells {TAPCELL_* FILLER* DECAP*} $::flow_dir/$name.v
}

# Box of the band between the symbol rows, in database units, and of its crossbar part,
# which starts at the first symbol bank pair
proc band_boxes {} {
  set block [ord::get_db_block]
  set north {}
  set south {}
  set west {}
  set east {}
  set banks {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[regexp {u_(bank[0-3]|dm[01])\.} $name]} {
      lappend north [$box yMin]
    } elseif {[regexp {u_(bank[4-7]|dm[23])\.} $name]} {
      lappend south [$box yMax]
    } else {
      continue
    }
    lappend west [$box xMin]
    lappend east [$box xMax]
    if {[string match *u_bank* $name]} {
      lappend banks [$box xMin]
    }
  }
  set band [list [tcl::mathfunc::min {*}$west] [tcl::mathfunc::max {*}$south] \
    [tcl::mathfunc::max {*}$east] [tcl::mathfunc::min {*}$north]]
  return [list $band [lreplace $band 0 0 [tcl::mathfunc::min {*}$banks]]]
}

# Open the database of an earlier stage
proc open_stage {name} {
  read_db $::flow_dir/$name.odb
  puts "opened $name"
}
