# Write the windows that the strap DRC check clips out of the GDS, one for each core supply pad
# A window is the box of the pad's straps to its ring, grown by WINDOW_MARGIN um (40 by default) on
# every side, so that the straps, their vias and their joins to the pad rail and the ring lie well
# inside it. The straps are the net's stripe shapes that start inside the pad and are at least 10 um
# long on each side; the grid's short Metal5 stubs beside the SRAMs are not.
# Fails where a core supply pad has no strap or where no core supply pad is found.
#
# Usage: CHECK_DB=odb WINDOW_FILE=csv [WINDOW_MARGIN=um] openroad -exit scripts/strap_windows.tcl

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set margin [ord::microns_to_dbu [expr {[info exists ::env(WINDOW_MARGIN)] ? $::env(WINDOW_MARGIN) : 40.0}]]
set least [ord::microns_to_dbu 10.0]
set rows {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^pad_v(dd|ss)_[a-z]+$} $name -> kind]} {
    continue
  }
  set net [$block findNet [string toupper "v$kind"]]
  set pad [$inst getBBox]
  set found 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} {
        continue
      }
      if {[$box getDX] < $least || [$box getDY] < $least} {
        continue
      }
      if {[$box xMax] <= [$pad xMin] || [$box xMin] >= [$pad xMax] || [$box yMax] <= [$pad yMin] || [$box yMin] >= [$pad yMax]} {
        continue
      }
      if {!$found} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
      } else {
        lassign [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
          [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]] x1 y1 x2 y2
      }
      incr found
    }
  }
  if {!$found} {
    error "$name has no strap to its ring"
  }
  lappend rows [format "%s,%.3f,%.3f,%.3f,%.3f,%d" $name [ord::dbu_to_microns [expr {$x1 - $margin}]] \
    [ord::dbu_to_microns [expr {$y1 - $margin}]] [ord::dbu_to_microns [expr {$x2 + $margin}]] \
    [ord::dbu_to_microns [expr {$y2 + $margin}]] $found]
}
if {![llength $rows]} {
  error "no core supply pad (pad_vdd_* or pad_vss_*) in $::env(CHECK_DB)"
}
set out [open $::env(WINDOW_FILE) w]
puts $out "pad,x1,y1,x2,y2,straps"
foreach row [lsort $rows] {
  puts $out $row
  puts "window $row"
}
close $out
