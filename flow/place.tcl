# Placement repair and legalization

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan_chains.tcl
source $::env(FLOW_DIR)/stage_checks.tcl
set start [clock seconds]

# Return the pad cell that drives or is driven by a port's net
proc pad_of {net} {
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  error "net [$net getName] reaches no pad cell"
}

# Return the registers that a net feeds, through buffers
proc register_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      lappend found {*}[register_loads [[$inst findITerm X] getNet]]
    } elseif {[[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  return $found
}

# Return the point just inside the core nearest a pad, moved clear of any SRAM in the way
proc inner_point {core pad_box x y srams margin} {
  set x [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - $margin)}]
  set y [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - $margin)}]
  set reach [ord::microns_to_dbu [expr {$::env(MACRO_HALO) + $::env(MACRO_PIN_KEEPOUT)}]]
  foreach sram $srams {
    set box [$sram getBBox]
    if {$x < [$box xMin] - $reach || $x > [$box xMax] + $reach || $y < [$box yMin] - $reach || $y > [$box yMax] + $reach} {
      continue
    }
    if {[$pad_box xMax] <= [$core xMin]} {
      set x [expr {[$box xMax] + $reach}]
    } elseif {[$pad_box xMin] >= [$core xMax]} {
      set x [expr {[$box xMin] - $reach}]
    } elseif {[$pad_box yMax] <= [$core yMin]} {
      set y [expr {[$box yMax] + $reach}]
    } else {
      set y [expr {[$box yMin] - $reach}]
    }
  }
  return [list $x $y]
}

# Return the point in front of an SRAM pin, a distance out from the macro edge
proc pin_front {sram iterm distance} {
  set box [$sram getBBox]
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  switch [$sram getOrient] {
    R90 {set x [expr {[$box xMax] + $distance}]}
    R270 {set x [expr {[$box xMin] - $distance}]}
    R0 {set y [expr {[$box yMin] - $distance}]}
    MX {set y [expr {[$box yMax] + $distance}]}
  }
  return [list $x $y]
}

# Move a placed cell to a point, leaving the legalizer to find its site
proc pull_cell {inst x y} {
  if {[$inst getPlacementStatus] ni {PLACED SUGGESTED}} {
    return
  }
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
}

# Continue in a fresh session
# The resizer keeps state from timing-driven global placement, and netlist edits made after it in the
# same session stop repair_design (ORD-2018), so global placement writes its own database.
read_stage $::env(STAGE_INPUT)
read_sdc $::env(FUNC_SDC)
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Keep the forwarded clock's wire, as in global placement
set_dont_touch [get_nets -of_objects [get_pins pad_out_clk/c2p]]

# Pull the port and SRAM registers to their pins
# The ADC capture registers go to the core edge in front of their pads, and the cells on each SRAM's
# read and write data pins go to the pin, so that these wires stay short and their hold and load are
# set by the cells, not by the placement. The legalizer then finds each one a site nearby.
set core [$block getCoreArea]
set srams [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set pulled_adc 0
foreach bterm [$block getBTerms] {
  if {![string match adc* [$bterm getName]]} {
    continue
  }
  set pad [pad_of [$bterm getNet]]
  set pad_box [$pad getBBox]
  set target [inner_point $core $pad_box [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}] \
    [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}] $srams [ord::microns_to_dbu 12.0]]
  foreach load [register_loads [[$pad findITerm p2c] getNet]] {
    pull_cell $load {*}$target
    incr pulled_adc
  }
}
set pulled_sram 0
set pulled_tie 0
foreach sram $srams {
  foreach iterm [$sram getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL"} {
      continue
    }

    # Pull each SRAM tie cell to its pin
    # Global placement left half of them over 50 um from their pins and some 600 um away, and such a
    # long constant net into an SRAM gate came within 3% of the antenna limit in release 1.0.
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      if {[llength [[$iterm getNet] getITerms]] == 2} {
        pull_cell [$driver getInst] {*}[pin_front $sram $iterm [ord::microns_to_dbu [expr {$::env(MACRO_HALO) + 4.0}]]]
        incr pulled_tie
      }
      continue
    }
    if {![regexp {^A_D(OUT|IN)\[} $pin]} {
      continue
    }
    set target [pin_front $sram $iterm [ord::microns_to_dbu [expr {$::env(MACRO_HALO) + 4.0}]]]
    if {[string match A_DOUT* $pin]} {
      set cells [lmap load [[$iterm getNet] getITerms] {expr {[$load isInputSignal] ? [$load getInst] : [continue]}}]
    } else {
      set driver [[$iterm getNet] getFirstOutput]
      set cells [expr {$driver ne "NULL" && [llength [[$iterm getNet] getITerms]] == 2 ? [list [$driver getInst]] : {}}]
    }
    foreach cell $cells {
      if {[[$cell getMaster] isBlock]} {
        continue
      }
      pull_cell $cell {*}$target
      incr pulled_sram
    }
  }
}
puts "pulled $pulled_adc ADC capture registers to their pads, $pulled_sram cells to SRAM data pins and $pulled_tie tie cells to SRAM pins"

# Reorder the scan chains by location
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  lassign [restitch_chain $chain [ord::microns_to_dbu $::env(SCAN_BAND)]] before after
  puts [format "scan chain %d: %.0f um of hops in name order, %.0f um by location" $chain $before $after]
}
puts "removed [remove_idle_buffers] buffers left without loads"

# Repair slew, capacitance and fanout
# The functional constraints hold scan_en and test_mode by case analysis, and repair_design passes
# over constant nets, which would leave the scan enable unbuffered on every flop. Free them for the repair.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Legalize
# The partial blockages in the SRAM pin channels only steer global placement. The legalizer would
# take them as hard and strand the SRAM tie cells, so they are removed first.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}
detailed_placement

# Repair again where legalization stretched a wire
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
detailed_placement
global_connect

# Check the placement
set failures [check_legal]
incr failures [check_supplies]
if {$failures} {
  error "placement has $failures failing checks"
}

# Report area and timing at the slow corner
estimate_parasitics -placement
set report [open $::env(PLACE_REPORT) w]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match CORE* [$master getType]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set lines {}
lappend lines [format "standard cells        %8d  %12.1f um2" $cells $cell_area]
lappend lines [format "SRAMs                           %12.1f um2" $macro_area]
lappend lines [format "core                            %12.1f um2" $core_area]
lappend lines [format "utilization                     %12.2f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
lappend lines [format "setup WNS (slow)                %12.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
lappend lines [format "setup TNS (slow)                %12.3f ns" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_stage $::env(STAGE_OUTPUT)
report_runtime place $start
