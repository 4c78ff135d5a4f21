# Check faults

# Each fault writes a copy of a stage database with one defect that a check must catch.
source [file dirname [info script]]/scan_chains.tcl
read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]
set fault $::env(FAULT)
puts "fault $fault"

switch $fault {
  turned_macro {
    # Turn LS0 so that its pins face the core edge instead of the channel
    set inst [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] *u_line_store_0*u_macro] 0]
    set inst [$block findInst $inst]
    set location [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setOrient R270
    $inst setLocation {*}$location
    $inst setPlacementStatus FIRM
  }
  moved_macro {
    # Move LS1 down onto LS0 and off the manufacturing grid
    set inst [$block findInst u_core.u_line_store_1.u_sram.u_macro]
    set location [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setLocation [lindex $location 0] [expr {[lindex $location 1] - 100003}]
    $inst setPlacementStatus FIRM
  }
  grown_die {
    # Grow the die by one site on the east side
    set die [$block getDieArea]
    $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 480}] [$die yMax]]
  }
  stacked_cells {
    # Put one flop on top of another
    set flops [lmap inst [$block getInsts] {expr {[is_scan_flop $inst] ? $inst : [continue]}}]
    set first [lindex $flops 0]
    set second [lindex $flops 1]
    $second setLocation {*}[$first getLocation]
  }
  swapped_pads {
    # Swap the first two west pads
    set first [$block findInst pad_adc0_data_0]
    set second [$block findInst pad_adc0_data_1]
    set status [$first getPlacementStatus]
    set first_location [$first getLocation]
    set second_location [$second getLocation]
    $first setPlacementStatus PLACED
    $second setPlacementStatus PLACED
    $first setLocation {*}$second_location
    $second setLocation {*}$first_location
    $first setPlacementStatus $status
    $second setPlacementStatus $status
  }
  short_chain {
    # End chain 0 halfway, leaving the rest of its flops off the chains
    set elements [trace_chain 0]
    set middle [lindex $elements [expr {[llength $elements] / 2}]]
    set pad_input [[$block findInst pad_scan_out_0] findITerm c2p]
    $pad_input disconnect
    $pad_input connect [[$middle findITerm Q] getNet]
  }
  lost_sram_vias {
    # Remove the Metal4 to Metal5 vias over LS0, cutting its supply pins off the grid
    set inst [$block findInst u_core.u_line_store_0.u_sram.u_macro]
    set box [$inst getBBox]
    foreach net {VDD VSS} {
      foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire isVia] && [$wire getBlockVia] ne "NULL" && [string match via4_5* [[$wire getBlockVia] getName]] && \
              [$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax] && [$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax]} {
            odb::dbSBox_destroy $wire
          }
        }
      }
    }
  }
  unfed_rail {
    # Remove the vias from a mid-core VSS rail to the straps over 300 um of its length
    set core [$block getCoreArea]
    set y_mid [expr {([$core yMin] + [$core yMax]) / 2}]
    set x_low [expr {([$core xMin] + [$core xMax]) / 2}]
    set x_high [expr {$x_low + 300000}]
    set rail_y {}
    foreach swire [[$block findNet VSS] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [$wire getWireShapeType] eq "FOLLOWPIN" && [$wire yMin] >= $y_mid && \
            [$wire xMin] < $x_low && [$wire xMax] > $x_high && ($rail_y eq "" || [$wire yMin] < [lindex $rail_y 0])} {
          set rail_y [list [$wire yMin] [$wire yMax]]
        }
      }
    }
    lassign $rail_y y_low y_high
    foreach swire [[$block findNet VSS] getSWires] {
      foreach wire [$swire getWires] {
        set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
        set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
        if {[$wire isVia] && $y >= $y_low && $y <= $y_high && $x > $x_low && $x < $x_high} {
          odb::dbSBox_destroy $wire
        }
      }
    }
  }
  open_supply_pin {
    # Disconnect the ground pin of one SRAM
    [[$block findInst u_core.u_line_store_0.u_sram.u_macro] findITerm VSS!] disconnect
  }
  default {
    error "unknown fault $fault"
  }
}

write_db $::env(FAULT_OUTPUT)
