# Functional ECO on the routed database of release 1.0

source flow/common.tcl
read_db $::env(BASE_FLOW_DIR)/7_1_eco.odb
puts "opened release 1.0's 7_1_eco"
source $::env(RC_FILE)
set_dont_use $::env(LAYOUT_DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_TRUNK_LAYERS)
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
source $::env(ECO_PATCH)

# Time the start as sign-off extracted it, for the clock arrivals at its leaves
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BASE_FLOW_DIR)/7_1_eco.spef
}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# Take the derates off, as the clock report does, so that the arrivals are the tree's own
set_timing_derate -early 1.0
set_timing_derate -late 1.0

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return ""
}

proc is_register {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

# Names in the database escape the brackets of buses
proc db_name {name} {
  return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

# Find the clock leaves
# A leaf is a net of the tree that drives register clock pins and nothing else, reached from the
# clock's port through buffers alone, so that no clock gate stands between and a load added to
# it delays no buffer below. Its arrivals are those of sign-off's extraction of the start.
proc leaf_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^(BUF|CKBUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

set leaves {}
foreach net [$block getNets] {
  set sinks [lmap pin [$net getITerms] {expr {[$pin getMTerm] ne "NULL" && [[$pin getMTerm] getName] eq "CLK" && [is_register [$pin getInst]] ? $pin : [continue]}}]
  set loads [lmap pin [$net getITerms] {expr {[$pin isOutputSignal] ? [continue] : $pin}}]
  if {[llength $sinks] == 0 || [llength $sinks] != [llength $loads] || [llength [$net getBTerms]] > 0} {
    continue
  }
  set root [leaf_root $net]
  if {$root ni {clk pclk}} {
    continue
  }
  set names [lmap pin $sinks {get_pins [[$pin getInst] getName]/CLK}]
  set slow_late [lmap pin $names {get_property $pin arrival_max_rise}]
  dict set leaves [$net getName] [dict create net $net clock $root sinks [llength $sinks] \
    place [center [[driver_of $net] getInst]] \
    late [tcl::mathfunc::max {*}$slow_late] early [tcl::mathfunc::min {*}$slow_late] added 0]
}

# Every clk register, gated ones too, for the insertion and skew that the limits bound
set clk_late {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin is_register_clock] && "clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    lappend clk_late [get_property $pin arrival_max_rise]
  }
}
set insertion [tcl::mathfunc::max {*}$clk_late]
set earliest [tcl::mathfunc::min {*}$clk_late]
puts [format "clock leaves: %d without a clock gate, clk registers from %.1f to %.1f ps at SS before the ECO" \
  [dict size $leaves] $earliest $insertion]

# Take the fill out, and lock every start cell, so that only the ECO's cells move in
# legalization
# A locked fill cell would stay, so the fill goes first.
set fillers [llength [lmap inst [$block getInsts] {expr {[string match FILLER* [[$inst getMaster] getName]] ? $inst : [continue]}}]]
remove_fillers
set start_status {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  if {![$inst isFixed]} {
    $inst setPlacementStatus LOCKED
  }
}
puts "removed $fillers fill cells and locked [dict size $start_status] start cells"
global_route -start_incremental

# Create the cells of the patch
# Registers take their scan twins at once, as release 1.0's scan flops did.
set touched {}
set created {}
foreach item $eco_gates {
  lassign $item name master pins
  if {$name in $eco_registers} {
    regexp {^DFFHQNx([123])_ASAP7_75t_(.)$} $master -> drive vt
    set master SDFHx${drive}_ASAP7_75t_$vt
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] [db_name $name]]
  if {$inst eq "NULL"} {
    error "can't create $name ($master)"
  }
  lappend created $inst
}

# Net of a source of the patch: a new net, an output of an old or new cell, or a port behind
# its port buffer
proc source_net {source} {
  global block
  lassign $source kind name pin
  switch $kind {
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    old - new {
      set inst [$block findInst [db_name $name]]
      if {$inst eq "NULL"} {
        error "the layout has no cell $name"
      }
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco1_[regsub -all {[^A-Za-z0-9_]} $name _]_$pin"]
        $iterm connect $net
      }
      return $net
    }
    port {
      set net [[$block findBTerm $name] getNet]
      set loads [lmap pin [$net getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
      if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      }
      return $net
    }
    default {
      error "source $source is not known"
    }
  }
}

# Connect the new cells, leaving the registers' clocks for the leaves
set clock_of {}
foreach item $eco_gates inst $created {
  lassign $item name master pins
  foreach connection $pins {
    set pin [lindex $connection 0]
    set source [lrange $connection 1 end]
    if {$pin eq "CLK" && [lindex $source 0] eq "port"} {
      dict set clock_of [$inst getName] [lindex $source 1]
      continue
    }
    set net [source_net $source]
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] 1
  }
}

# Move the changed register inputs to their new cones, and sweep what no longer drives a load
proc sweep {name} {
  global block
  set work [list $name]
  while {[llength $work] > 0} {
    set net [$block findNet [lindex $work 0]]
    set work [lrange $work 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver [driver_of $net]
    set loads [lmap pin [$net getITerms] {expr {[$pin isOutputSignal] ? [continue] : $pin}}]
    if {[llength $loads] > 0 || $driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    if {[regexp {^(DFF|SDF|ICG|fakeram|TAPCELL)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend work [[$pin getNet] getName]
        dict set ::touched [[$pin getNet] getName] 1
      }
    }
    lappend ::swept [$inst getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

set swept {}
set old_nets {}
foreach item $eco_rewired {
  lassign $item name pin source
  set inst [$block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "the layout has no register $name"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  set net [source_net $source]
  $iterm connect $net
  dict set touched [$net getName] 1
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    lappend old_nets [$old getName]
  }
}
foreach name $old_nets {
  sweep $name
}
puts "patch: [llength $created] new cells ([llength $eco_registers] registers), [llength $eco_rewired] register inputs moved, [llength $swept] cells swept"
set swept_file [open $reports_dir/eco1_swept.txt w]
puts $swept_file [join $swept \n]
close $swept_file

# Place the new cells at the mean of what they connect to, then legalize them among the locked
# start cells
proc neighbours_center {inst placed fanout} {
  set xs {}
  set ys {}
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > $fanout} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && [dict exists $placed [$cell getName]]} {
        lassign [dict get $placed [$cell getName]] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] == 0} {
    return ""
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

set placed {}
foreach inst [$block getInsts] {
  if {$inst ni $created && [$inst isPlaced]} {
    dict set placed [$inst getName] [center $inst]
  }
}
set waiting $created
# Nets of many pins count only for a cell that has no other neighbour
for {set pass 0} {$pass < 10 && [llength $waiting] > 0} {incr pass} {
  set next {}
  foreach inst $waiting {
    set place [neighbours_center $inst $placed [expr {$pass < 8 ? 24 : 1000000}]]
    if {$place eq ""} {
      lappend next $inst
      continue
    }
    lassign $place x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] $place
  }
  set waiting $next
}
if {[llength $waiting] > 0} {
  error "[llength $waiting] new cells connect to nothing placed"
}

# Pull each new cell to the mean of all its neighbours, new ones included, a few times, so that
# a cone that starts far from the start cells draws together
for {set pass 0} {$pass < $::env(ECO_PLACE_PASSES)} {incr pass} {
  foreach inst $created {
    lassign [neighbours_center $inst $placed 24] x y
    if {$x eq ""} {
      continue
    }
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    dict set placed [$inst getName] [list $x $y]
  }
}
set before [dict create]
foreach inst $created {
  dict set before [$inst getName] [center $inst]
}
detailed_placement
set moved [lmap inst $created {distance [dict get $before [$inst getName]] [center $inst]}]
puts [format "legalized %d new cells, mean move %.2f um, largest %.2f um" [llength $created] \
  [expr {[tcl::mathop::+ {*}$moved] / double([llength $moved]) / $units}] [expr {[tcl::mathfunc::max {*}$moved] / double($units)}]]

# Clock the new registers from leaves
# Each register takes the nearest leaf of its clock, within a distance of its driver, whose
# latest arrival at SS, with the registers that the ECO adds to it, stays a margin under the
# insertion limit, and whose earliest stays a margin within the skew limit of the latest register.
set sink_delay $::env(ECO_SINK_DELAY)
set most [expr {$::env(CLOCK_INSERTION_LIMIT) - $::env(ECO_CLOCK_MARGIN)}]
set least [expr {$insertion - $::env(CLOCK_SKEW_LIMIT) + $::env(ECO_CLOCK_MARGIN)}]
set clock_sinks {}
foreach inst $created {
  if {![dict exists $clock_of [$inst getName]]} {
    continue
  }
  set clock [dict get $clock_of [$inst getName]]
  set place [center $inst]
  set best ""
  set best_distance 0
  dict for {name leaf} $leaves {
    if {[dict get $leaf clock] ne $clock || [dict get $leaf added] >= $::env(ECO_LEAF_SINKS)} {
      continue
    }
    set late [expr {[dict get $leaf late] + ([dict get $leaf added] + 1) * $sink_delay}]
    if {$clock eq "clk" && ($late > $most || [dict get $leaf early] < $least)} {
      continue
    }
    set d [distance $place [dict get $leaf place]]
    if {$d > $::env(ECO_LEAF_DISTANCE) * $units} {
      continue
    }
    if {$best eq "" || $d < $best_distance} {
      set best $name
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "no clock leaf of $clock can take [$inst getName]"
  }
  [$inst findITerm CLK] connect [dict get $leaves $best net]
  dict set touched $best 1
  dict set leaves $best added [expr {[dict get $leaves $best added] + 1}]
  lappend clock_sinks [list [$inst getName] $best [expr {$best_distance / double($units)}]]
}

# Check the clock before routing
# The prediction is the leaf's latest arrival at sign-off's extraction of the start, with the
# delay that each added register costs the leaf's driver. The clock report on the ECO's own
# extraction is the judge after routing.
set predicted $insertion
set report [open $reports_dir/eco1_clock_leaves.txt w]
puts $report [format "%-40s %-28s %8s %6s %10s" register leaf distance added "late, SS"]
foreach sink $clock_sinks {
  lassign $sink register name far
  set leaf [dict get $leaves $name]
  set late [expr {[dict get $leaf late] + [dict get $leaf added] * $sink_delay}]
  if {[dict get $leaf clock] eq "clk"} {
    set predicted [expr {max($predicted, $late)}]
  }
  puts $report [format "%-40s %-28s %6.1f um %6d %7.1f ps" $register $name $far [dict get $leaf added] $late]
}
close $report
set skew [expr {$predicted - $earliest}]
puts [format "clock before routing: insertion %.1f ps and skew %.1f ps predicted at SS" $predicted $skew]
if {$predicted > $::env(CLOCK_INSERTION_LIMIT) || $skew > $::env(CLOCK_SKEW_LIMIT)} {
  error "the new clock sinks break the clock limits"
}

# Scan: enable from the nearest leaf of the scan_en tree, and stitching into the chains
# Each chain is read from its scan_in through its scan flops. The new flops of a clock are spread
# over that clock's chains so that the lengths stay within one, west to east as the chains run,
# and each group is put into its chain after the chain's flop nearest to it.
set enable_leaves {}
foreach inst [$block getInsts] {
  if {[regexp {^scan_en_tree_0_\d+_buffer$} [$inst getName]]} {
    lappend enable_leaves [list [[$inst findITerm Y] getNet] [center $inst]]
  }
}
proc scan_successor {net} {
  set work [list $net]
  set found {}
  while {[llength $work] > 0} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      set mterm [[$pin getMTerm] getName]
      if {$mterm eq "SI"} {
        lappend found $pin
      } elseif {$mterm eq "A" && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        lappend work [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}
set chains {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while 1 {
    set next [scan_successor $net]
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      error "chain $chain forks after [llength $flops] flops"
    }
    set inst [[lindex $next 0] getInst]
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  dict set chains $chain $flops
}

# Hold the traced chains to release 1.0's chain report
set base_report [open $::env(BASE_FLOW_DIR)/reports/scan_chains.txt]
gets $base_report
while {[gets $base_report line] >= 0} {
  lassign $line chain clock length
  set traced [llength [dict get $chains $chain]]
  if {$traced != $length} {
    error "chain $chain traces to $traced flops, where release 1.0 reports $length"
  }
}
close $base_report

# Connect a scan pin to a net, with a buffer beside the net's driver and one more every hop when
# the two are far apart, so that a functional net carries no long scan wire
set scan_buffers {}
proc scan_link {net pin} {
  global block db units
  set driver [driver_of $net]
  set from [center [$driver getInst]]
  set to [center [$pin getInst]]
  set far [distance $from $to]
  set hop [expr {$::env(ECO_SCAN_HOP) * $units}]
  if {$far <= $hop} {
    $pin connect $net
    return
  }
  set count [expr {int(ceil(double($far) / $hop))}]
  set master [$db findMaster $::env(SCAN_ENABLE_BUFFER)]
  for {set k 0} {$k < $count} {incr k} {
    set name "eco1_scan_[llength $::scan_buffers]"
    set buffer [odb::dbInst_create $block $master "${name}_buffer"]
    set x [expr {[lindex $from 0] + ([lindex $to 0] - [lindex $from 0]) * $k / $count}]
    set y [expr {[lindex $from 1] + ([lindex $to 1] - [lindex $from 1]) * $k / $count}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block $name]
    [$buffer findITerm Y] connect $net
    dict set ::touched $name 1
    lappend ::scan_buffers $buffer
  }
  $pin connect $net
}

set new_flops(clk) {}
set new_flops(pclk) {}
foreach inst $created {
  if {[dict exists $clock_of [$inst getName]]} {
    lappend new_flops([dict get $clock_of [$inst getName]]) [concat [list $inst] [center $inst]]
  }
}
set clock_chains(clk) [lrange [lsort -integer [dict keys $chains]] 0 end-1]
set clock_chains(pclk) [lindex [lsort -integer [dict keys $chains]] end]
foreach clock {clk pclk} {
  set flops [lsort -integer -index 1 $new_flops($clock)]
  set total [expr {[llength $flops] + [tcl::mathop::+ {*}[lmap chain $clock_chains($clock) {llength [dict get $chains $chain]}]]}]
  set count [llength $clock_chains($clock)]
  set next 0
  set index 0
  foreach chain $clock_chains($clock) {
    set length [llength [dict get $chains $chain]]
    set goal [expr {$total / $count + ($index < $total % $count ? 1 : 0)}]
    set group [lrange $flops $next [expr {$next + $goal - $length - 1}]]
    incr next [llength $group]
    incr index
    if {[llength $group] == 0} {
      continue
    }

    # Order the group from the chain's nearest flop outwards
    set members [dict get $chains $chain]
    set gx [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
    set gy [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
    set at 0
    set at_distance -1
    for {set k 0} {$k < [llength $members] - 1} {incr k} {
      set d [distance [center [lindex $members $k]] [list $gx $gy]]
      if {$at_distance < 0 || $d < $at_distance} {
        set at $k
        set at_distance $d
      }
    }
    set here [center [lindex $members $at]]
    set order {}
    while {[llength $group] > 0} {
      set nearest 0
      for {set k 1} {$k < [llength $group]} {incr k} {
        if {[distance [lrange [lindex $group $k] 1 2] $here] < [distance [lrange [lindex $group $nearest] 1 2] $here]} {
          set nearest $k
        }
      }
      lappend order [lindex $group $nearest 0]
      set here [lrange [lindex $group $nearest] 1 2]
      set group [lreplace $group $nearest $nearest]
    }

    # Put the group between the flop and its successor, through buffers at both ends where the
    # chain has to come far
    set successor [[lindex $members [expr {$at + 1}]] findITerm SI]
    set net [$successor getNet]
    $successor disconnect
    dict set touched [$net getName] 1
    set first 1
    foreach inst $order {
      if {$first} {
        scan_link $net [$inst findITerm SI]
        set first 0
      } else {
        [$inst findITerm SI] connect $net
      }
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco1_[regsub -all {[^A-Za-z0-9_]} [$inst getName] _]_QN"]
        [$inst findITerm QN] connect $net
      }
      dict set touched [$net getName] 1
    }
    scan_link $net $successor
    dict set chains $chain [concat [lrange $members 0 $at] $order [lrange $members [expr {$at + 1}] end]]
    puts "chain $chain: [llength $order] new flops after [[lindex $members $at] getName]"
  }
}

# Enable every new scan flop and every new clock gate from the nearest scan_en leaf
foreach inst $created {
  set pin [$inst findITerm SE]
  if {$pin eq "NULL"} {
    continue
  }
  set place [center $inst]
  set best [lindex $enable_leaves 0]
  foreach leaf $enable_leaves {
    if {[distance $place [lindex $leaf 1]] < [distance $place [lindex $best 1]]} {
      set best $leaf
    }
  }
  if {[$pin getNet] ne "NULL"} {
    $pin disconnect
  }
  $pin connect [lindex $best 0]
  dict set touched [[lindex $best 0] getName] 1
}

# Legalize the scan buffers among the locked start cells and the placed new cells
detailed_placement
puts "scan: [llength $scan_buffers] buffers on the chains' long links"

# Write the chains for the scan shift simulation
set report [open $reports_dir/scan_chains.txt w]
puts $report [format "%-6s %-6s %-6s %s" chain clock length "first .. last"]
dict for {chain flops} $chains {
  set clock [expr {$chain == [lindex [lsort -integer [dict keys $chains]] end] ? "pclk" : "clk"}]
  puts $report [format "%-6d %-6s %-6d %s .. %s" $chain $clock [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $report
puts [read [open $reports_dir/scan_chains.txt]]

# Route what changed
# Every net whose pins changed loses its wires and is routed again, so that no wire is left
# ending on a pin that has left its net.
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "nets with wires taken off: $rerouted"
global_route -end_incremental
detailed_route -output_drc $reports_dir/drc_eco1_1_patch.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set antennas [check_antennas -report_file $reports_dir/antenna_eco1_1_patch.rpt]
puts "antenna violations: $antennas"

# Fill again and give the start cells their status back
filler_placement $::env(FILL_CELLS)
global_connect
dict for {name status} $start_status {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && ![string match FILLER* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus $status
  }
}
check_placement

# List the ECO's cells for the later stages
set list [open $reports_dir/eco1_cells.txt w]
puts $list [join [lmap inst [concat $created $scan_buffers] {$inst getName}] \n]
close $list
set list [open $reports_dir/eco1_registers.txt w]
puts $list [join [lmap name $eco_registers {db_name $name}] \n]
close $list

save_stage eco1_1_patch
save_netlist eco1_1_patch
write_sdc $flow_dir/eco1_1_patch.sdc
