# Shared stage setup

# Read a stage database with the slow corner views
proc read_stage {odb} {
  puts "read $odb"
  read_db $odb
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# Read a stage database with the slow and fast corner views
proc read_stage_corners {odb} {
  puts "read $odb"
  read_db $odb
  define_corners slow fast
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# Write a stage database and name it in the log
proc write_stage {odb} {
  puts "write $odb"
  write_db $odb
}

# Report the elapsed time of a stage
proc report_runtime {stage start} {
  set seconds [expr {[clock seconds] - $start}]
  puts [format "runtime %s: %d s" $stage $seconds]
}

# Move each port onto the pin named pad of the pad or bond cell on its net
# Only cells whose master matches the pattern count, and a port whose net reaches none keeps its pins.
proc pin_ports_on_pads {master_pattern layer_name} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  foreach bterm [$block getBTerms] {
    set pad_pin ""
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "pad" && [string match $master_pattern [[[$iterm getInst] getMaster] getName]]} {
        set pad_pin $iterm
      }
    }
    if {$pad_pin eq ""} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    set box [$pad_pin getBBox]
    odb::dbBox_create $bpin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $bpin setPlacementStatus FIRM
  }
}
