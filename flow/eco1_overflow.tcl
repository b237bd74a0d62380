# Global route overflow of the ECO's layout

# A global route of the whole finished layout, in a session that saves nothing, so that the
# ECO's layout is judged as release 1.0's global route stage was
source flow/common.tcl
open_stage eco1_2_repair
source $::env(RC_FILE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_TRUNK_LAYERS)
set congestion $reports_dir/congestion_eco1_2_repair.rpt
file delete $congestion
global_route -verbose -allow_congestion -congestion_iterations $::env(ROUTE_ITERATIONS) \
  -congestion_report_file $congestion

# Sum the overflow over the die and inside the crossbar region
# The router writes one entry for each gcell edge short of tracks, and no file when none is.
set scale [[ord::get_db_block] getDbUnitsPerMicron]
lassign [lmap v [lindex [band_boxes] 1] {expr {$v / double($scale)}}] x0 y0 x1 y1
set total 0
set edges 0
set inside 0
set inside_edges 0
if {[file exists $congestion]} {
  set text [open $congestion]
  while {[gets $text line] >= 0} {
    if {[regexp {congestion:(\d+)} $line -> tracks]} {
      continue
    }
    if {[regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> bx0 by0 bx1 by1]} {
      incr total $tracks
      incr edges
      if {$bx0 >= $x0 && $bx1 <= $x1 && $by0 >= $y0 && $by1 <= $y1} {
        incr inside $tracks
        incr inside_edges
      }
    }
  }
  close $text
}
set bound [expr {$edges >= 20000 ? "at least " : ""}]
set overflow [open $reports_dir/overflow_eco1_2_repair.txt w]
puts $overflow "overflow $bound$total tracks on $edges gcell edges"
puts $overflow [format "crossbar region %.1f %.1f %.1f %.1f um: overflow %s%d tracks on %d gcell edges" $x0 $y0 $x1 $y1 $bound $inside $inside_edges]
close $overflow
