source flow/corners.tcl
set clock_tree_built 1
read_stage build/flow/$::env(FILL_INPUT).odb

# plain fill in the gaps that decap left
filler_placement -prefix FILLER_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_db build/flow/5_4_fill.odb
