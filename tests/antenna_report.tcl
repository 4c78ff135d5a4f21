# Antenna report reader test

source flow/stage_checks.tcl
set failures 0

# Read the good report
set worst [read_antenna_report tests/cases/antenna_report_good.rpt]
set expected [list 0.9846 {u_core.n1} {u_core.u1/A} Metal3 {Cumulative area}]
if {abs([lindex $worst 0] - [lindex $expected 0]) < 1e-4 && [lrange $worst 1 end] eq [lrange $expected 1 end]} {
  puts "pass highest ratio [format %.4f [lindex $worst 0]] of the limit at [lrange $worst 1 end]"
} else {
  puts "FAIL highest ratio read as {$worst}, expected {$expected}"
  incr failures
}

# Fail on a line that does not parse
if {[catch {read_antenna_report tests/cases/antenna_report_bad.rpt} message]} {
  puts "pass the reader fails on a ratio it cannot read: $message"
} else {
  puts "FAIL the reader passed a report with an unreadable ratio"
  incr failures
}

# Fail on an empty report
set empty [file join $::env(ANTENNA_REPORT_OUT) empty.rpt]
file mkdir [file dirname $empty]
close [open $empty w]
if {[catch {read_antenna_report $empty} message]} {
  puts "pass the reader fails on an empty report: $message"
} else {
  puts "FAIL the reader passed an empty report"
  incr failures
}
# Read a macro's own ratios, the highest of each pin
set macro_ratios [read_macro_ratios tests/cases/antenna_macro.lef]
set expected [dict create {sram_case/A_ADDR[7]} 62.724919 sram_case/A_CLK 21.093851]
if {$macro_ratios eq $expected} {
  puts "pass macro ratios read as {$macro_ratios}"
} else {
  puts "FAIL macro ratios read as {$macro_ratios}, expected {$expected}"
  incr failures
}

# Add a macro pin's own ratio to its cumulative area ratios
set worst [read_antenna_report tests/cases/antenna_report_macro.rpt $macro_ratios]
set expected [list 1.0560 {net19647} {u_core.u_store.u_macro/A_ADDR[7]} Metal2 {Cumulative area}]
set routed [dict get $::antenna_pin_routed_ratios {u_core.u_store.u_macro/A_ADDR[7]}]
if {abs([lindex $worst 0] - [lindex $expected 0]) < 1e-4 && [lrange $worst 1 end] eq [lrange $expected 1 end] &&
    abs($routed - 0.74235) < 1e-4} {
  puts "pass macro pin at [format %.4f [lindex $worst 0]] of the limit with its own metal, [format %.4f $routed] routed alone"
} else {
  puts "FAIL macro pin read as {$worst}, routed alone $routed"
  incr failures
}
set worst [read_antenna_report tests/cases/antenna_report_macro.rpt]
if {[lindex $worst 2] eq "u_core.u1/A"} {
  puts "pass without the macro's figures the highest ratio is another pin's, [format %.4f [lindex $worst 0]]"
} else {
  puts "FAIL without the macro's figures the highest ratio read as {$worst}"
  incr failures
}

# Fail on a macro figure that does not parse and on a LEF without figures
if {[catch {read_macro_ratios tests/cases/antenna_macro_bad.lef} message]} {
  puts "pass the LEF reader fails on a figure it cannot read: $message"
} else {
  puts "FAIL the LEF reader passed a figure without its layer"
  incr failures
}
if {[catch {read_macro_ratios $empty} message]} {
  puts "pass the LEF reader fails on a LEF without figures: $message"
} else {
  puts "FAIL the LEF reader passed a LEF without figures"
  incr failures
}
exit [expr {$failures > 0}]
