# the shift guard's comparison with the functional constraints alone, in tclsh: PASS or FAIL on the
# file given
source [file join [file dirname [info script]] shift_guard.tcl]
if {[catch {shift_guard_windows [lindex $argv 0]} problem]} {
  puts "FAIL shift_guard: $problem"
  exit 1
}
puts "PASS shift_guard: [lindex $argv 0] sets the functional windows that the guard mirrors"
