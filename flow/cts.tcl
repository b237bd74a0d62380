# Clock tree

source flow/common.tcl
open_stage 3_3_detail_place
read_sdc $::env(FUNC_SDC)
source $::env(RC_FILE)
set_dont_use $::env(LAYOUT_DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_TRUNK_LAYERS)

# Price clock wires as M5, where the tree is routed, and not at the platform's 51 ohm/um.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set db [ord::get_db]
set scale [$block getDbUnitsPerMicron]

# Find the band between the symbol rows and the matrix side's east edge
set band [lindex [band_boxes] 0]
set matrix_edge {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![regexp {u_(bank|dm)\d} [$inst getName]]} {
    lappend matrix_edge [[$inst getBBox] xMax]
  }
}
set root_x [expr {([lindex $band 0] + [lindex $band 2]) / 2}]
set root_y [expr {([lindex $band 1] + [lindex $band 3]) / 2}]
set channel_x [expr {([tcl::mathfunc::max {*}$matrix_edge] + [lindex $band 0]) / 2}]
puts [format "band %.1f %.1f %.1f %.1f um, root at %.1f %.1f um" {*}[lmap v [concat $band $root_x $root_y] {expr {$v / double($scale)}}]]

# Lay out the trunk
# The trunk runs from the clock pin north into the strip above the south edge, east along it
# to the channel between the matrix and the symbol side, north up the channel to the band, and
# east to the root. The strip and the channel hold cells only, so every trunk buffer lands
# near its place.
set clock_port [$block findBTerm clk]
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set lane_y [expr {[[$block getCoreArea] yMin] + int($::env(CLOCK_TRUNK_LANE) * $scale)}]
set corners [list [list $port_x [$port_box yMin]] [list $port_x $lane_y] [list $channel_x $lane_y] \
  [list $channel_x $root_y] [list $root_x $root_y]]
set step [expr {$::env(CLOCK_TRUNK_STEP) * $scale}]
set places [list [list $port_x [expr {[$port_box yMax] + int($scale)}]]]
set travelled 0
foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  while {$travelled + $step < $length} {
    set travelled [expr {$travelled + $step}]
    set share [expr {double($travelled) / $length}]
    lappend places [list [expr {int($x0 + $share * ($x1 - $x0))}] [expr {int($y0 + $share * ($y1 - $y0))}]]
  }
  set travelled [expr {$travelled - $length}]
}
lappend places [list $root_x $root_y]

# Buffer the trunk, the first buffer at the pin and the last at the root
set trunk_master [$db findMaster $::env(CLOCK_TRUNK_BUFFER)]
set clock_net [$block findNet clk]
set sinks [$clock_net getITerms]
foreach pin $sinks {
  $pin disconnect
}
set net $clock_net
set trunk_nets [list $clock_net]
set k 0
foreach place $places {
  set buffer [odb::dbInst_create $block $trunk_master "clock_trunk_buffer_$k"]
  $buffer setLocation {*}$place
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block "clock_trunk_$k"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  lappend trunk_nets $net
  incr k
}
set root_net $net

# Find the clock gates of the SRAMs, each of which drives one macro's clock pin
set sram_gates {}
foreach pin $sinks {
  set output [[$pin getInst] findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  foreach load [[$output getNet] getITerms] {
    if {[[[$load getInst] getMaster] isBlock]} {
      lappend sram_gates [[$pin getInst] getName]
      [$output getNet] setSigType CLOCK
    }
  }
}

# Move each SRAM clock gate beside its macro's clock pin, and size it for the pin
# Placement leaves a gate among the logic of its enable, up to 150 um from the pin, and the
# gate's output wire then takes about 300 ps at SS, which the branch's tree would balance.
# The wrapper's gate, of the least drive, gives the pin's 25 fF a slew of 380 ps at SS.
set gate_master [$db findMaster $::env(SRAM_CLOCK_GATE)]
foreach name $sram_gates {
  set gate [$block findInst $name]
  $gate swapMaster $gate_master
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$load getInst] getMaster] isBlock]} {
      set pin_box [$load getBBox]
    }
  }
  $gate setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
}

# Leave the SRAM clock gates off the register tree until it is built
set sram_pins {}
foreach pin $sinks {
  if {[[[$pin getInst] getMaster] isBlock] || [[$pin getInst] getName] in $sram_gates} {
    lappend sram_pins $pin
  } else {
    $pin connect $root_net
  }
}
puts "trunk of $k buffers, [expr {[llength $sinks] - [llength $sram_pins]}] sinks on [$root_net getName], [llength $sram_pins] SRAM clock gates and pins apart"
if {[llength $sram_pins] != 20} {
  error "found [llength $sram_pins] SRAM clock gates and pins on clk, not 20"
}

# Give the trunk the wide rule, and keep its buffers
# M6 and M7 take only the widths of their LEF width table (0.032, 0.16, 0.288 um). The router
# writes a rule of any other width as a plain wire of the least width, without the rule's
# spacing.
create_ndr -name clock_trunk -width "$::env(CLOCK_TRUNK_LAYERS_NDR) $::env(CLOCK_TRUNK_WIDTH)" -spacing "$::env(CLOCK_TRUNK_LAYERS_NDR) *2"
foreach net [lrange $trunk_nets 1 end-1] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
detailed_placement
set_dont_touch [get_cells clock_trunk_*]
foreach net [lrange $trunk_nets 0 end-1] {
  set_dont_touch [get_nets [$net getName]]
}

# Size the clock gates of the wide register groups for the trees below them
# The tree is balanced to its latest branch, which runs through the gate of a bank's write or
# read word: the gate of least drive takes about 50 ps into the root buffer of its 256
# registers, and that branch set the insertion delay of the whole tree.
set wide_master [$db findMaster $::env(CLOCK_GATE_WIDE)]
set sized 0
foreach inst [$block getInsts] {
  if {![string match ICGx*_ASAP7_75t_* [[$inst getMaster] getName]] || [$inst getName] in $sram_gates} {
    continue
  }
  set output [[$inst findITerm GCLK] getNet]
  if {$output ne "NULL" && [llength [$output getITerms]] > $::env(CLOCK_GATE_WIDE_SINKS)} {
    $inst swapMaster $wide_master
    incr sized
  }
}
puts "sized $sized clock gates of more than $::env(CLOCK_GATE_WIDE_SINKS) registers to $::env(CLOCK_GATE_WIDE)"

# Build the register trees from the root and from pclk
unset_dont_use [concat $::env(CLOCK_BUFFERS) $::env(CLOCK_ROOT_BUFFER)]
clock_tree_synthesis -buf_list $::env(CLOCK_BUFFERS) -root_buf $::env(CLOCK_ROOT_BUFFER) -apply_ndr none \
  {*}$::env(CTS_OWN_ARGS)

# Hang the SRAM clock gates on a branch of their own
# The branch's head takes a trunk net ahead of the root at its far end, beside the trunk buffer
# that the net feeds, and so skips that buffer. The tap and the delay buffers after the head
# set the offset by which the SRAMs are clocked early at the fast corner.
set tap [lindex $trunk_nets $::env(SRAM_CLOCK_TAP)]
set tap_box [[$block findInst "clock_trunk_buffer_$::env(SRAM_CLOCK_TAP)"] getBBox]
set net $tap
unset_dont_touch [get_nets [$tap getName]]
for {set k 0} {$k <= $::env(SRAM_CLOCK_DELAYS)} {incr k} {
  set head [odb::dbInst_create $block [$db findMaster $::env(CLOCK_TRUNK_BUFFER)] "clock_sram_buffer_$k"]
  $head setLocation [$tap_box xMax] [expr {[$tap_box yMin] + int(($k + 1) * 0.27 * $scale)}]
  $head setPlacementStatus PLACED
  [$head findITerm A] connect $net
  set net [odb::dbNet_create $block "clock_sram_$k"]
  $net setSigType CLOCK
  [$head findITerm Y] connect $net
}
set_dont_touch [get_nets [$tap getName]]
foreach pin $sram_pins {
  $pin connect $net
}
detailed_placement
clock_tree_synthesis -clk_nets [$net getName] -buf_list $::env(CLOCK_BUFFERS) -apply_ndr none \
  {*}$::env(SRAM_CTS_OWN_ARGS)
set_dont_touch [get_cells clock_sram_*]

# Put the SRAM branch's upper nets on the wide rule too, since its few sinks lie as far from
# the trunk as the registers do, and it has to reach them earlier
set wide 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![string match *clock_sram* [$net getName]]} {
    continue
  }
  set to_sram 0
  foreach pin [$net getITerms] {
    if {[[[$pin getInst] getMaster] isBlock] || [[$pin getInst] getName] in $sram_gates} {
      set to_sram 1
    }
  }
  if {!$to_sram && [llength [$net getITerms]] > 1} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr wide
  }
}
puts "SRAM branch: $wide nets on the wide rule"
set_dont_use $::env(LAYOUT_DONT_USE)
detailed_placement

# Time the ports from the built tree
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement

# Report timing by group
estimate_parasitics -placement
set stage_name 4_1_cts
source flow/report_timing.tcl

save_stage 4_1_cts
