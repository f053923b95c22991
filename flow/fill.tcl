source flow/corners.tcl
set clock_tree_built 1
read_stage build/flow/$::env(FILL_INPUT).odb

# plain fill in the gaps that decap left
filler_placement -prefix FILLER_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# global_connect skips dont_touch cells, which left the spares' supply pins on no net, so their
# dont_touch is lifted while it runs
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch false
    lappend held $inst
  }
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
foreach inst $held {
  $inst setDoNotTouch true
}
puts "fill: supplies connected on [llength $held] dont_touch cells"
check_placement -verbose

write_db build/flow/5_4_fill.odb
