# Power grid definition

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails and M9 straps
set width $::env(STRAP_WIDTH)
set pitch $::env(STRAP_PITCH)
define_pdn_grid -name core -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $width -spacing [expr {$pitch / 2 - $width}] -pitch $pitch -offset [expr {$pitch / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns $::env(RAIL_STACK_COLUMNS) -cut_pitch {0.078 0.078}

# SRAM grid
define_pdn_grid -name srams -macro -cells $::env(SRAM_MASTERS) -grid_over_boundary
add_pdn_connect -grid srams -layers {M4 M9} -max_columns 2 -cut_pitch {0.078 0.078}

pdngen

# M8 straps
# Draw M8 straps across the die so that they join the M9 straps of a net over the SRAMs and the
# channels too. In the rows each strap lies on a rail of its own net. Over an SRAM it lies on the
# nearest M4 supply pin of its own net, so that it blocks no stack of the other net. The grid
# builder treats any shape drawn before it as a blockage, and then leaves the rails under it
# unjoined, so the straps come after it.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set scale [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set strap_half [expr {round($::env(M8_STRAP_WIDTH) * $scale / 2)}]
set strap_pitch [expr {round($::env(M8_STRAP_PITCH) * $scale)}]
set strap_first [expr {[$core yMin] + round($::env(M8_STRAP_OFFSET) * $scale)}]
set clearance [expr {$strap_half + round(0.07 * $scale)}]
set keep_out [expr {$strap_half + round(0.045 * $scale)}]
set halo [expr {round($::env(MACRO_HALO) * $scale)}]
set strap_lines {}
set net_name VDD
for {set y $strap_first} {$y + $strap_half < [$core yMax]} {incr y [expr {$strap_pitch / 2}]} {
  lappend strap_lines [list $net_name $y]
  set net_name [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
}

# Find the supply pin centres of each SRAM
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set flipped [expr {[$inst getOrient] in {MX R180}}]
  set centers [dict create VDD {} VSS {}]
  foreach net_name {VDD VSS} {
    foreach pin [[$master findMTerm $net_name] getMPins] {
      foreach shape [$pin getGeometry] {
        set center [expr {([$shape yMin] + [$shape yMax]) / 2}]
        if {$flipped} {
          set center [expr {[$master getHeight] - $center}]
        }
        dict lappend centers $net_name [expr {[$box yMin] + $center}]
      }
    }
  }
  lappend srams [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $centers]
}
set srams [lsort -integer -index 0 $srams]

# Lay out the straps as pieces: on the rails between the SRAMs, and over each SRAM on the
# nearest supply pin of the same net, with a step in the halo where the two levels differ by
# more than the strap can cover
set pieces {}
set steps {}
set cover [expr {$strap_half - round(0.06 * $scale)}]
foreach line $strap_lines {
  lassign $line net_name y
  set x [$die xMin]
  foreach sram $srams {
    lassign $sram x0 y0 x1 y1 centers
    if {$y + $clearance < $y0 || $y - $clearance > $y1} {
      continue
    }
    set pin_y [lindex [lsort -integer -command [list apply {{y a b} {expr {abs($a - $y) - abs($b - $y)}}} $y] [dict get $centers $net_name]] 0]
    if {abs($pin_y - $y) <= $cover} {
      set pin_y $y
    }
    set step_left [expr {$x0 - $halo / 2}]
    set step_right [expr {$x1 + $halo / 2}]
    lappend pieces [list $net_name [expr {$x + $strap_half}] $y [expr {$step_left - $strap_half}]]
    lappend pieces [list $net_name [expr {$step_left + $strap_half}] $pin_y [expr {$step_right - $strap_half}]]
    if {$pin_y != $y} {
      lappend steps [list $net_name $step_left $y $pin_y] [list $net_name $step_right $y $pin_y]
    }
    set x $step_right
  }
  lappend pieces [list $net_name [expr {$x + $strap_half}] $y [expr {[$die xMax] - $strap_half}]]
}

# Take out any shape of the other net that would come too close to a piece
set removed 0
set other [dict create VDD VSS VSS VDD]
foreach net_name {VDD VSS} {
  set boxes {}
  foreach piece $pieces {
    lassign $piece piece_net px0 py px1
    if {$piece_net eq [dict get $other $net_name]} {
      lappend boxes [list [expr {$px0 - $keep_out}] [expr {$py - $keep_out}] [expr {$px1 + $keep_out}] [expr {$py + $keep_out}]]
    }
  }
  foreach step $steps {
    lassign $step step_net sx y_from y_to
    if {$step_net eq [dict get $other $net_name]} {
      lappend boxes [list [expr {$sx - $keep_out}] [expr {min($y_from, $y_to) - $keep_out}] [expr {$sx + $keep_out}] [expr {max($y_from, $y_to) + $keep_out}]]
    }
  }
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getWireShapeType] eq "FOLLOWPIN" || [$box yMax] - [$box yMin] > $scale} {
        continue
      }
      set bottom_y [$box yMin]
      set top_y [$box yMax]
      if {[$box isVia]} {
        set box_via [$box getTechVia]
        if {$box_via eq "NULL"} {
          set box_via [$box getBlockVia]
        }
        if {$m8 ni [list [$box_via getBottomLayer] [$box_via getTopLayer]]} {
          continue
        }
        # Take the M8 pad of a via as its cut, which is 40 nm tall
        set center [expr {($bottom_y + $top_y) / 2}]
        set bottom_y [expr {$center - round(0.02 * $scale)}]
        set top_y [expr {$center + round(0.02 * $scale)}]
      } elseif {[$box getTechLayer] ne $m8} {
        continue
      }
      foreach area $boxes {
        lassign $area ax0 ay0 ax1 ay1
        if {[$box xMax] > $ax0 && [$box xMin] < $ax1 && $top_y > $ay0 && $bottom_y < $ay1} {
          odb::dbSBox_destroy $box
          incr removed
          break
        }
      }
    }
  }
}

# Draw the pieces, and join each to the M9 straps of its net by rows of cuts in place of the
# single vias that the grid builder left there
# The rail stacks' via has one row of two or four cuts. Copies of it make rows of eight cuts.
set via ""
foreach candidate [$block getVias] {
  if {[regexp {^via8_9_\d+_80_1_([248])_98_98$} [$candidate getName] -> via_cuts]} {
    set via $candidate
    set cuts $via_cuts
  }
}
if {$via eq ""} {
  error "grid: the grid builder made no via of two or four cuts from M8 to M9 to copy"
}
set cut_step [expr {round(0.098 * $scale)}]
set via_offsets {}
for {set copy 0} {$copy < 8 / $cuts} {incr copy} {
  lappend via_offsets [expr {(2 * $copy - (8 / $cuts - 1)) * $cuts / 2}]
}
set joint_half [expr {round(0.4 * $scale)}]
set column_half [expr {round($::env(STRAP_WIDTH) * $scale / 2)}]
set joints 0
set strap_boxes {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set columns {}
  set vias {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9 && [$box yMax] - [$box yMin] > 10 * $scale && [$box xMax] - [$box xMin] >= $scale} {
        lappend columns [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      }
      if {[$box isVia]} {
        set box_via [$box getTechVia]
        if {$box_via eq "NULL"} {
          set box_via [$box getBlockVia]
        }
        if {[$box_via getBottomLayer] eq $m8} {
          lappend vias $box
        }
      }
    }
  }

  # Sort the vias from M8 to M9 by the column that they sit in
  set column_vias [dict create]
  foreach box $vias {
    set center [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach column $columns {
      if {abs($center - [lindex $column 0]) < $column_half} {
        dict lappend column_vias [lindex $column 0] $box
        break
      }
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach step $steps {
    lassign $step step_net sx y_from y_to
    if {$step_net eq $net_name} {
      set box [list [expr {$sx - $strap_half}] [expr {min($y_from, $y_to) - $strap_half}] [expr {$sx + $strap_half}] [expr {max($y_from, $y_to) + $strap_half}]]
      odb::dbSBox_create $swire $m8 {*}$box STRIPE
      lappend strap_boxes [list $net_name {*}$box]
    }
  }
  foreach piece $pieces {
    lassign $piece piece_net px0 py px1
    if {$piece_net ne $net_name} {
      continue
    }
    set crossings {}
    foreach column $columns {
      lassign $column x y0 y1
      if {$x - $joint_half >= $px0 - $strap_half && $x + $joint_half <= $px1 + $strap_half && $py >= $y0 && $py <= $y1} {
        lappend crossings $x
      }
    }

    set box [list [expr {$px0 - $strap_half}] [expr {$py - $strap_half}] [expr {$px1 + $strap_half}] [expr {$py + $strap_half}]]
    odb::dbSBox_create $swire $m8 {*}$box STRIPE
    lappend strap_boxes [list $net_name {*}$box]
    foreach x $crossings {
      set kept {}
      foreach box [expr {[dict exists $column_vias $x] ? [dict get $column_vias $x] : {}}] {
        if {abs(([$box yMin] + [$box yMax]) / 2 - $py) < $strap_half} {
          odb::dbSBox_destroy $box
        } else {
          lappend kept $box
        }
      }
      dict set column_vias $x $kept
      foreach dy {-1 0 1} {
        foreach dx $via_offsets {
          odb::dbSBox_create $swire $via [expr {$x + $dx * $cut_step}] [expr {$py + $dy * $cut_step}] STRIPE
        }
      }
      incr joints
    }
  }
}
puts "grid: [llength $strap_lines] M8 straps, $joints joints to M9, $removed shapes of the other net taken out"

# M8 rails
# Copy every M2 rail to M8 at a greater width. The stacks from the rails to the M9 straps pass
# through them, so they join the straps of a net across each row. M8 runs parallel to the rails,
# and the grid builder draws rails only on the layers that it also joins rail to rail.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m2 [$tech findLayer M2]
set m8 [$tech findLayer M8]
set half [expr {round($::env(M8_RAIL_WIDTH) * [$block getDbUnitsPerMicron] / 2)}]
set rails {}
set rail_wires [dict create]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m2 && [$box getWireShapeType] eq "FOLLOWPIN"} {
        lappend rails [list $net_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# Leave out a rail that a strap of its net covers. Beside a strap of the other net, draw it as
# wide as the M8 spacing allows, down to M8_RAIL_NARROWEST, so that the rail still joins its row.
# M8 wires from 80 to 120 nm wide need 80 nm of spacing (M8.S.5), so no rail is drawn narrower.
set space [expr {round(0.04 * [$block getDbUnitsPerMicron])}]
set narrowest [expr {round($::env(M8_RAIL_NARROWEST) * [$block getDbUnitsPerMicron] / 2)}]
set drawn 0
set narrowed 0
set skipped 0
foreach rail $rails {
  lassign $rail net x0 y0 x1 y1
  set y [expr {($y0 + $y1) / 2}]
  set keep 1
  set rail_half $half
  foreach strap $strap_boxes {
    lassign $strap strap_net sx0 sy0 sx1 sy1
    if {$sx1 < $x0 || $sx0 > $x1} {
      continue
    }
    if {$strap_net eq $net && $sy0 <= $y && $y <= $sy1} {
      set keep 0
    }
    if {$strap_net ne $net} {
      set gap [expr {$y >= $sy1 ? $y - $sy1 : ($y <= $sy0 ? $sy0 - $y : -1)}]
      set rail_half [expr {min($rail_half, $gap - $space)}]
    }
  }
  if {!$keep || $rail_half < $narrowest} {
    incr skipped
    continue
  }
  if {$rail_half < $half} {
    incr narrowed
  }
  if {![dict exists $rail_wires $net]} {
    dict set rail_wires $net [odb::dbSWire_create [$block findNet $net] ROUTED]
  }
  odb::dbSBox_create [dict get $rail_wires $net] $m8 $x0 [expr {$y - $rail_half}] $x1 [expr {$y + $rail_half}] FOLLOWPIN
  incr drawn
}
puts "grid: $drawn M8 rails drawn, $narrowed of them narrowed beside straps, $skipped left out"

# Stacks at rail ends
# A rail that ends at a macro's halo or the core edge is fed from one side only, by the last stack
# under an M9 strap of its net, up to 4 um away. The rails are 18 nm wide, so a clock buffer at
# such an end dropped 9 mV along them. Where the last stack is farther than END_STACK_DISTANCE,
# a copy of a rail stack up to M8 joins the rail end to the M8 rail or strap above it.
set end_distance [expr {round($::env(END_STACK_DISTANCE) * $scale)}]
set end_inset [expr {round(0.25 * $scale)}]
set m8_covers {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m8} {
        lappend m8_covers [list $net_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set stacks [dict create]
set template [dict create]
foreach net_name {VDD VSS} {
  set by_center [dict create]
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      set center [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {![$box isVia]} {
        # Keep the patches that make each layer's shape in a stack a rectangle
        if {[$box getWireShapeType] eq "DRCFILL"} {
          dict lappend by_center $center [list [list [$box getTechLayer] [expr {[$box xMax] - [$box xMin]}] \
            [expr {[$box yMax] - [$box yMin]}]] patch]
        }
        continue
      }
      set box_via [$box getTechVia]
      if {$box_via eq "NULL"} {
        set box_via [$box getBlockVia]
      }
      dict lappend by_center $center [list $box_via [[$box_via getBottomLayer] getName]]
      if {[[$box_via getBottomLayer] getName] eq "M2"} {
        dict lappend stacks $net_name $center
      }
    }
  }

  # Take the first full rail stack of the net, with its patches and without its cut to M9, as the copy
  foreach center [dict get $stacks $net_name] {
    set layers [lsort -unique [lmap entry [dict get $by_center $center] {lindex $entry 1}]]
    if {$layers eq {M2 M3 M4 M5 M6 M7 M8 patch}} {
      set copy {}
      foreach entry [dict get $by_center $center] {
        if {[lindex $entry 1] ne "M8"} {
          lappend copy [lindex $entry 0]
        }
      }
      dict set template $net_name $copy
      break
    }
  }
  if {![dict exists $template $net_name]} {
    error "grid: no stack from M2 to M9 on $net_name to copy"
  }
}

# Add a stack at each rail end that is far from the last one
set added 0
set uncovered 0
foreach rail $rails {
  lassign $rail net_name x0 y0 x1 y1
  set y [expr {($y0 + $y1) / 2}]
  set nearest_left $x1
  set nearest_right $x0
  foreach center [dict get $stacks $net_name] {
    lassign $center sx sy
    if {$sy == $y && $sx >= $x0 && $sx <= $x1} {
      set nearest_left [expr {min($nearest_left, $sx)}]
      set nearest_right [expr {max($nearest_right, $sx)}]
    }
  }
  set ends {}
  if {$nearest_left - $x0 > $end_distance} {
    lappend ends [expr {$x0 + $end_inset}]
  }
  if {$x1 - $nearest_right > $end_distance} {
    lappend ends [expr {$x1 - $end_inset}]
  }
  foreach x $ends {
    set covered 0
    foreach cover $m8_covers {
      lassign $cover cover_net cx0 cy0 cx1 cy1
      if {$cover_net eq $net_name && $x >= $cx0 && $x <= $cx1 && $y >= $cy0 && $y <= $cy1} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      incr uncovered
      continue
    }
    if {![dict exists $rail_wires $net_name]} {
      dict set rail_wires $net_name [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    }
    foreach piece [dict get $template $net_name] {
      if {[llength $piece] == 3} {
        lassign $piece layer width height
        odb::dbSBox_create [dict get $rail_wires $net_name] $layer [expr {$x - $width / 2}] [expr {$y - $height / 2}] \
          [expr {$x + $width - $width / 2}] [expr {$y + $height - $height / 2}] DRCFILL
      } else {
        odb::dbSBox_create [dict get $rail_wires $net_name] $piece $x $y STRIPE
      }
    }
    incr added
  }
}
puts "grid: $added stacks added at rail ends, $uncovered ends without M8 above them"
