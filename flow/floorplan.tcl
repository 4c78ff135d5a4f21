# Floorplan

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/pad_order.tcl
set start [clock seconds]

read_stage $::env(STAGE_INPUT)
set block [ord::get_db_block]
set sram_master $::env(SRAM)

# Remove the ABC buffers
remove_buffers

# Measure the synthesized netlist
# Core area = (standard cell area + SRAM area) / CORE_UTILIZATION_TARGET. The standard cells are the
# synthesized netlist's without the ABC buffers, each flop counted at the size of the scan flop that
# will replace it. Pads are left out.
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isPad]} {
    continue
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^sg13g2_(dfrbpq?_[0-9]+)$} [$master getName] -> flop]} {
    set scan_master [[ord::get_db] findMaster sg13g2_s$flop]
    if {$scan_master eq "NULL"} {
      error "[$master getName] has no scan flop"
    }
    set scan_area [expr {[ord::dbu_to_microns [$scan_master getWidth]] * [ord::dbu_to_microns [$scan_master getHeight]]}]
    set scan_growth [expr {$scan_growth + $scan_area - $area}]
  }
}
set utilization $::env(CORE_UTILIZATION_TARGET)
set core_target [expr {($cell_area + $scan_growth + $macro_area) / $utilization}]
puts [format "cells %.1f um2 and %.1f um2 for scan, SRAMs %.1f um2, %.1f um2 at %.2f" \
  $cell_area $scan_growth $macro_area $core_target $utilization]

# Size the SRAM rows
# Two SRAMs lie end to end along each core edge, turned so that their pins face the centre. An
# upright SRAM (turned by 90 degrees) is as wide as the master is high.
set sram [[ord::get_db] findMaster $sram_master]
set macro_long [ord::dbu_to_microns [$sram getWidth]]
set macro_short [ord::dbu_to_microns [$sram getHeight]]
set halo $::env(MACRO_HALO)
set pin_keepout $::env(MACRO_PIN_KEEPOUT)

# Take the frozen outline
# The core and die were fixed at RTL freeze from the frozen netlist at the target utilization, so a new
# synthesis moves neither. The measured figures above are only reported against them.
set site_width 0.48
set row_height 3.78
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set die_width $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
set core_minimum [expr {2 * $macro_long + 2 * $halo + $macro_short + 2 * $halo + $pin_keepout}]
if {min($core_width, $core_height) < $core_minimum} {
  error "core $core_width x $core_height um is too small for the SRAM pinwheel ($core_minimum um)"
}
set core_llx [expr {round(($die_width - $core_width) / 2 / $site_width) * $site_width}]
set core_lly [expr {round(($die_height - $core_height) / 2 / 0.42) * 0.42}]
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]

# Create die, core and rows
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury] \
  -site CoreSite

# Read back the core, which the rows round to whole sites
set core_box [$block getCoreArea]
set core_llx [ord::dbu_to_microns [$core_box xMin]]
set core_lly [ord::dbu_to_microns [$core_box yMin]]
set core_urx [ord::dbu_to_microns [$core_box xMax]]
set core_ury [ord::dbu_to_microns [$core_box yMax]]
set core_width [expr {$core_urx - $core_llx}]
set core_height [expr {$core_ury - $core_lly}]

# Create tracks
# Metal1 to Metal5 share the cell grid, 0.48 um across and 0.42 um up.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $::env(TRACK_PITCH_X) -y_offset 0 -y_pitch $::env(TRACK_PITCH_Y)
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Connect supplies
# Join the pads' supply pins to the chip nets before the ring abuts them.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# Build the pad ring
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
set io_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset
place_pads -row IO_WEST {*}$pad_order(west)
place_pads -row IO_NORTH {*}$pad_order(north)
place_pads -row IO_EAST {*}$pad_order(east)
place_pads -row IO_SOUTH {*}$pad_order(south)
place_corners sg13g2_Corner
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment
place_bondpad -bond $::env(IO_BONDPAD_NAME) pad_* -offset [list 5.0 [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]]
remove_io_rows

# Put each port on its pad cell's pad pin
# The bond pad places the port on its TopMetal2 square, above the top routing layer, so the port moves
# to the Metal5 shape of the pad cell's own pin edge, which the bond pad abuts.
pin_ports_on_pads sg13g2_IOPad* Metal5

# Find the SRAMs
set stores {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set name [$inst getName]
  if {[regexp {u_line_store_([0-3])\M.*u_sram\.u_macro$} $name -> channel]} {
    dict set stores LS$channel $inst
  } elseif {[regexp {u_replace_store_([0-3])\M.*u_sram\.u_macro$} $name -> channel]} {
    dict set stores RS$channel $inst
  } else {
    error "SRAM $name is neither a line store nor a replacement store"
  }
}
if {[dict size $stores] != 8} {
  error "expected LS0..LS3 and RS0..RS3, found [lsort [dict keys $stores]]"
}

# Place the SRAMs
# The pairs run round the core like a pinwheel, each flush with its edge and starting at a corner.
# Line stores hold the west and north edges, beside the ADC pads of their channels, and the
# replacement stores the east and south edges. R90 puts the pins on the east edge, R270 on the
# west, R0 on the south and MX on the north.
set second [expr {$macro_long + 2 * $halo}]
set west_x $core_llx
set east_x [expr {floor(($core_urx - $macro_short) / $site_width) * $site_width}]
set south_y $core_lly
set north_y [expr {$core_lly + floor(($core_height - $macro_short) / 0.42) * 0.42}]
set west_top [expr {$core_lly + floor(($core_height - $macro_long) / 0.42) * 0.42}]
set north_east [expr {floor(($core_urx - $macro_long) / $site_width) * $site_width}]
set sram_places [list \
  LS1 $west_x $west_top R90 \
  LS0 $west_x [expr {$west_top - ceil($second / 0.42) * 0.42}] R90 \
  LS3 $north_east $north_y R0 \
  LS2 [expr {$north_east - ceil($second / $site_width) * $site_width}] $north_y R0 \
  RS0 $east_x $south_y R270 \
  RS1 $east_x [expr {$south_y + ceil($second / 0.42) * 0.42}] R270 \
  RS2 $core_llx $south_y MX \
  RS3 [expr {$core_llx + ceil($second / $site_width) * $site_width}] $south_y MX]
foreach {store x y orientation} $sram_places {
  set inst [dict get $stores $store]
  $inst setOrient $orientation
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}

# Keep cells off the SRAM edges
# A row along a north or south SRAM also loses the one whose supply rail would lie within 2 um of
# the halo. pdngen leaves out a rail's vias to the straps where the via stack would reach into a
# macro's halo, so such a rail is fed from its ends alone: in run signoff_3 the VSS rail 0.16 um
# from the north SRAMs' halo ran 1,600 um unfed and dropped 9.7%. cut_rows takes an instance's own
# halo over its arguments, so the rows are cut before the halos are set.
set rail_clearance 2.0
cut_rows -halo_width_x $halo -halo_width_y [expr {$halo + $rail_clearance}]
set halo_dbu [ord::microns_to_dbu $halo]
dict for {store inst} $stores {
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}

# Thin out the cells in front of the pins
# A partial blockage beyond each halo leaves room for the SRAMs' own pins and their drivers.
set keepout_density $::env(MACRO_PIN_KEEPOUT_DENSITY)
dict for {store inst} $stores {
  set box [$inst getBBox]
  set x1 [ord::dbu_to_microns [$box xMin]]
  set y1 [ord::dbu_to_microns [$box yMin]]
  set x2 [ord::dbu_to_microns [$box xMax]]
  set y2 [ord::dbu_to_microns [$box yMax]]
  set near [expr {$halo}]
  set far [expr {$halo + $pin_keepout}]
  switch [$inst getOrient] {
    R90 {set region [list [expr {$x2 + $near}] $y1 [expr {$x2 + $far}] $y2]}
    R270 {set region [list [expr {$x1 - $far}] $y1 [expr {$x1 - $near}] $y2]}
    R0 {set region [list $x1 [expr {$y1 - $far}] $x2 [expr {$y1 - $near}]]}
    MX {set region [list $x1 [expr {$y2 + $near}] $x2 [expr {$y2 + $far}]]}
  }
  create_blockage -region $region -max_density $keepout_density
}

# Give each tie load its own tie cell
foreach {cell port} [list {*}$::env(TIEHI_CELL_AND_PORT) {*}$::env(TIELO_CELL_AND_PORT)] {
  set library [get_name [get_property [lindex [get_lib_cell $cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$port
}

# Connect supplies of the new cells
global_connect

# Write the floorplan report
set report [open $::env(FLOORPLAN_REPORT) w]
set lines {}
lappend lines [format "standard cells, no ABC buffers        %12.1f um2" $cell_area]
lappend lines [format "scan flops over plain flops          %12.1f um2" $scan_growth]
lappend lines [format "SRAMs                                %12.1f um2" $macro_area]
lappend lines [format "(cells + scan + SRAMs) / %.2f       %12.1f um2" $utilization $core_target]
lappend lines [format "core, frozen                         %8.2f x %8.2f um = %.1f um2" $core_width $core_height [expr {$core_width * $core_height}]]
lappend lines [format "utilization with scan flops          %8.2f %%" [expr {100.0 * ($cell_area + $scan_growth + $macro_area) / ($core_width * $core_height)}]]
lappend lines [format "die, frozen                          %8.2f x %8.2f um" $die_width $die_height]
lappend lines [format "core area                            (%.2f %.2f) (%.2f %.2f)" $core_llx $core_lly $core_urx $core_ury]
lappend lines ""
lappend lines "store  instance                                             x        y        orientation"
foreach {store x y orientation} $sram_places {
  set inst [dict get $stores $store]
  set location [$inst getLocation]
  lappend lines [format "%-5s  %-50s %8.2f %8.2f  %s" $store [$inst getName] \
    [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]] [$inst getOrient]]
}
foreach line $lines {
  puts $line
  puts $report $line
}
close $report

write_stage $::env(STAGE_OUTPUT)
report_runtime floorplan $start
