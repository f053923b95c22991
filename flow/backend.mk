# clock tree to gds, each stage from the previous database; runs repeat exactly at a fixed thread count
BACKEND_THREADS = 8
BACKEND_OPENROAD = openroad -exit -no_init -threads $(BACKEND_THREADS)
# detailed routing alone runs while nothing else does
ROUTE_THREADS = 12
ROUTE_OPENROAD = openroad -exit -no_init -threads $(ROUTE_THREADS)
BACKEND_SETTINGS = flow/settings.tcl flow/common.tcl flow/corners.tcl $(CONSTRAINTS)
TIMING_MODES = func shift bist
KLAYOUT = QT_QPA_PLATFORM=offscreen klayout

.PHONY: cts spares global_route decap detail_route route_repair fill final gds backend check_keepout final_picture

# setup at slow and hold at both corners in every mode, after each stage
$(FLOW)/reports/timing_%_func.rpt: $(FLOW)/%.odb flow/stage_timing.tcl $(BACKEND_SETTINGS)
	status=0; \
	for mode in $(TIMING_MODES); do \
	  STAGE=$* MODE=$$mode openroad -exit -no_init -threads 2 flow/stage_timing.tcl >$(LOGS)/timing_$*_$$mode.log 2>&1 & \
	done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	grep -h "^$*" $(FLOW)/reports/timing_$*_*.rpt; \
	exit $$status

# the tree is built and balanced in one session and repaired in the next ones, which read the constraints
# once, with the tree's arrivals: in scan shift, then in the functional mode
cts: $(FLOW)/4_1_cts.odb $(FLOW)/reports/timing_4_1_cts_func.rpt
$(FLOW)/4_1_tree.odb: $(FLOW)/3_3_detail_place.odb flow/cts.tcl $(BACKEND_SETTINGS)
	$(BACKEND_OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/4_1_tree.log
$(FLOW)/4_1_shift.odb: $(FLOW)/4_1_tree.odb flow/cts_shift.tcl
	$(BACKEND_OPENROAD) flow/cts_shift.tcl 2>&1 | tee $(LOGS)/4_1_shift.log
$(FLOW)/4_1_cts.odb: $(FLOW)/4_1_shift.odb flow/cts_repair.tcl
	$(BACKEND_OPENROAD) flow/cts_repair.tcl 2>&1 | tee $(LOGS)/4_1_cts.log

# the spare-cell map is a hand-off view
spares: $(FLOW)/4_2_spares.odb $(FLOW)/spare_cells.csv $(FLOW)/reports/timing_4_2_spares_func.rpt
$(FLOW)/4_2_spares.odb: $(FLOW)/4_1_cts.odb flow/spares.tcl
	$(BACKEND_OPENROAD) flow/spares.tcl 2>&1 | tee $(LOGS)/4_2_spares.log
$(FLOW)/spare_cells.csv: $(FLOW)/4_2_spares.odb scripts/checks/spare_cells.tcl
	scripts/checks/odb_check spare_cells $< --map $@

global_route: $(FLOW)/5_1_grt.odb $(FLOW)/reports/timing_5_1_grt_func.rpt
$(FLOW)/5_1_grt.odb: $(FLOW)/4_2_spares.odb flow/global_route.tcl
	QT_QPA_PLATFORM=offscreen $(BACKEND_OPENROAD) flow/global_route.tcl 2>&1 | tee $(LOGS)/5_1_grt.log

decap: $(FLOW)/5_2_decap.odb
$(FLOW)/5_2_decap.odb: $(FLOW)/5_1_grt.odb flow/decap.tcl scripts/checks/decap_share.tcl
	$(BACKEND_OPENROAD) flow/decap.tcl 2>&1 | tee $(LOGS)/5_2_decap.log
	scripts/checks/odb_check decap_share $@ || (rm -f $@; exit 1)

detail_route: $(FLOW)/5_3_route.odb $(FLOW)/reports/timing_5_3_route_func.rpt
$(FLOW)/5_3_route.odb: $(FLOW)/5_2_decap.odb flow/detail_route.tcl
	$(ROUTE_OPENROAD) flow/detail_route.tcl 2>&1 | tee $(LOGS)/5_3_route.log

# setup and hold repair on extracted parasitics, and the router again for the nets it touched
route_repair: $(FLOW)/5_3_repair.odb $(FLOW)/reports/timing_5_3_repair_func.rpt
$(FLOW)/5_3_repair_shift.odb: $(FLOW)/5_3_route.odb flow/route_repair.tcl
	REPAIR_MODE=shift REPAIR_INPUT=5_3_route REPAIR_OUTPUT=5_3_repair_shift \
	  $(ROUTE_OPENROAD) flow/route_repair.tcl 2>&1 | tee $(LOGS)/5_3_repair_shift.log
$(FLOW)/5_3_repair.odb: $(FLOW)/5_3_repair_shift.odb flow/route_repair.tcl
	REPAIR_MODE=func REPAIR_INPUT=5_3_repair_shift REPAIR_OUTPUT=5_3_repair \
	  $(ROUTE_OPENROAD) flow/route_repair.tcl 2>&1 | tee $(LOGS)/5_3_repair.log

# ROUTE_REPAIR=0 fills the routed database as it is. It is the default while the route repair's
# incremental routing in a new session fails: the first try stopped on 82 diagonal wires at the
# SRAM pins (DRT-1010), the second found 728,212 violations after its first pass, while the same
# database read into a new session and routed again without the repair had none at 10% of that pass
ROUTE_REPAIR ?= 0
FILL_INPUT = $(if $(filter 1,$(ROUTE_REPAIR)),5_3_repair,5_3_route)
fill: $(FLOW)/5_4_fill.odb
$(FLOW)/5_4_fill.odb: $(FLOW)/$(FILL_INPUT).odb flow/fill.tcl
	FILL_INPUT=$(FILL_INPUT) $(BACKEND_OPENROAD) flow/fill.tcl 2>&1 | tee $(LOGS)/5_4_fill.log

final: $(FLOW)/6_final.odb $(FLOW)/reports/timing_6_final_func.rpt
$(FLOW)/6_final.odb: $(FLOW)/5_4_fill.odb flow/final.tcl
	$(BACKEND_OPENROAD) flow/final.tcl 2>&1 | tee $(LOGS)/6_final.log
$(FLOW)/6_final.def $(FLOW)/6_final.v $(FLOW)/scan_chains.txt: $(FLOW)/6_final.odb

# picture of the final layout for the run records
final_picture: $(FLOW)/reports/final_layout.png
$(FLOW)/reports/final_layout.png: $(FLOW)/6_final.odb flow/final_picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads 2 flow/final_picture.tcl 2>&1 | tee $(LOGS)/6_final_picture.log

# gds with the kit's cells, pads and srams, the seal ring and metal fill
gds: $(FLOW)/6_final.gds check_keepout
$(FLOW)/6_final.gds: $(FLOW)/6_final.def flow/gds.py
	$(KLAYOUT) -zz -rd def_file=$< -rd gds_file=$@ -r flow/gds.py 2>&1 | tee $(LOGS)/6_gds.log

# no shape on Metal1 to Metal5 in the keep-out, and the check must fail on a copy with a Metal3 box there
check_keepout: $(FLOW)/6_final.gds $(FLOW)/6_final.def flow/keepout.py
	$(KLAYOUT) -zz -rd gds_file=$< -rd def_file=$(FLOW)/6_final.def -r flow/keepout.py
	$(KLAYOUT) -zz -rd gds_file=$< -rd def_file=$(FLOW)/6_final.def -rd add_box=Metal3 \
	  -rd bad_file=$(FLOW)/keepout_metal3.gds -r flow/keepout.py
	! $(KLAYOUT) -zz -rd gds_file=$(FLOW)/keepout_metal3.gds -rd def_file=$(FLOW)/6_final.def -r flow/keepout.py

backend: cts spares global_route decap detail_route $(if $(filter 1,$(ROUTE_REPAIR)),route_repair) fill final gds final_picture
