# Static IR estimate of the power grid

source flow/common.tcl
read_db $::env(GRID_DB)

# Connect the supply pins of cells that the flow added or swapped since the grid
global_connect
set net_name $::env(GRID_NET)
set out_dir $::env(GRID_OUT)
file mkdir $out_dir

# Give every layer the kit's resistance: ohms a square from the platform's resistance per length
# at minimum width, and ohms a cut for vias. The platform leaves out M8 and M9, which take the
# sheet resistance of M7.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set rc_file [open $::env(RC_FILE)]
set rc_text [read $rc_file]
close $rc_file
set sheet 0.0
foreach {line kind name kohms} [regexp -all -inline -line {^set_layer_rc -(layer|via) (\S+) -resistance (\S+)} $rc_text] {
  set layer [$tech findLayer $name]
  if {$kind eq "layer"} {
    set sheet [expr {$kohms * 1e3 * [$layer getWidth] / [$tech getDbUnitsPerMicron]}]
    $layer setResistance $sheet
  } else {
    $layer setResistance [expr {$kohms * 1e3}]
  }
}
foreach name {M8 M9} {
  [$tech findLayer $name] setResistance $sheet
}

# Load the measured power of each instance from a map of a sign-off power check, whose names
# have no escapes, and add the specification's power of each SRAM's array
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}
set map [open $::env(POWER_MAP)]
gets $map
set total 0.0
set loaded 0
while {[gets $map line] >= 0} {
  lassign [split $line "\t"] name cell internal switching leakage watts
  if {![dict exists $instances $name] || $watts == 0} {
    continue
  }
  set inst [dict get $instances $name]
  set master [[$inst getMaster] getName]
  if {[dict exists $::env(MACRO_POWER_MW) $master]} {
    set watts [expr {$watts + 1e-3 * [dict get $::env(MACRO_POWER_MW) $master]}]
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  set total [expr {$total + $watts}]
  incr loaded
}
close $map
puts [format "grid_report: %d instances, %.1f mW from the power map" $loaded [expr {$total * 1e3}]]

# Feed the net only at its feed points: squares of the M9 strap width on the straps
source $::env(FEED_POINTS)
set net [$block findNet $net_name]
set layer [$tech findLayer M9]
set scale [$block getDbUnitsPerMicron]
set half [expr {round($::env(FEED_SIZE) * $scale / 2)}]
foreach term [$net getBTerms] {
  foreach pin [$term getBPins] {
    odb::dbBPin_destroy $pin
  }
}
set term [lindex [$net getBTerms] 0]
set pin [odb::dbBPin_create $term]
foreach point [dict get $feed_points $net_name] {
  set x [expr {round([lindex $point 0] * $scale)}]
  set y [expr {round([lindex $point 1] * $scale)}]
  odb::dbBox_create $pin $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
}
$pin setPlacementStatus FIRM

# Solve, and write the node voltages
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
analyze_power_grid -net $net_name -voltage_file $out_dir/$net_name.voltage.csv
