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
exit [expr {$failures > 0}]
