# clock tree to gds, each stage from the previous database; runs repeat exactly at a fixed thread count
BACKEND_THREADS = 8
BACKEND_OPENROAD = openroad -exit -no_init -threads $(BACKEND_THREADS)
# detailed routing alone runs while nothing else does
ROUTE_THREADS = 12
ROUTE_OPENROAD = openroad -exit -no_init -threads $(ROUTE_THREADS)
BACKEND_SETTINGS = flow/settings.tcl flow/common.tcl flow/corners.tcl $(CONSTRAINTS)
TIMING_MODES = func shift bist
KLAYOUT = QT_QPA_PLATFORM=offscreen klayout

.PHONY: cts spares global_route decap detail_route route_repair eco fill final gds backend check_keepout final_picture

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
$(FLOW)/4_1_shift.odb: $(FLOW)/4_1_tree.odb flow/cts_shift.tcl flow/shift_guard.tcl
	$(BACKEND_OPENROAD) flow/cts_shift.tcl 2>&1 | tee $(LOGS)/4_1_shift.log
$(FLOW)/4_1_cts.odb: $(FLOW)/4_1_shift.odb flow/cts_repair.tcl
	$(BACKEND_OPENROAD) flow/cts_repair.tcl 2>&1 | tee $(LOGS)/4_1_cts.log

# cluster centres as the spare-cell check finds them; the hand-off map comes from the final database
spares: $(FLOW)/4_2_spares.odb $(FLOW)/spare_cells.csv $(FLOW)/reports/timing_4_2_spares_func.rpt
$(FLOW)/4_2_spares.odb: $(FLOW)/4_1_cts.odb flow/spares.tcl
	$(BACKEND_OPENROAD) flow/spares.tcl 2>&1 | tee $(LOGS)/4_2_spares.log
$(FLOW)/spare_cells.csv: $(FLOW)/4_2_spares.odb scripts/checks/spare_cells.tcl
	scripts/checks/odb_check spare_cells $< --map $@

# global route and electrical repair, then setup and hold on its estimate in every mode
global_route: $(FLOW)/5_1_grt.odb $(FLOW)/reports/timing_5_1_grt_func.rpt
$(FLOW)/5_1_groute.odb: $(FLOW)/4_2_spares.odb flow/global_route.tcl flow/route_rc.tcl flow/clock_leaves.tcl
	QT_QPA_PLATFORM=offscreen $(BACKEND_OPENROAD) flow/global_route.tcl 2>&1 | tee $(LOGS)/5_1_groute.log
$(FLOW)/5_1_grt_shift.odb: $(FLOW)/5_1_groute.odb flow/grt_repair.tcl flow/route_rc.tcl flow/shift_guard.tcl flow/mend_hold.tcl
	REPAIR_MODE=shift REPAIR_INPUT=5_1_groute REPAIR_OUTPUT=5_1_grt_shift \
	  $(BACKEND_OPENROAD) flow/grt_repair.tcl 2>&1 | tee $(LOGS)/5_1_grt_shift.log
$(FLOW)/5_1_grt_bist.odb: $(FLOW)/5_1_grt_shift.odb flow/grt_repair.tcl flow/route_rc.tcl flow/mend_hold.tcl
	REPAIR_MODE=bist REPAIR_INPUT=5_1_grt_shift REPAIR_OUTPUT=5_1_grt_bist \
	  $(BACKEND_OPENROAD) flow/grt_repair.tcl 2>&1 | tee $(LOGS)/5_1_grt_bist.log
$(FLOW)/5_1_grt.odb: $(FLOW)/5_1_grt_bist.odb flow/grt_repair.tcl flow/route_rc.tcl flow/mend_hold.tcl
	REPAIR_MODE=func REPAIR_INPUT=5_1_grt_bist REPAIR_OUTPUT=5_1_grt \
	  QT_QPA_PLATFORM=offscreen $(BACKEND_OPENROAD) flow/grt_repair.tcl 2>&1 | tee $(LOGS)/5_1_grt.log

decap: $(FLOW)/5_2_decap.odb
$(FLOW)/5_2_decap.odb: $(FLOW)/5_1_grt.odb flow/decap.tcl scripts/checks/decap_share.tcl
	$(BACKEND_OPENROAD) flow/decap.tcl 2>&1 | tee $(LOGS)/5_2_decap.log
	scripts/checks/odb_check decap_share $@ || (rm -f $@; exit 1)

detail_route: $(FLOW)/5_3_route.odb $(FLOW)/reports/timing_5_3_route_func.rpt
$(FLOW)/5_3_route.odb: $(FLOW)/5_2_decap.odb flow/detail_route.tcl
	$(ROUTE_OPENROAD) flow/detail_route.tcl 2>&1 | tee $(LOGS)/5_3_route.log

# post-route eco on extracted parasitics, scan shift first and then the functional mode; each round
# reads the parasitics of an extraction session of its own and routes again the nets it touched
route_repair: $(FLOW)/5_3_repair.odb $(FLOW)/reports/timing_5_3_repair_func.rpt
$(FLOW)/%_slow.spef: $(FLOW)/%.odb flow/route_extract.tcl
	EXTRACT_INPUT=$* $(BACKEND_OPENROAD) flow/route_extract.tcl 2>&1 | tee $(LOGS)/$*_extract.log
$(FLOW)/5_3_repair_shift.odb: $(FLOW)/5_3_route_slow.spef flow/route_repair.tcl flow/size_up.tcl flow/shift_guard.tcl flow/mend_hold.tcl
	REPAIR_MODE=shift REPAIR_INPUT=5_3_route REPAIR_PARASITICS=5_3_route REPAIR_OUTPUT=5_3_repair_shift \
	  $(ROUTE_OPENROAD) flow/route_repair.tcl 2>&1 | tee $(LOGS)/5_3_repair_shift.log
$(FLOW)/5_3_repair.odb: $(FLOW)/5_3_repair_shift_slow.spef flow/route_repair.tcl flow/size_up.tcl flow/mend_hold.tcl
	REPAIR_MODE=func REPAIR_INPUT=5_3_repair_shift REPAIR_PARASITICS=5_3_repair_shift REPAIR_OUTPUT=5_3_repair \
	  $(ROUTE_OPENROAD) flow/route_repair.tcl 2>&1 | tee $(LOGS)/5_3_repair.log
.PRECIOUS: $(FLOW)/%_slow.spef

# the same script once more on the route repair's extracted result, the functional mode first and
# scan shift last, whose own repairs (the reset tree, hold at the chain heads and the serial inputs)
# leave the functional paths alone; the func round before had undone 0.07 ns of shift hold. A round
# that finds nothing to change routes nothing
eco: $(FLOW)/5_3_eco_size_shift.odb $(FLOW)/reports/timing_5_3_eco_func_func.rpt $(FLOW)/reports/timing_5_3_eco_shift_func.rpt \
  $(FLOW)/reports/timing_5_3_eco_size_func.rpt $(FLOW)/reports/timing_5_3_eco_size_shift_func.rpt
$(FLOW)/5_3_eco_func.odb: $(FLOW)/5_3_repair_slow.spef flow/route_repair.tcl flow/size_up.tcl flow/mend_hold.tcl
	REPAIR_MODE=func REPAIR_INPUT=5_3_repair REPAIR_PARASITICS=5_3_repair REPAIR_OUTPUT=5_3_eco_func \
	  $(ROUTE_OPENROAD) flow/route_repair.tcl 2>&1 | tee $(LOGS)/5_3_eco_func.log
$(FLOW)/5_3_eco_shift.odb: $(FLOW)/5_3_eco_func_slow.spef flow/route_repair.tcl flow/size_up.tcl flow/shift_guard.tcl flow/mend_hold.tcl
	REPAIR_MODE=shift REPAIR_INPUT=5_3_eco_func REPAIR_PARASITICS=5_3_eco_func REPAIR_OUTPUT=5_3_eco_shift \
	  $(ROUTE_OPENROAD) flow/route_repair.tcl 2>&1 | tee $(LOGS)/5_3_eco_shift.log

# two last rounds on the eco's extracted result, func and then scan shift, that size cells alone:
# drivers over their slew, clock nets over the clock-pin bar, and setup; new buffers come only from
# hold repair
$(FLOW)/5_3_eco_size.odb: $(FLOW)/5_3_eco_shift_slow.spef flow/route_repair.tcl flow/size_up.tcl flow/mend_hold.tcl
	REPAIR_MODE=func REPAIR_FINAL=1 REPAIR_INPUT=5_3_eco_shift REPAIR_PARASITICS=5_3_eco_shift REPAIR_OUTPUT=5_3_eco_size \
	  $(ROUTE_OPENROAD) flow/route_repair.tcl 2>&1 | tee $(LOGS)/5_3_eco_size.log
$(FLOW)/5_3_eco_size_shift.odb: $(FLOW)/5_3_eco_size_slow.spef flow/route_repair.tcl flow/size_up.tcl flow/shift_guard.tcl flow/mend_hold.tcl
	REPAIR_MODE=shift REPAIR_FINAL=1 REPAIR_INPUT=5_3_eco_size REPAIR_PARASITICS=5_3_eco_size REPAIR_OUTPUT=5_3_eco_size_shift \
	  $(ROUTE_OPENROAD) flow/route_repair.tcl 2>&1 | tee $(LOGS)/5_3_eco_size_shift.log

# one sizing round in func straight after the route repair, without the eco: each round routes the
# die's first passes again (about 30 minutes in release 2.0's run)
$(FLOW)/5_3_repair_size.odb: $(FLOW)/5_3_repair_slow.spef flow/route_repair.tcl flow/size_up.tcl flow/mend_hold.tcl
	REPAIR_MODE=func REPAIR_FINAL=1 REPAIR_INPUT=5_3_repair REPAIR_PARASITICS=5_3_repair REPAIR_OUTPUT=5_3_repair_size \
	  $(ROUTE_OPENROAD) flow/route_repair.tcl 2>&1 | tee $(LOGS)/5_3_repair_size.log

# ROUTE_REPAIR=0 fills the routed database as it is, ROUTE_REPAIR=shift after the shift round alone,
# ROUTE_REPAIR=repair after both route repair rounds without the eco, and ROUTE_REPAIR=size after
# them and the sizing round above
ROUTE_REPAIR ?= 1
FILL_INPUT = $(if $(filter 1,$(ROUTE_REPAIR)),5_3_eco_size_shift,$(if $(filter size,$(ROUTE_REPAIR)),5_3_repair_size,$(if $(filter repair,$(ROUTE_REPAIR)),5_3_repair,$(if $(filter shift,$(ROUTE_REPAIR)),5_3_repair_shift,5_3_route))))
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

backend: cts spares global_route decap detail_route $(if $(filter 1 repair size,$(ROUTE_REPAIR)),route_repair) $(if $(filter 1,$(ROUTE_REPAIR)),eco) fill final gds final_picture

# hand-off views from the final database, each in a session of its own on one thread and at most
# four side by side; the pad list and the spare-cell map are committed beside their scripts
HANDOFF = build/handoff
HANDOFF_OPENROAD = openroad -exit -no_init -threads 1
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_VIEWS = $(HANDOFF)/doris_chip.gds $(HANDOFF)/doris_chip.lvs.v $(HANDOFF)/doris_chip.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/doris_chip_$(corner).spef $(HANDOFF)/doris_chip_$(corner).lib) \
  $(foreach mode,$(TIMING_MODES),$(HANDOFF)/doris_chip_$(mode).sdc) \
  $(HANDOFF)/pad_list.csv $(HANDOFF)/spare_map.csv

# HANDOFF_FLOW names another flow folder to write the views from
HANDOFF_FLOW ?= $(FLOW)
export HANDOFF_FLOW

.PHONY: handoff handoff_views
handoff:
	start=$$(date +%s); \
	$(MAKE) -j 4 handoff_views && echo "handoff: every view in $(HANDOFF) after $$(( $$(date +%s) - start )) s"

handoff_views: $(HANDOFF_VIEWS)

# the views follow the content of the final database and GDS, and make handoff builds neither: the
# stages' dates, which a fresh checkout renews, would otherwise rerun the whole flow
$(HANDOFF)/final.stamp: FORCE
	@test -f $(HANDOFF_FLOW)/6_final.odb -a -f $(HANDOFF_FLOW)/6_final.gds || { echo "handoff: $(HANDOFF_FLOW) has no 6_final.odb or 6_final.gds"; exit 1; }
	@$(STAMP) $@ $(HANDOFF_FLOW)/6_final.odb $(HANDOFF_FLOW)/6_final.gds

$(HANDOFF)/logs:
	mkdir -p $@

$(HANDOFF)/doris_chip.gds: $(HANDOFF)/final.stamp flow/handoff/gds.py | $(HANDOFF)/logs
	$(KLAYOUT) -zz -r flow/handoff/gds.py 2>&1 | tee $(HANDOFF)/logs/gds.log

$(HANDOFF)/doris_chip.lvs.v: $(HANDOFF)/final.stamp flow/handoff/netlist.tcl | $(HANDOFF)/logs
	$(HANDOFF_OPENROAD) flow/handoff/netlist.tcl 2>&1 | tee $(HANDOFF)/logs/netlist.log

$(HANDOFF)/doris_chip.lef: $(HANDOFF)/final.stamp flow/handoff/abstract.tcl | $(HANDOFF)/logs
	$(HANDOFF_OPENROAD) flow/handoff/abstract.tcl 2>&1 | tee $(HANDOFF)/logs/abstract.log

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/doris_chip_$(corner).spef) &: $(HANDOFF)/final.stamp flow/handoff/spef.tcl \
    flow/corners.tcl | $(HANDOFF)/logs
	$(HANDOFF_OPENROAD) flow/handoff/spef.tcl 2>&1 | tee $(HANDOFF)/logs/spef.log

# the port budgets' reference pins come from the tree's arrivals with extracted parasitics
$(foreach mode,$(TIMING_MODES),$(HANDOFF)/doris_chip_$(mode).sdc): $(HANDOFF)/doris_chip_%.sdc: $(HANDOFF)/final.stamp \
    $(HANDOFF)/doris_chip_slow_1p08V_125C.spef $(HANDOFF)/doris_chip_fast_1p32V_m40C.spef flow/handoff/sdc.tcl $(BACKEND_SETTINGS)
	MODE=$* $(HANDOFF_OPENROAD) flow/handoff/sdc.tcl 2>&1 | tee $(HANDOFF)/logs/sdc_$*.log

$(HANDOFF)/doris_chip_%.lib: $(HANDOFF)/doris_chip_%.spef $(HANDOFF)/doris_chip_func.sdc flow/handoff/liberty.tcl
	CORNER=$(firstword $(subst _, ,$*)) $(HANDOFF_OPENROAD) flow/handoff/liberty.tcl 2>&1 | tee $(HANDOFF)/logs/liberty_$*.log

$(HANDOFF)/pad_list.csv: $(HANDOFF)/final.stamp flow/handoff/pad_list.tcl flow/handoff/pad_sites.tcl | $(HANDOFF)/logs
	$(HANDOFF_OPENROAD) flow/handoff/pad_list.tcl 2>&1 | tee $(HANDOFF)/logs/pad_list.log

$(HANDOFF)/spare_map.csv: $(HANDOFF)/final.stamp flow/handoff/spare_map.tcl | $(HANDOFF)/logs
	$(HANDOFF_OPENROAD) flow/handoff/spare_map.tcl 2>&1 | tee $(HANDOFF)/logs/spare_map.log
