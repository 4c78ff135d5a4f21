# Power grid

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/stage_checks.tcl
set start [clock seconds]

read_stage $::env(STAGE_INPUT)
set block [ord::get_db_block]
global_connect

# Core grid
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths 5.0 -spacings 2.0 -core_offsets 4.5
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# Upright SRAM grid
# An upright SRAM's supply pins are Metal4 lines, 2.81 um wide, across the macro. Metal5 straps lie on
# each line and TopMetal1 crosses them. The lines repeat every 11.24 um per net in the lower and upper
# halves, with eight irregular ones between. Offsets count from the macro's lower edge, and the pattern
# is the same for R90 and R270.
define_pdn_grid -name sram_upright_grid -macro -cells $::env(SRAM) -orient {R90 R270} -grid_over_boundary
add_pdn_stripe -grid sram_upright_grid -layer Metal5 -width 2.81 -spacing 2.81 -pitch 11.24 -offset 4.26 \
  -number_of_straps 32 -starts_with POWER
add_pdn_stripe -grid sram_upright_grid -layer Metal5 -width 2.81 -spacing 2.34 -pitch 10.3 -offset 372.81 \
  -number_of_straps 2 -starts_with GROUND
add_pdn_stripe -grid sram_upright_grid -layer Metal5 -width 2.81 -spacing 2.34 -pitch 10.3 -offset 393.41 \
  -number_of_straps 2 -starts_with POWER
add_pdn_stripe -grid sram_upright_grid -layer Metal5 -width 2.81 -spacing 2.81 -pitch 11.24 -offset 423.35 \
  -number_of_straps 32 -starts_with GROUND
add_pdn_connect -grid sram_upright_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_upright_grid -layers {Metal5 TopMetal1}

# Lying SRAM grid
# Lying along the south or north edge, the Metal4 supply lines run up the macro and Metal5 straps
# cross them. VDD! reaches only the 38.8 um next to the pin edge and VDDARRAY! the rest, with a
# gap of 6.6 um between, so no VDD strap lies in that gap for R0 or MX.
define_pdn_grid -name sram_lying_grid -macro -cells $::env(SRAM) -orient {R0 MX} -grid_over_boundary
add_pdn_stripe -grid sram_lying_grid -layer Metal5 -width 6.0 -spacing 24.0 -pitch 60.0 -offset 10.0 \
  -number_of_straps 3 -starts_with POWER
add_pdn_connect -grid sram_lying_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_lying_grid -layers {Metal5 TopMetal1}

pdngen

# Find a net's ring segment on one side of the core
proc ring_segment {net side} {
  set core [[ord::get_db_block] getCoreArea]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "RING"} {
        continue
      }
      set vertical [expr {[$box getDY] > [$box getDX]}]
      switch $side {
        west {set found [expr {$vertical && [$box xMax] <= [$core xMin]}]}
        east {set found [expr {$vertical && [$box xMin] >= [$core xMax]}]}
        south {set found [expr {!$vertical && [$box yMax] <= [$core yMin]}]}
        north {set found [expr {!$vertical && [$box yMin] >= [$core yMax]}]}
      }
      if {$found} {
        return $box
      }
    }
  }
  error "[$net getName] has no ring segment on the $side side"
}

# Find the widest span of a strap that keeps clear of the other net's shapes on its layer
# Spans run along x for a north or south strap and along y for a west or east one. The other net's
# core stripes reach out to the outer ring, so a strap must pass between them.
proc clear_span {other layer along low high across_low across_high clearance} {
  set blocked {}
  foreach swire [$other getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
        continue
      }
      if {$along eq "x"} {
        lassign [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] from to side_low side_high
      } else {
        lassign [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]] from to side_low side_high
      }
      if {$side_high < $across_low || $side_low > $across_high} {
        continue
      }
      lappend blocked [list [expr {$from - $clearance}] [expr {$to + $clearance}]]
    }
  }
  set best [list $low $low]
  set cursor $low
  foreach span [lsort -integer -index 0 $blocked] {
    lassign $span from to
    if {$from > $cursor && min($from, $high) - $cursor > [lindex $best 1] - [lindex $best 0]} {
      set best [list $cursor [expr {min($from, $high)}]]
    }
    set cursor [expr {max($cursor, $to)}]
  }
  if {$high - $cursor > [lindex $best 1] - [lindex $best 0]} {
    set best [list $cursor $high]
  }
  return $best
}

# Return the spans of a net's shapes and vias on one layer that cross a range
# Spans run along x or y as in clear_span, for shapes that overlap the range across_low to across_high
# on the other axis. A via counts with its whole box where one of its layers is the given one.
proc net_spans {net layer along across_low across_high} {
  set spans {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        if {[[$via getTopLayer] getName] ne $layer && [[$via getBottomLayer] getName] ne $layer} {
          continue
        }
      } elseif {[[$box getTechLayer] getName] ne $layer} {
        continue
      }
      if {$along eq "x"} {
        lassign [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] from to side_low side_high
      } else {
        lassign [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]] from to side_low side_high
      }
      if {$side_high <= $across_low || $side_low >= $across_high} {
        continue
      }
      lappend spans [list $from $to]
    }
  }
  return $spans
}

# Return the boxes of a net's vias up to one layer, grown by a clearance
proc via_boxes {net top_layer clearance} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
      if {[[$via getTopLayer] getName] ne $top_layer} {
        continue
      }
      lappend boxes [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
        [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
    }
  }
  return $boxes
}

# Join a supply pad to its ring
# The pad's vdd rail lies 141.5 um into the pad on TopMetal2, its vss rail 160 um in on Metal5 and
# TopMetal1. VDD is the outer ring, so each strap takes a layer that crosses the other ring on another
# layer, and vias join it to its own ring. The join spans up to 40 um between the other net's
# stripes, and its vias keep clear of the grid's own. The kit requires a slit in any Metal5,
# TopMetal1 or TopMetal2 shape wider than 30 um in both directions (rule Slt.c), so the span is laid
# as straps of at most 26 um, side by side with 4 um between them, which keeps the metal under that
# width without slits. Returns the layer, the strap widths and the via count.
proc link_pad {pad_name} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set core [$block getCoreArea]
  set pad [$block findInst $pad_name]
  set box [$pad getBBox]
  set power [string match pad_vdd_* $pad_name]
  set net [$block findNet [expr {$power ? "VDD" : "VSS"}]]
  set other [$block findNet [expr {$power ? "VSS" : "VDD"}]]
  set depth [ord::microns_to_dbu [expr {$power ? 141.5 : 160.0}]]
  set half [ord::microns_to_dbu 20.0]
  set clearance [ord::microns_to_dbu 3.0]
  if {[$box xMax] <= [$core xMin]} {
    set side west
  } elseif {[$box xMin] >= [$core xMax]} {
    set side east
  } elseif {[$box yMax] <= [$core yMin]} {
    set side south
  } else {
    set side north
  }
  set ring [ring_segment $net $side]
  set across [expr {$side in {west east}}]
  if {$across} {
    set layer [expr {$power ? "TopMetal2" : "Metal5"}]
    set via [expr {$power ? "TopVia2EWNS" : "TopVia1EWNS"}]
    if {$side eq "west"} {
      lassign [list [expr {[$box xMin] + $depth}] [$ring xMax]] x1 x2
    } else {
      lassign [list [$ring xMin] [expr {[$box xMax] - $depth}]] x1 x2
    }
    set center [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [clear_span $other $layer y [expr {$center - 2 * $half}] [expr {$center + 2 * $half}] $x1 $x2 $clearance] y1 y2
    set middle [expr {($y1 + $y2) / 2}]
    set y1 [expr {max($y1, $middle - $half)}]
    set y2 [expr {min($y2, $middle + $half)}]
  } else {
    set layer [expr {$power ? "TopMetal2" : "TopMetal1"}]
    set via [expr {$power ? "" : "TopVia2EWNS"}]
    if {$side eq "south"} {
      lassign [list [expr {[$box yMin] + $depth}] [$ring yMax]] y1 y2
    } else {
      lassign [list [$ring yMin] [expr {[$box yMax] - $depth}]] y1 y2
    }
    lassign [clear_span $other $layer x [$box xMin] [$box xMax] $y1 $y2 $clearance] x1 x2
    set middle [expr {($x1 + $x2) / 2}]
    set x1 [expr {max($x1, $middle - $half)}]
    set x2 [expr {min($x2, $middle + $half)}]
  }
  set span [expr {$across ? $y2 - $y1 : $x2 - $x1}]
  if {$span < [ord::microns_to_dbu 10.0]} {
    error "$pad_name has no clear span of 10 um for its strap on $layer"
  }
  # Lay the span as one strap of at most 26 um, or as two with a gap of 4 um between them that no
  # shape of the net's own on the layer enters, so that no notch narrower than the layer's spacing
  # forms beside the gap. The gap lies as near the middle as the own shapes allow.
  set gap [ord::microns_to_dbu 4.0]
  set widest [ord::microns_to_dbu 26.0]
  set low [expr {$across ? $y1 : $x1}]
  set high [expr {$across ? $y2 : $x2}]
  if {$span <= $widest} {
    set cuts {}
  } elseif {$span <= 2 * $widest + $gap} {
    set first [expr {$high - $gap - $widest}]
    set last [expr {$low + $widest}]
    set middle [expr {($low + $high - $gap) / 2 / 5 * 5}]
    if {$across} {
      set own [net_spans $net $layer y $x1 $x2]
    } else {
      set own [net_spans $net $layer x $y1 $y2]
    }
    # A shape across the whole span, such as the ring segment, closes the gap's end and is left out
    set crossing {}
    foreach span_own $own {
      lassign $span_own from to
      if {$from > $low || $to < $high} {
        lappend crossing $span_own
      }
    }
    set own $crossing
    set candidates [list $middle]
    foreach span_own $own {
      lassign $span_own from to
      lappend candidates $to [expr {$from - $gap}]
    }
    set best ""
    foreach candidate $candidates {
      if {$candidate < $first || $candidate > $last} {
        continue
      }
      set free 1
      foreach span_own $own {
        lassign $span_own from to
        if {$from < $candidate + $gap && $to > $candidate} {
          set free 0
          break
        }
      }
      if {$free && ($best eq "" || abs($candidate - $middle) < abs($best - $middle))} {
        set best $candidate
      }
    }
    if {$best eq ""} {
      error "$pad_name has no place for a 4 um gap between its straps on $layer"
    }
    set cuts [list $best]
  } else {
    error "$pad_name spans [ord::dbu_to_microns $span] um, more than two straps of 26 um"
  }
  set straps {}
  set widths {}
  set from $low
  foreach cut [concat $cuts [list $high]] {
    if {$across} {
      lappend straps [list $x1 $from $x2 $cut]
    } else {
      lappend straps [list $from $y1 $cut $y2]
    }
    lappend widths [ord::dbu_to_microns [expr {$cut - $from}]]
    set from [expr {$cut + $gap}]
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set vias 0
  if {$via ne ""} {
    set margin [ord::microns_to_dbu [expr {$via eq "TopVia2EWNS" ? 0.95 : 0.75}]]
    set pitch [ord::microns_to_dbu [expr {$via eq "TopVia2EWNS" ? 1.96 : 0.84}]]
    set taken [via_boxes $net [[[$tech findVia $via] getTopLayer] getName] [ord::microns_to_dbu 1.0]]
  }
  foreach strap $straps {
    lassign $strap sx1 sy1 sx2 sy2
    odb::dbSBox_create $swire [$tech findLayer $layer] $sx1 $sy1 $sx2 $sy2 STRIPE
    if {$via eq ""} {
      continue
    }
    set sx1 [expr {max($sx1, [$ring xMin]) + $margin}]
    set sx2 [expr {min($sx2, [$ring xMax]) - $margin}]
    set sy1 [expr {max($sy1, [$ring yMin]) + $margin}]
    set sy2 [expr {min($sy2, [$ring yMax]) - $margin}]
    for {set x $sx1} {$x <= $sx2} {incr x $pitch} {
      for {set y $sy1} {$y <= $sy2} {incr y $pitch} {
        set free 1
        foreach other_via $taken {
          lassign $other_via a b c d
          if {$x + $margin > $a && $x - $margin < $c && $y + $margin > $b && $y - $margin < $d} {
            set free 0
            break
          }
        }
        if {$free} {
          odb::dbSBox_create $swire [$tech findVia $via] [expr {$x / 5 * 5}] [expr {$y / 5 * 5}] STRIPE
          incr vias
        }
      }
    }
  }
  return [list $layer $widths $vias]
}

# Join the rings to the core supply pads
foreach pad {pad_vdd_west pad_vss_west pad_vdd_north pad_vss_north pad_vdd_south pad_vss_south} {
  lassign [link_pad $pad] layer widths vias
  puts [format "linked %s on %s, straps %s um wide, with %d vias" $pad $layer [join $widths " and "] $vias]
}

# Check the supplies
# Cells are not placed yet, so the grid is checked as a floorplan here and in full after placement.
set failures [check_supplies -floorplanning]
if {$failures} {
  error "power grid has $failures failing checks"
}

write_stage $::env(STAGE_OUTPUT)
report_runtime pdn $start
