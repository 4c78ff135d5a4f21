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

# Return each macro input pin's own cumulative area ratio from its LEF, as master/pin
# check_antennas leaves out the metal inside a macro behind its pin, which the LEF states as
# ANTENNAMAXAREACAR. An SRAM address pin carries up to 70 of the limit of 200 that way. A pin with
# figures on several layers keeps the highest, which bounds its metal on every layer.
proc read_macro_ratios {lefs} {
  set ratios {}
  foreach lef $lefs {
    set channel [open $lef]
    set macro ""
    set pin ""
    set number 0
    while {[gets $channel line] >= 0} {
      incr number
      set words [regexp -all -inline {\S+} $line]
      switch -- [lindex $words 0] {
        MACRO { set macro [lindex $words 1] }
        PIN { set pin [lindex $words 1] }
        ANTENNAMAXAREACAR {
          if {[llength $words] != 5 || ![string is double -strict [lindex $words 1]] ||
              [lindex $words 2] ne "LAYER" || [lindex $words 4] ne ";" || $macro eq "" || $pin eq ""} {
            close $channel
            error "macro antenna figures: $lef line $number not understood: $line"
          }
          set key $macro/$pin
          if {![dict exists $ratios $key] || [lindex $words 1] > [dict get $ratios $key]} {
            dict set ratios $key [lindex $words 1]
          }
        }
      }
    }
    close $channel
  }
  if {![dict size $ratios]} {
    error "macro antenna figures: no ANTENNAMAXAREACAR in $lefs"
  }
  return $ratios
}

# Return the highest antenna ratio in a verbose check_antennas report as a fraction of its limit
# The report gives every gate of every net with each ratio on the LEF figures and the limit that
# applies to it. A limit of zero means that the rule does not apply on that layer. A macro pin's
# cumulative area ratios take its own ratio from macro_ratios (read_macro_ratios) on top. Each gate
# pin's highest fraction is kept in ::antenna_pin_ratios for the repair loop, and without the macro's
# own ratio in ::antenna_pin_routed_ratios.
proc read_antenna_report {report {macro_ratios {}}} {
  set ::antenna_pin_ratios {}
  set ::antenna_pin_routed_ratios {}
  set channel [open $report]
  set worst [list 0.0 "" "" "" ""]
  set net ""
  set pin ""
  set inside 0.0
  set layer ""
  set ratio ""
  set ratios 0
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    switch -glob -- $line {
      "" {}
      "Required ratio:*" {
        if {[scan $line "Required ratio: %f (%\[^)\])" limit rule] != 2 || $ratio eq "" || $pin eq ""} {
          close $channel
          error "antenna report $report: limit line not understood at net $net: $line"
        }
        if {$limit > 0} {
          set routed [expr {$ratio / $limit}]
          if {$rule eq "Cumulative area"} {
            set ratio [expr {$ratio + $inside}]
          }
          if {$ratio / $limit > [lindex $worst 0]} {
            set worst [list [expr {$ratio / $limit}] $net $pin $layer $rule]
          }
          if {![dict exists $::antenna_pin_ratios $pin] || $ratio / $limit > [dict get $::antenna_pin_ratios $pin]} {
            dict set ::antenna_pin_ratios $pin [expr {$ratio / $limit}]
          }
          if {![dict exists $::antenna_pin_routed_ratios $pin] || $routed > [dict get $::antenna_pin_routed_ratios $pin]} {
            dict set ::antenna_pin_routed_ratios $pin $routed
          }
        }
        set ratio ""
        incr ratios
      }
      "*area ratio:*" {
        if {[scan [string range $line [string first ":" $line]+1 end] %f ratio] != 1} {
          close $channel
          error "antenna report $report: ratio line not understood at net $net: $line"
        }
      }
      "Net: *" {
        set net [string range $line 5 end]
        set pin ""
      }
      "Pin: *" {
        set words [regexp -all -inline {\S+} [string range $line 4 end]]
        set pin [lindex $words 0]
        set key [string trim [lindex $words 1] ()]/[string map {\\ ""} [lindex [split $pin /] end]]
        set inside [expr {[dict exists $macro_ratios $key] ? [dict get $macro_ratios $key] : 0.0}]
      }
      "Layer: *" {
        set layer [string range $line 7 end]
      }
      default {
        close $channel
        error "antenna report $report: line not understood: $line"
      }
    }
  }
  close $channel
  if {$ratios == 0} {
    error "antenna report $report lists no ratio"
  }
  return $worst
}

# Return the highest antenna ratio of the loaded database, with its net, pin, layer and rule
# The verbose report runs to some 170 MB at the top, so it is removed once read.
proc antenna_margin {report} {
  if {![info exists ::antenna_macro_ratios]} {
    set ::antenna_macro_ratios [read_macro_ratios $::env(ADDITIONAL_LEFS)]
  }
  check_antennas -verbose -report_file $report
  set worst [read_antenna_report $report $::antenna_macro_ratios]
  file delete $report
  return $worst
}

# Repair antennas with each area ratio limit lowered by a margin
# On detailed routes repair_antennas -ratio_margin left a net at 99.7% of its limit alone, so the
# limits themselves are lowered for the repair and put back after it.
proc repair_antennas_to_margin {margin args} {
  set saved {}
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {![$layer hasDefaultAntennaRule]} {
      continue
    }
    set rule [$layer getDefaultAntennaRule]
    lappend saved [list $rule [$rule getPAR] [$rule getCAR]]
    $rule setPAR [expr {[$rule getPAR] * (1.0 - $margin / 100.0)}]
    $rule setCAR [expr {[$rule getCAR] * (1.0 - $margin / 100.0)}]
  }
  set failed [catch {repair_antennas $::env(ANTENNA_DIODE) {*}$args} message]
  foreach item $saved {
    lassign $item rule par car
    $rule setPAR $par
    $rule setCAR $car
  }
  if {$failed} {
    error $message
  }
}

# Put a buffer with a larger gate in front of each of some gate pins, on a routed database
# A diode protects a gate only where the router joins it on the violating layer or below. The 1.1
# candidate's late stage put a hold cell (sg13g2_dlygate4sd3_1, 0.109 um2 of gate) on an input pad's net
# 249 um of Metal2 from the pad, and the router joined each new diode through Metal3, so the gate stayed
# at 145.6% of its limit through every pass. The buffer's input, 0.315 um2 (sg13g2_buf_4) or 0.725 um2
# (sg13g2_buf_8), takes the long wire in the gate's place and drives the gate over a short new net. The
# new cells alone are legalised, and the changed nets lose their routes for the router to draw again.
# The repair does not see a macro's own metal behind its pin, so such a pin gets a buffer too.
proc buffer_antenna_pins {pins} {
  set block [ord::get_db_block]
  global_route -start_incremental
  set changed {}
  set serial 0
  foreach inst [$block getInsts] {
    if {[string match antenna_buffer_* [$inst getName]]} {
      incr serial
    }
  }
  set added {}
  foreach pin $pins {
    set fraction [dict get $::antenna_pin_ratios $pin]
    set cell [expr {$fraction <= 2.5 ? "sg13g2_buf_4" : "sg13g2_buf_8"}]
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      error "antenna repair: no pin $pin in the database"
    }
    lappend changed [$iterm getNet]
    set box [$iterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set name antenna_buffer_[incr serial]
    insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -location [list $x $y] \
      -buffer_name $name -net_name ${name}_net
    set short [$iterm getNet]
    lappend changed $short
    lappend added [[[$short getFirstOutput] getInst] getName]
    puts [format "antenna repair: %s in front of %s at %.1f%% of its limit, %.1f%% on routed metal alone" \
      $cell $pin [expr {100.0 * $fraction}] [expr {100.0 * [dict get $::antenna_pin_routed_ratios $pin]}]]
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $added [$inst getName]] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach net $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
}

# Repair antennas to the margin on the detailed routes and route the repaired nets again
# A net that the router leaves just under a limit on the LEF figures can stand over it in the drawn
# layout, so the margin applies after the last detailed routing whether or not the plain check finds
# a violation. Each pass costs a detailed routing run, so it runs only where a net stands inside the
# margin, twice at most. With buffers allowed (the ECO routing steps), a gate pin that a diode pass
# left within 1% of its ratio gets a buffer in front instead (buffer_antenna_pins), and a third pass
# follows. So does a macro pin that stands inside the margin only with the macro's own metal, which
# the diode repair does not see. The route stage uses diodes alone: there the global routes'
# parasitics are still loaded, and the buffer step stopped with EST-0104 (inconsistent parasitics
# state) in the 1.1 candidate cand5. It leaves such macro pins to the ECO stage.
proc repair_antenna_margin {margin drc_report scratch {buffers 0}} {
  set previous {}
  set passes [expr {$buffers ? 3 : 2}]
  set bound [expr {1.0 - $margin / 100.0}]
  for {set pass 0} {$pass < $passes} {incr pass} {
    set worst [antenna_margin $scratch]
    puts [format "antenna margin pass %d: highest ratio %.1f%% of its limit (%s, %s, %s, %s)" \
      $pass [expr {100.0 * [lindex $worst 0]}] {*}[lrange $worst 1 end]]
    if {[lindex $worst 0] <= $bound} {
      return $worst
    }
    set stuck {}
    set routed_over 0
    dict for {pin fraction} $::antenna_pin_ratios {
      if {$fraction <= $bound} {
        continue
      }
      set routed [dict get $::antenna_pin_routed_ratios $pin]
      if {$routed > $bound} {
        incr routed_over
      }
      if {$routed <= $bound || ([dict exists $previous $pin] && $fraction >= 0.99 * [dict get $previous $pin])} {
        lappend stuck $pin
      }
    }
    set previous $::antenna_pin_ratios
    if {$buffers && [llength $stuck]} {
      buffer_antenna_pins $stuck
    } elseif {$routed_over} {
      repair_antennas_to_margin $margin
    } else {
      puts "antenna margin: [llength $stuck] macro pins inside the margin only with the macro's own metal, left to the ECO stage"
      return $worst
    }
    global_connect
    detailed_route -output_drc $drc_report -drc_report_iter_step 10 -verbose 1
  }
  return [antenna_margin $scratch]
}

# Format the highest antenna ratio for a stage report
proc antenna_margin_line {worst} {
  return [format "antenna ratio max   %7.1f%% of limit (%s, %s, %s, %s)" \
    [expr {100.0 * [lindex $worst 0]}] {*}[lrange $worst 1 end]]
}
