# SRAM supply cuts

read_db $::env(SUPPLY_DB)
set block [ord::get_db_block]
set cut_layer V4

# Collect the supply pin shapes of every SRAM on M4
set pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set transform [$inst getTransform]
  foreach mterm [[$inst getMaster] getMTerms] {
    set type [$mterm getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M4"} {
          continue
        }
        set rect [$box getBox]
        $transform apply $rect
        lappend pins [list [$inst getName] [$mterm getName] \
          [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
}
if {[llength $pins] == 0} {
  error "no SRAM has a supply pin on M4"
}
puts "sram_supply_cuts: [llength $pins] M4 supply pin shapes on SRAMs"

# Count the cuts of each supply net that land inside a pin shape
set count {}
set joined {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set cuts {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      foreach shape [$sbox getViaBoxes] {
        if {[[$shape getTechLayer] getName] eq $cut_layer} {
          lappend cuts [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }
  puts "sram_supply_cuts: $net_name has [llength $cuts] $cut_layer cuts"
  foreach cut $cuts {
    lassign $cut x0 y0 x1 y1
    foreach pin $pins {
      lassign $pin inst term px0 py0 px1 py1
      if {$term ne $net_name} {
        continue
      }
      if {$x0 >= $px0 && $x1 <= $px1 && $y0 >= $py0 && $y1 <= $py1} {
        dict incr count "$inst $term"
        dict set joined $pin 1
        break
      }
    }
  }
}

# Report each SRAM with its pin count and cuts
foreach inst [lsort -unique [lmap pin $pins {lindex $pin 0}]] {
  set line [format "%-26s" $inst]
  foreach net_name {VDD VSS} {
    set shapes [lsearch -all -inline -index 1 [lsearch -all -inline -index 0 $pins $inst] $net_name]
    set reached [llength [lmap pin $shapes {expr {[dict exists $joined $pin] ? 1 : [continue]}}]]
    set number [expr {[dict exists $count "$inst $net_name"] ? [dict get $count "$inst $net_name"] : 0}]
    append line [format "  %s %3d of %3d pin shapes, %4d cuts" $net_name $reached [llength $shapes] $number]
  }
  puts "sram_supply_cuts: $line"
}
