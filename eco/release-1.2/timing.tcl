source flow/corners.tcl
set eco_dir $::env(ECO_FLOW)
set side $::env(SIDE)
set mode $::env(MODE)
set flow_sdc constraints/$mode.sdc
set clock_tree_built 1

# before: the release database, extracted here; after: the eco's, with its own parasitics
if {$side eq "before"} {
  read_stage build/flow/6_final.odb
  file delete [read_extracted eco_before_$mode]
} else {
  read_stage $eco_dir/6_final.odb
  read_corners $eco_dir/6_final
}

proc worst {path_delay corner args} {
  set path [lindex [find_timing_paths -path_delay $path_delay -scenes $corner -group_path_count 1 -sort_by_slack {*}$args] 0]
  if {$path eq ""} {
    return "none"
  }
  format %.3f [get_property $path slack]
}

set report $eco_dir/reports/timing_${side}_$mode.txt
set channel [open $report w]
puts $channel [format "%s %s: setup %s ns (slow), hold %s ns (slow), %s ns (fast)" $side $mode \
  [worst max slow] [worst min slow] [worst min fast]]

# the new paths: through the register's output, into its data pin, and through the read-back
if {$side eq "after"} {
  set falling [get_nets u_core.epoch_falling]
  foreach {label through} [list "from the register" [list -through $falling] \
      "into the register" [list -to [get_pins -of_objects [get_nets eco_epoch_falling_next] -filter "direction == input"]] \
      "through the edge select" [list -through [get_nets eco_epoch_edge]] \
      "through the read-back" [list -through [get_nets eco_read_data_3]]] {
    puts $channel [format "  %s: setup %s ns (slow), hold %s ns (slow), %s ns (fast)" $label \
      [worst max slow {*}$through] [worst min slow {*}$through] [worst min fast {*}$through]]
  }
}
close $channel
puts [exec cat $report]
report_checks -path_delay max -scenes slow -group_path_count 3 -format end >> $report
report_checks -path_delay min -scenes fast -group_path_count 3 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
