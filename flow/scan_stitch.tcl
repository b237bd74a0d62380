# Scan chain stitching

source flow/common.tcl
open_stage 3_1_global_place

set block [ord::get_db_block]
set db [ord::get_db]
set clock_chains [expr {$::env(SCAN_CHAINS) - 1}]

# Trace a pin back to its port through buffers, inverters and clock gates
proc source_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 200} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [[$driver getInst] findITerm CLK]
    if {$input eq "NULL"} {
      set input [[$driver getInst] findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Sort the scan flops by clock
set flops(clk) {}
set flops(pclk) {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [source_port [$inst findITerm CLK]]
  if {![info exists flops($clock)]} {
    error "scan flop [$inst getName] is clocked from '$clock'"
  }
  lappend flops($clock) [concat [list $inst] [center $inst]]
}
puts "scan flops: [llength $flops(clk)] on clk, [llength $flops(pclk)] on pclk"

# Order a stripe of flops as a serpentine over an even number of columns, so that the chain
# starts and ends at the south edge, where its ports are.
proc serpentine {stripe column_width} {
  set stripe [lsort -integer -index 1 $stripe]
  set count [llength $stripe]
  set width [expr {[lindex $stripe end 1] - [lindex $stripe 0 1]}]
  set pairs [expr {max(1, int(round($width / $column_width / 2.0)))}]
  set columns [expr {2 * $pairs}]
  set order {}
  for {set c 0} {$c < $columns} {incr c} {
    set column [lrange $stripe [expr {$c * $count / $columns}] [expr {($c + 1) * $count / $columns - 1}]]
    if {$c % 2 == 0} {
      set column [lsort -integer -index 2 $column]
    } else {
      set column [lsort -integer -decreasing -index 2 $column]
    }
    lappend order {*}[lmap item $column {lindex $item 0}]
  }
  return $order
}

# Take each clk chain's last flop first: the free flop nearest its scan_out port
# Functional mode times a scan output from the chain's last flop against half the period, which a
# flop at the far end of the die misses. The one long hop that this adds is timed in shift mode.
set ends {}
for {set chain 0} {$chain < $clock_chains} {incr chain} {
  set box [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach item $flops(clk) {
    lassign $item inst x y
    if {[dict exists $ends $inst]} {
      continue
    }
    set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  dict set ends $best $chain
}

# Split the other clk flops into equal stripes from west to east, and end each on its flop
set column_width [expr {8 * [$block getDbUnitsPerMicron]}]
set others {}
foreach item $flops(clk) {
  if {![dict exists $ends [lindex $item 0]]} {
    lappend others $item
  }
}
set clk_flops [lsort -integer -index 1 $others]
set count [llength $clk_flops]
dict for {inst chain} $ends {
  set last($chain) $inst
}
for {set chain 0} {$chain < $clock_chains} {incr chain} {
  set stripe [lrange $clk_flops [expr {$chain * $count / $clock_chains}] [expr {($chain + 1) * $count / $clock_chains - 1}]]
  set chains($chain) [concat [serpentine $stripe $column_width] [list $last($chain)]]
}
set chains($clock_chains) [serpentine $flops(pclk) $column_width]

# Tie-low cells that lose their last load are removed after stitching
proc drop_if_unloaded {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  set driver ""
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver [$pin getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && $driver ne "" && [string match TIE* [[$driver getMaster] getName]]} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}

# Connect each chain from scan_in through SI and QN to scan_out
set report [open $reports_dir/scan_chains.txt w]
puts $report [format "%-6s %-6s %-6s %s" chain clock length "first .. last"]
for {set chain 0} {$chain <= $clock_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $net
  }
  foreach inst $chains($chain) {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $qn connect $net
    }
  }

  # Drive scan_out from the last flop, through the port buffer that synthesis left on it
  set port [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$port getNet]
  set buffer ""
  foreach pin [$out_net getITerms] {
    if {[$pin isOutputSignal] && [string match BUF* [[[$pin getInst] getMaster] getName]]} {
      set buffer [$pin getInst]
    }
  }
  if {$buffer eq ""} {
    error "scan_out\[$chain\] has no port buffer"
  }
  set input [$buffer findITerm A]
  set tie [$input getNet]
  $input disconnect
  $input connect $net
  drop_if_unloaded $tie

  set clock [expr {$chain == $clock_chains ? "pclk" : "clk"}]
  puts $report [format "%-6d %-6s %-6d %s .. %s" $chain $clock [llength $chains($chain)] \
    [[lindex $chains($chain) 0] getName] [[lindex $chains($chain) end] getName]]
}
close $report
puts [read [open $reports_dir/scan_chains.txt]]

# Split a list of {object x y} into groups of at most limit by halving the longer side
proc bisect {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$spread_x >= $spread_y ? 1 : 2}]
  set items [lsort -integer -index $index $items]
  set half [expr {[llength $items] / 2}]
  return [concat [bisect [lrange $items 0 [expr {$half - 1}]] $limit] [bisect [lrange $items $half end] $limit]]
}

# Build the scan_en buffer tree
# Cluster the enable pins by place and give each cluster a buffer at its centre, level by
# level, until the port drives a handful of buffers. A tree keeps every enable within a few
# buffers of the port, where repair on one net of 22,000 loads leaves long chains.
set enable [$block findNet scan_en]
set buffer_master [$db findMaster $::env(SCAN_ENABLE_BUFFER)]

# Collect the enable pins behind the buffers and inverter pairs that placement put on scan_en,
# and remove those
set items {}
set nets [list [list $enable 0]]
set removed 0
while {[llength $nets] > 0} {
  lassign [lindex $nets 0] net inverted
  set nets [lrange $nets 1 end]
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      continue
    }
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      lappend nets [list [[$inst findITerm Y] getNet] $inverted]
    } elseif {[regexp {^(CK)?INV} $master]} {
      lappend nets [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
    } elseif {$inverted} {
      error "[$inst getName] takes scan_en inverted"
    } else {
      lappend items [concat [list $pin] [center $inst]]
    }
  }
  if {$net ne $enable} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
      $pin disconnect
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
  }
}
foreach item $items {
  set pin [lindex $item 0]
  $pin disconnect
  $pin connect $enable
}
puts "scan_en drives [llength $items] pins, after removing $removed buffers and inverters"
set level 0
while {[llength $items] > $::env(SCAN_ENABLE_ROOT_FANOUT)} {
  set groups [bisect $items $::env(SCAN_ENABLE_FANOUT)]
  set next {}
  set k 0
  foreach group $groups {
    set name "scan_en_tree_${level}_$k"
    set buffer [odb::dbInst_create $block $buffer_master "${name}_buffer"]
    set net [odb::dbNet_create $block $name]
    set x [expr {int([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group])}]
    set y [expr {int([tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach item $group {
      set pin [lindex $item 0]
      $pin disconnect
      $pin connect $net
    }
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $enable
    lappend next [list [$buffer findITerm A] $x $y]
    incr k
  }
  puts "scan_en level $level: [llength $groups] buffers"
  set items $next
  incr level
}

save_stage 3_2_scan_stitch
