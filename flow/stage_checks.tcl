# Stage checks

# Check both supply nets and every supply pin, and return the number of failures
# With -floorplanning the grid check passes over cells that are not placed yet.
proc check_supplies {args} {
  set block [ord::get_db_block]
  set failures 0
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$args} message]} {
      puts "FAIL power grid $net: $message"
      incr failures
    } else {
      puts "pass power grid $net"
    }
  }
  set open_pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "FAIL open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr open_pins
      }
    }
  }
  if {$open_pins} {
    incr failures
  } else {
    puts "pass every supply pin connected"
  }
  incr failures [check_rail_feeds]
  return $failures
}

# Check that every row's supply rails are fed from the straps along the row, and return the number of failures
# A rail's vias to the straps stand one stripe pitch (75.6 um) apart. A stretch of a row over 120 um
# from its nearest via, counted between vias and from the row's ends, means at least one via is
# missing; pdngen drops them silently where the via stack would reach into a macro's halo. Rails
# drawn past the rows, to the core ring, carry no cells and are not judged.
proc check_rail_feeds {{max_gap_um 120.0}} {
  set block [ord::get_db_block]
  set max_gap [ord::microns_to_dbu $max_gap_um]
  set failures 0
  set rails {}
  set feeds {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          if {[[$via getBottomLayer] getName] eq "Metal1"} {
            dict lappend feeds [expr {([$box yMin] + [$box yMax]) / 2}] [list $net_name [expr {([$box xMin] + [$box xMax]) / 2}]]
          }
        } elseif {[$box getWireShapeType] eq "FOLLOWPIN"} {
          dict set rails [expr {([$box yMin] + [$box yMax]) / 2}] $net_name
        }
      }
    }
  }
  foreach net_name {VDD VSS} {
    dict set bad $net_name 0
    dict set worst $net_name {-1 0 0}
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    foreach y [list [$box yMin] [$box yMax]] {
      if {![dict exists $rails $y]} {
        puts "FAIL rail feeds: row [$row getName] has no rail at y [ord::dbu_to_microns $y] um"
        incr failures
        continue
      }
      set net_name [dict get $rails $y]
      set xs {}
      if {[dict exists $feeds $y]} {
        foreach feed [dict get $feeds $y] {
          if {[lindex $feed 0] eq $net_name} {
            lappend xs [lindex $feed 1]
          }
        }
      }
      set points [list [$box xMin]]
      foreach x [lsort -integer $xs] {
        if {$x > [$box xMin] && $x < [$box xMax]} {
          lappend points $x
        }
      }
      lappend points [$box xMax]
      set gap 0
      set at 0
      for {set i 1} {$i < [llength $points]} {incr i} {
        set step [expr {[lindex $points $i] - [lindex $points $i-1]}]
        if {$step > $gap} {
          set gap $step
          set at [lindex $points $i-1]
        }
      }
      if {$gap > $max_gap} {
        dict incr bad $net_name
      }
      if {$gap > [lindex [dict get $worst $net_name] 0]} {
        dict set worst $net_name [list $gap $at $y]
      }
    }
  }
  foreach net_name {VDD VSS} {
    lassign [dict get $worst $net_name] gap x y
    set where [format "%.1f um from (%.2f, %.2f)" [ord::dbu_to_microns $gap] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    if {[dict get $bad $net_name]} {
      puts "FAIL rail feeds $net_name: [dict get $bad $net_name] row rails with more than $max_gap_um um between vias to the straps, worst $where"
      incr failures
    } else {
      puts "pass rail feeds $net_name: longest stretch of a row rail between vias $where"
    }
  }
  return $failures
}

# Check that every instance sits legally, and return 1 on failure
proc check_legal {} {
  if {[catch {check_placement -verbose} message]} {
    puts "FAIL check_placement: $message"
    return 1
  }
  puts "pass check_placement"
  return 0
}

# Count the markers in a detailed router's report
proc count_markers {report} {
  set markers 0
  if {[file exists $report]} {
    set channel [open $report]
    foreach line [split [read $channel] "\n"] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr markers
      }
    }
    close $channel
  }
  return $markers
}

# Check a routed layout, and return the number of failures
proc check_routed {} {
  set failures [check_legal]
  incr failures [check_supplies]
  if {![design_is_routed]} {
    puts "FAIL nets left unrouted"
    incr failures
  }
  return $failures
}
