# the flow's settings with the two state collars assigned to each other's srams
source flow/settings.tcl
lset collar_srams 9 u_core.u_state_port_b.u_sram.u_macro
lset collar_srams 11 u_core.u_state_port_a.u_sram.u_macro
