# the data net climbs from Metal5 through TopVia1 onto TopMetal1
source [file join [file dirname [info script]] placed_block.tcl]

set block [new_core 300]
set driver [add_cell $block driver sg13g2_inv_1 40 40]
set load [add_cell $block load sg13g2_inv_1 200 40]
set net [odb::dbNet_create $block data]
connect $driver Y $net
connect $load A $net
add_route $net Metal2 {41 41} {60 41} Via2_YX {60 60} Via3_XY {100 60} Via4_YX {100 80} TopVia1EWNS {200 80}
add_bond_pad $block adc_clk 100 150
add_top_strap $block VDD POWER 40 250 200
write_db build/checks/cases/signal_layers_wire.odb
