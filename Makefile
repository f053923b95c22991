SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:

export TMPDIR = /tmp
THREADS = 8
OPENROAD = openroad -exit -no_init -threads $(THREADS)

FLOW = build/flow
LOGS = $(FLOW)/logs
ORFS_WORK = $(abspath $(FLOW)/orfs)
ORFS_RESULTS = $(ORFS_WORK)/results/ihp-sg13g2/doris/base
ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) NUM_CORES=$(THREADS)

RTL = $(wildcard rtl/*.sv)
CONSTRAINTS = $(wildcard constraints/*.sdc)
FLOW_SETTINGS = flow/settings.tcl flow/common.tcl $(CONSTRAINTS)

.PHONY: synth floorplan scan_swap pdn global_place scan_stitch detail_place place_report place
.PHONY: check_floorplan flow_ci clean_flow

# each stage depends on a stamp of its inputs' content, which also holds the previous stage's stamp
STAMPS = $(FLOW)/stamps
STAMP = scripts/stamp

.PHONY: FORCE
$(STAMPS)/synth: FORCE
	@$(STAMP) $@ $(RTL) flow/config.mk $(CONSTRAINTS)
$(STAMPS)/floorplan: $(STAMPS)/synth FORCE
	@$(STAMP) $@ $< flow/floorplan.tcl $(FLOW_SETTINGS)
$(STAMPS)/scan_swap: $(STAMPS)/floorplan FORCE
	@$(STAMP) $@ $< flow/scan_swap.tcl
$(STAMPS)/pdn: $(STAMPS)/scan_swap FORCE
	@$(STAMP) $@ $< flow/pdn.tcl
$(STAMPS)/global_place: $(STAMPS)/pdn FORCE
	@$(STAMP) $@ $< flow/global_place.tcl
$(STAMPS)/collar_fences: $(STAMPS)/global_place FORCE
	@$(STAMP) $@ $< flow/collar_fences.tcl
$(STAMPS)/scan_stitch: $(STAMPS)/collar_fences FORCE
	@$(STAMP) $@ $< flow/scan_stitch.tcl
$(STAMPS)/detail_place: $(STAMPS)/scan_stitch FORCE
	@$(STAMP) $@ $< flow/detail_place.tcl
$(STAMPS)/place_report: $(STAMPS)/detail_place FORCE
	@$(STAMP) $@ $< flow/place_report.tcl

# synthesis in OpenROAD-flow-scripts
synth: $(FLOW)/1_synth.v
$(FLOW)/1_synth.v: $(STAMPS)/synth
	mkdir -p $(LOGS)
	rm -rf $(ORFS_WORK)
	$(ORFS) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	mkdir -p $(FLOW)/reports
	cp $(ORFS_WORK)/reports/ihp-sg13g2/doris/base/synth_stat.txt $(FLOW)/reports/synth_stat.txt

# the project's own stages, each from the previous database
floorplan: $(FLOW)/2_1_floorplan.odb
$(FLOW)/2_1_floorplan.odb: $(STAMPS)/floorplan | $(FLOW)/1_synth.v
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_1_floorplan.log

scan_swap: $(FLOW)/2_2_scan_swap.odb
$(FLOW)/2_2_scan_swap.odb: $(STAMPS)/scan_swap | $(FLOW)/2_1_floorplan.odb
	$(OPENROAD) flow/scan_swap.tcl 2>&1 | tee $(LOGS)/2_2_scan_swap.log

pdn: $(FLOW)/2_3_pdn.odb
$(FLOW)/2_3_pdn.odb: $(STAMPS)/pdn | $(FLOW)/2_2_scan_swap.odb
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOGS)/2_3_pdn.log

# global placement, then the bist collars' fences and the first legalization
global_place: $(FLOW)/3_1_global_place.odb
$(FLOW)/3_1_gpl.odb: $(STAMPS)/global_place | $(FLOW)/2_3_pdn.odb
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(LOGS)/3_1_gpl.log
$(FLOW)/3_1_global_place.odb: $(STAMPS)/collar_fences | $(FLOW)/3_1_gpl.odb
	$(OPENROAD) flow/collar_fences.tcl 2>&1 | tee $(LOGS)/3_1_global_place.log

scan_stitch: $(FLOW)/3_2_scan_stitch.odb
$(FLOW)/3_2_scan_stitch.odb: $(STAMPS)/scan_stitch | $(FLOW)/3_1_global_place.odb
	$(OPENROAD) flow/scan_stitch.tcl 2>&1 | tee $(LOGS)/3_2_scan_stitch.log

detail_place: $(FLOW)/3_3_detail_place.odb
$(FLOW)/3_3_detail_place.odb: $(STAMPS)/detail_place | $(FLOW)/3_2_scan_stitch.odb
	$(OPENROAD) flow/detail_place.tcl 2>&1 | tee $(LOGS)/3_3_detail_place.log

place_report: $(FLOW)/reports/place_timing.rpt
$(FLOW)/reports/place_timing.rpt: $(STAMPS)/place_report | $(FLOW)/3_3_detail_place.odb
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/place_report.tcl 2>&1 | tee $(LOGS)/3_4_place_report.log

place: place_report

# floorplan and scan targets and the committed pad list on the placed database, after a settings file
# with a rotated sram, a pad list with two rows swapped and settings with two collars swapped have been
# seen to fail them; CI holds the
# stitched global placement to them, a full run the detailed placement
CHECK = REPORT=$(FLOW)/reports/global_place_timing.rpt $(OPENROAD) tests/check_floorplan.tcl
PAD_LIST = flow/handoff/pad_list.csv
CHECK_INPUTS = tests/check_floorplan.tcl flow/handoff/pad_sites.tcl $(PAD_LIST) tests/cases/swapped_collars.tcl

flow_ci: $(FLOW)/3_2_scan_stitch.odb $(CHECK_INPUTS)
	! DATABASE=$(FLOW)/3_2_scan_stitch.odb SETTINGS=tests/cases/rotated_sram.tcl PAD_LIST=$(PAD_LIST) $(CHECK)
	! DATABASE=$(FLOW)/3_2_scan_stitch.odb SETTINGS=flow/settings.tcl PAD_LIST=tests/cases/pad_list_swapped.csv $(CHECK)
	! DATABASE=$(FLOW)/3_2_scan_stitch.odb SETTINGS=tests/cases/swapped_collars.tcl PAD_LIST=$(PAD_LIST) $(CHECK)
	DATABASE=$(FLOW)/3_2_scan_stitch.odb SETTINGS=flow/settings.tcl PAD_LIST=$(PAD_LIST) $(CHECK)

check_floorplan: $(FLOW)/3_3_detail_place.odb $(CHECK_INPUTS)
	! DATABASE=$(FLOW)/3_3_detail_place.odb SETTINGS=tests/cases/rotated_sram.tcl PAD_LIST=$(PAD_LIST) $(CHECK)
	! DATABASE=$(FLOW)/3_3_detail_place.odb SETTINGS=flow/settings.tcl PAD_LIST=tests/cases/pad_list_swapped.csv $(CHECK)
	! DATABASE=$(FLOW)/3_3_detail_place.odb SETTINGS=tests/cases/swapped_collars.tcl PAD_LIST=$(PAD_LIST) $(CHECK)
	DATABASE=$(FLOW)/3_3_detail_place.odb SETTINGS=flow/settings.tcl PAD_LIST=$(PAD_LIST) $(CHECK)

clean_flow:
	rm -rf $(FLOW)

-include flow/backend.mk

# checks
SIGNOFF = signoff run signoff/doris.toml
PYTHON = python3

.PHONY: ci model_test function_check early_check own_check_cases vectors

model_test:
	$(PYTHON) -m pytest -q -p no:cacheprovider model/tests

vectors:
	$(PYTHON) model/gen_vectors.py tests/cases/*.json

function_check: bench_source
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out build/ci/function -j 4

early_check: $(FLOW)/3_2_scan_stitch.odb
	$(SIGNOFF) --early $(FLOW)/3_2_scan_stitch.odb --out build/ci/early -j 4

own_check_cases:
	tests/cases/checks/run_cases.sh

# full sign-off on the final layout, then the project's own checks on the same results, the netlist
# tests and the power breakdown; each runs even when another fails, and the target fails if any does
SIGNOFF_OUT = build/signoff
.PHONY: signoff signoff_run own_checks netlist_tests netlist_bist netlist_scan power_breakdown
signoff: gds
	status=0; \
	$(MAKE) signoff_run || status=1; \
	$(MAKE) own_checks || status=1; \
	$(MAKE) netlist_tests || status=1; \
	$(MAKE) power_breakdown || status=1; \
	exit $$status

SIGNOFF_JOBS ?= 12
signoff_run: bench_source
	$(SIGNOFF) --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS)

CHECK_FLOW ?= $(FLOW)
CHECK_SIGNOFF ?= $(SIGNOFF_OUT)
SPARE_OPTIONS ?=
own_checks:
	status=0; \
	$(PYTHON) scripts/checks/reset_xcheck.py --netlist $(CHECK_FLOW)/6_final.v || status=1; \
	$(PYTHON) scripts/checks/current_density.py --ir $(CHECK_SIGNOFF)/ir --odb $(CHECK_FLOW)/6_final.odb || status=1; \
	scripts/checks/odb_check decap_share $(CHECK_FLOW)/6_final.odb || status=1; \
	scripts/checks/odb_check spare_cells $(CHECK_FLOW)/6_final.odb $(SPARE_OPTIONS) || status=1; \
	scripts/checks/odb_check signal_layers $(CHECK_FLOW)/6_final.odb || status=1; \
	scripts/checks/odb_check utilization $(FLOW)/3_1_global_place.odb || status=1; \
	$(PYTHON) scripts/checks/topmetal2_wide_space.py --gds $(CHECK_FLOW)/6_final.gds --top doris_chip \
	  --markers $(CHECK_FLOW)/reports/topmetal2_wide_space.lyrdb || status=1; \
	exit $$status

# memory bist and scan shift on the final netlist from the pins. The bist runs once fault-free and
# once with a stuck bit in each sram, which must raise bist_fail
NETLIST_TESTS = build/netlist_tests
BIST_FAULTS = u_state_port_a.u_sram:255:63:1 u_state_port_b.u_sram:93:37:0 \
	u_measurement.u_sram:200:0:1 u_scheduler.u_sram:511:31:0 u_sbuf_a0.u_macro:0:15:1 \
	u_sbuf_a1.u_macro:300:7:0 u_sbuf_b0.u_macro:511:0:1 u_sbuf_b1.u_macro:128:9:0

netlist_tests:
	status=0; \
	$(MAKE) netlist_bist || status=1; \
	$(MAKE) netlist_scan || status=1; \
	exit $$status

netlist_bist:
	mkdir -p $(NETLIST_TESTS)
	$(PYTHON) scripts/checks/netlist_bist.py --netlist $(CHECK_FLOW)/6_final.v --work $(NETLIST_TESTS)/bist \
	  $(addprefix --fault ,$(BIST_FAULTS)) 2>&1 | tee $(NETLIST_TESTS)/bist.log

netlist_scan:
	mkdir -p $(NETLIST_TESTS)
	$(PYTHON) scripts/checks/scan_shift.py --netlist $(CHECK_FLOW)/6_final.v --chains $(CHECK_FLOW)/scan_chains.txt \
	  --count 6 --work $(NETLIST_TESTS)/scan_shift 2>&1 | tee $(NETLIST_TESTS)/scan_shift.log

# power by class and by unit on the signed-off database, with the sign-off's activity and typical
# parasitics; it fails where its total strays more than 1% from the sign-off's figure
POWER = build/power
power_breakdown:
	mkdir -p $(POWER)
	POWER_ODB=$(FLOW)/6_final.odb POWER_SPEF=$(SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef \
	  POWER_ACTIVITY=$(SIGNOFF_OUT)/activity/activity.tcl POWER_OUT=$(POWER)/instances.tsv \
	  $(OPENROAD) scripts/power/dump.tcl >$(POWER)/dump.log 2>&1
	$(PYTHON) scripts/power/breakdown.py $(POWER)/instances.tsv --csv $(POWER)/breakdown.csv \
	  --expect-mw "$$($(PYTHON) -c 'import json,sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' $(SIGNOFF_OUT)/report.json)" \
	  | tee $(POWER)/breakdown.txt

# power on a stage's database while working (make stage_power STAGE=4_2_spares): the sign-off's
# power check on a copy of the configuration that names that database, which simulates the stage's
# netlist for its activity, then the breakdown with that activity; before detailed routing the
# check stops at extraction, and the breakdown estimates the wires from placement or global route
STAGE ?= 4_2_spares
STAGE_POWER = $(POWER)/$(STAGE)
.PHONY: stage_power
stage_power: bench_source
	mkdir -p $(STAGE_POWER)
	sed -e 's|^odb = .*|odb = "$(FLOW)/$(STAGE).odb"|' -e 's|^synth = .*|synth = "$(FLOW)/1_synth.v"|' signoff/doris.toml >$(STAGE_POWER)/doris.toml
	signoff run $(STAGE_POWER)/doris.toml --only power --out $(STAGE_POWER)/signoff -j 2 >$(STAGE_POWER)/signoff.log 2>&1 || \
	  grep -q "extraction found no routed net" $(STAGE_POWER)/signoff.log
	test -s $(STAGE_POWER)/signoff/activity/activity.tcl
	POWER_ODB=$(FLOW)/$(STAGE).odb POWER_SPEF=$$(test -s $(STAGE_POWER)/signoff/parasitics/typ_1p20V_25C.spef && echo $(STAGE_POWER)/signoff/parasitics/typ_1p20V_25C.spef) \
	  POWER_ACTIVITY=$(STAGE_POWER)/signoff/activity/activity.tcl POWER_OUT=$(STAGE_POWER)/instances.tsv \
	  $(OPENROAD) scripts/power/dump.tcl >$(STAGE_POWER)/dump.log 2>&1
	$(PYTHON) scripts/power/breakdown.py $(STAGE_POWER)/instances.tsv --csv $(STAGE_POWER)/breakdown.csv | tee $(STAGE_POWER)/breakdown.txt

# the long checks run side by side: sign-off on four cores, the flow on eight
ci:
	$(MAKE) -j 4 model_test function_check flow_ci own_check_cases
	$(MAKE) early_check

# the testbench that judges the design: tb/ with the patches in eco/epoch_edge_select applied to a
# copy, whose design.json the sign-off reads; the RTL stays in rtl/
BENCH_PATCHES = eco/epoch_edge_select
BENCH = build/bench
.PHONY: bench_source
$(STAMPS)/bench_source: FORCE
	@$(STAMP) $@ $(wildcard $(BENCH_PATCHES)/*.patch) scripts/bench_source.py $(shell find tb model -type f -not -name "*.pyc" | sort) design.json
bench_source: $(BENCH)/design.json
$(BENCH)/design.json: $(STAMPS)/bench_source
	$(PYTHON) scripts/bench_source.py --patches $(BENCH_PATCHES) --out $(BENCH)

# release 1.2 (the base database of release 1.1 and ECO 1 on it) is rebuilt and signed off from its
# own commit (2d8abbf, tag release-1.2), named by its hash, since a new clone may lack the tag,
# in a worktree under build/
RELEASE_1_2 = build/release-1.2
.PHONY: release_1_2
release_1_2:
	rm -rf $(RELEASE_1_2)
	git worktree prune
	git worktree add --detach $(RELEASE_1_2) 2d8abbf
	$(MAKE) -C $(RELEASE_1_2) signoff
