# Global and detailed routing

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/stage_checks.tcl
set start [clock seconds]

# Read both corners with the built tree
read_stage_corners $::env(STAGE_INPUT)
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_dont_touch [get_nets -of_objects [get_pins pad_out_clk/c2p]]

# Set the routing layers
# A heavy reserve on Metal2 and Metal3 moves long wires up to Metal4 and Metal5, which shortens
# detailed routing. The placed chip routes globally with no overflow at 0.65 and 0.5.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUSTMENT_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUSTMENT_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUSTMENT_UPPER)

# Route globally
# The router's overflow passes are bounded, and the congestion report then lists every overflowing
# cell. The stage stops there on any overflow, or when setup is far off.
pin_access
set congestion $::env(FLOW_BUILD)/route_congestion.rpt
file delete -force $congestion
global_route -congestion_report_file $congestion -congestion_iterations $::env(GRT_ITERATIONS) \
  -allow_congestion -verbose
set overflow 0
if {[file exists $congestion]} {
  set channel [open $congestion]
  foreach line [split [read $channel] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr overflow
    }
  }
  close $channel
}
estimate_parasitics -global_routing
set setup_wns [sta::worst_slack -max -corner slow]
puts [format "global route: %d overflowing cells, setup WNS %.3f ns, TNS %.3f ns, hold WNS slow %.3f ns, fast %.3f ns" \
  $overflow $setup_wns [sta::total_negative_slack -max -corner slow] \
  [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]
report_runtime "global route" $start
if {$overflow || $setup_wns < $::env(GRT_SETUP_LIMIT)} {
  write_db $::env(FLOW_BUILD)/7_1_grt_failed.odb
  error "global route has $overflow overflowing cells and a setup WNS of $setup_wns ns"
}

# Repair on the global routes
unset_case_analysis [get_ports scan_en]
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 40
detailed_placement
global_route -end_incremental -congestion_report_file $::env(FLOW_BUILD)/route_congestion_repair.rpt
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
puts [format "after repair: setup WNS %.3f ns, hold WNS slow %.3f ns, fast %.3f ns" \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]

# Repair antennas on the global routes
repair_antennas_to_margin $::env(ANTENNA_RATIO_MARGIN) -iterations 3
global_connect
if {[check_legal]} {
  error "placement is not legal after antenna repair"
}
write_guides $::env(FLOW_BUILD)/route.guide
report_runtime "global route and repair" $start

# Route in detail
set drc_report $::env(FLOW_BUILD)/route_drc.rpt
detailed_route -output_drc $drc_report -output_maze $::env(FLOW_BUILD)/route_maze.log \
  -drc_report_iter_step 10 -verbose 1

# Repair antennas to the margin on the detailed routes
set antenna_worst [repair_antenna_margin $::env(ANTENNA_RATIO_MARGIN) $drc_report $::env(FLOW_BUILD)/route_antenna_all.rpt]
set antenna_nets [check_antennas -report_file $::env(FLOW_BUILD)/route_antenna.rpt]
report_runtime "detailed route" $start

# Count the router's markers and check the routed layout
set markers [count_markers $drc_report]
set failures [check_routed]
if {$failures} {
  error "routing stage has $failures failing checks"
}
write_stage $::env(STAGE_OUTPUT)

# Report timing on extracted parasitics at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_BUILD)/7_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FLOW_BUILD)/7_route.spef
}
set lines {}
lappend lines [format "router markers      %8d" $markers]
lappend lines [format "antenna nets        %8d" $antenna_nets]
lappend lines [antenna_margin_line $antenna_worst]
foreach {corner side label} {slow -max "setup" slow -min "hold (slow)" fast -min "hold (fast)"} {
  lappend lines [format "%-12s WNS %8.3f ns  TNS %10.3f ns" $label \
    [sta::worst_slack $side -corner $corner] [sta::total_negative_slack $side -corner $corner]]
}
set report [open $::env(ROUTE_REPORT) w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end -corner fast
report_runtime route $start
