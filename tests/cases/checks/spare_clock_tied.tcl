# the clock pins of one cluster's flops and clock gate are tied low
source [file join [file dirname [info script]] placed_block.tcl]

set block [new_core 600]
fill_rows $block cell_ sg13g2_inv_1 9600
fill_rows $block decap_ sg13g2_decap_8 2000
add_clusters $block {} {} 1
write_db build/checks/cases/spare_clock_tied.odb
