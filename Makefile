# sbd: soft-decision BCH Chase front end on sky130hd

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PYTHON_EXE ?= python3
# Release 1.3 is built with eight threads; the results depend on the count
# (the synthesis stamp holds it), so keep one count to a build folder.
NUM_CORES ?= 8
# 1 maps two-input XOR and XNOR gates to XOR2 and XNOR2 cells (flow/xor_map.v):
# 48,053 cells against 59,790 and placed slack +0.14 against -0.31 ns (run r09).
# SYNTH_XOR_MODULES is the Yosys selection of modules where it does so. In
# every module (*, the default from Release 1.3) against the GF multipliers
# only (sbd_gf_mult*, Release 1.2): 6,837 fewer cells, 10% less routed wire,
# 12% less standard-cell power at full load, +0.472 against +0.062 ns of
# setup slack (runs r22 and r21, runs/outline_1_3.rst); the outline follows
# the netlist at 46%.
SYNTH_KEEP_XOR ?= 1
SYNTH_XOR_MODULES ?= *
export TMPDIR ?= /tmp

BUILD := build
FLOW_DIR ?= $(BUILD)/flow
STAMPS := $(FLOW_DIR)/stamps
LOGS := $(FLOW_DIR)/logs
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

.PHONY: help
help:
	@echo "Flow:   synth floorplan place cts grt route eco antenna trim finish gds views pictures"
	@echo "Checks: ci-flow check-floorplan check-rules"
	@echo "Tests:  model bench bench-mults signoff-function signoff-early signoff ci"
	@echo "NUM_CORES=$(NUM_CORES) pins the thread count of every tool."

# ---------------------------------------------------------------------------
# Content stamps
# A stamp holds the hash of its inputs and is rewritten only when that hash
# changes, so a fresh checkout with new file dates rebuilds nothing.

.PHONY: FORCE
FORCE:

$(STAMPS)/%.hash: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(HASH_INPUTS)); echo "$(HASH_VALUES)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $(@F)"; fi

include flow/platform.mk

# OpenROAD stages read the previous database and write their own.
STAGE_ENV := FLOW_DIR=$(FLOW_DIR) FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) SLOW_LIB=$(SLOW_LIB) \
	FAST_LIB=$(FAST_LIB) SRAM_LIB=$(SRAM_LIB) SRAM_LEF=$(SRAM_LEF)
OPENROAD := openroad -no_init -no_splash -threads $(NUM_CORES) -exit
COMMON_TCL := flow/common.tcl rules/sbd_rules.tcl constraints/sbd_func.sdc constraints/sbd_ports.sdc

# $(call run_stage,script,log name[,more environment])
run_stage = mkdir -p $(LOGS) && $(STAGE_ENV) $(3) env time -f "$(2): %e s, %M KB peak" \
	$(OPENROAD) $(1) 2>&1 | tee $(LOGS)/$(2).log

# ---------------------------------------------------------------------------
# Synthesis (ORFS)

ORFS_WORK := $(abspath $(FLOW_DIR))/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/sky130hd/sbd/base
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
	NUM_CORES=$(NUM_CORES) FLOW_HOME=$(FLOW_HOME) SYNTH_KEEP_XOR=$(SYNTH_KEEP_XOR) \
	SYNTH_XOR_MODULES='$(SYNTH_XOR_MODULES)' \
	VERILOG_FILES="$(abspath $(RTL_FILES))" \
	LIB_FILES="$(SLOW_LIB) $(abspath $(SRAM_LIB))" \
	ADDITIONAL_LEFS="$(abspath $(SRAM_LEF))"

$(STAMPS)/synth.hash: HASH_INPUTS = $(RTL_FILES) flow/config.mk flow/synth.tcl flow/xor_map.v constraints/sbd_func.sdc \
	constraints/sbd_ports.sdc
$(STAMPS)/synth.hash: HASH_VALUES = $(RTL_FILES) $(NUM_CORES) $(SYNTH_KEEP_XOR) $(SYNTH_XOR_MODULES)

# ORFS judges its inputs by date, so its results are cleared first and the
# stamp alone decides when synthesis runs.
$(FLOW_DIR)/1_synth.odb: $(STAMPS)/synth.hash $(SRAM_LIB) $(SRAM_LEF)
	rm -rf $(ORFS_WORK)
	mkdir -p $(LOGS)
	$(ORFS) synth 2>&1 | tee $(LOGS)/1_synth.log
	cp $(ORFS_RESULTS)/1_synth.odb $@
	cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_DIR)/1_synth.v

.PHONY: synth
synth: $(FLOW_DIR)/1_synth.odb

# ---------------------------------------------------------------------------
# Floorplan and clock estimate

$(STAMPS)/floorplan.hash: HASH_INPUTS = flow/floorplan.tcl $(COMMON_TCL)
$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/1_synth.odb $(STAMPS)/floorplan.hash
	$(call run_stage,flow/floorplan.tcl,2_floorplan)

$(STAMPS)/clock_estimate.hash: HASH_INPUTS = scripts/clock_estimate.tcl $(COMMON_TCL)
$(FLOW_DIR)/clock_estimate.sdc: $(FLOW_DIR)/2_floorplan.odb $(STAMPS)/clock_estimate.hash
	$(call run_stage,scripts/clock_estimate.tcl,clock_estimate,ESTIMATE_DB=$< ESTIMATE_SDC=$@)

.PHONY: floorplan
floorplan: $(FLOW_DIR)/2_floorplan.odb $(FLOW_DIR)/clock_estimate.sdc

# ---------------------------------------------------------------------------
# Power grid

$(STAMPS)/pdn.hash: HASH_INPUTS = flow/pdn.tcl $(COMMON_TCL)
$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/2_floorplan.odb $(STAMPS)/pdn.hash
	$(call run_stage,flow/pdn.tcl,3_pdn)

# ---------------------------------------------------------------------------
# Manufacturability rules

$(STAMPS)/rules.hash: HASH_INPUTS = rules/apply_rules.tcl $(COMMON_TCL)
$(FLOW_DIR)/4_rules.odb: $(FLOW_DIR)/3_pdn.odb $(STAMPS)/rules.hash
	$(call run_stage,rules/apply_rules.tcl,4_rules)

# ---------------------------------------------------------------------------
# Scan

$(STAMPS)/scan.hash: HASH_INPUTS = flow/scan.tcl $(COMMON_TCL)
$(FLOW_DIR)/5_scan.odb: $(FLOW_DIR)/4_rules.odb $(STAMPS)/scan.hash
	$(call run_stage,flow/scan.tcl,5_scan)

# ---------------------------------------------------------------------------
# Placement
# These stages read the clock estimate, so its content is part of their
# stamps. An estimate rebuilt to the same latencies rebuilds nothing.

PLACE_INPUTS := $(COMMON_TCL) $(FLOW_DIR)/clock_estimate.sdc

$(STAMPS)/gpl.hash $(STAMPS)/resize.hash $(STAMPS)/dpl.hash: | $(FLOW_DIR)/clock_estimate.sdc

$(STAMPS)/gpl.hash: HASH_INPUTS = flow/global_place.tcl $(PLACE_INPUTS)
$(FLOW_DIR)/6_1_gpl.odb: $(FLOW_DIR)/5_scan.odb $(STAMPS)/gpl.hash
	$(call run_stage,flow/global_place.tcl,6_1_gpl)

$(STAMPS)/stitch.hash: HASH_INPUTS = flow/stitch.tcl $(COMMON_TCL)
$(FLOW_DIR)/6_2_stitch.odb: $(FLOW_DIR)/6_1_gpl.odb $(STAMPS)/stitch.hash
	$(call run_stage,flow/stitch.tcl,6_2_stitch)

$(STAMPS)/resize.hash: HASH_INPUTS = flow/resize.tcl $(PLACE_INPUTS)
$(FLOW_DIR)/6_3_resize.odb: $(FLOW_DIR)/6_2_stitch.odb $(STAMPS)/resize.hash
	$(call run_stage,flow/resize.tcl,6_3_resize)

$(STAMPS)/dpl.hash: HASH_INPUTS = flow/detail_place.tcl $(PLACE_INPUTS)
$(FLOW_DIR)/7_dpl.odb: $(FLOW_DIR)/6_3_resize.odb $(STAMPS)/dpl.hash
	$(call run_stage,flow/detail_place.tcl,7_dpl)

.PHONY: place
place: $(FLOW_DIR)/7_dpl.odb

# ---------------------------------------------------------------------------
# Clock tree, routing and finish
# Every stage after the tree reads the SDC with the tree built, so the SDC is
# part of each stamp through COMMON_TCL.

$(STAMPS)/cts.hash: HASH_INPUTS = flow/cts.tcl $(COMMON_TCL)
$(FLOW_DIR)/8_cts.odb: $(FLOW_DIR)/7_dpl.odb $(STAMPS)/cts.hash
	$(call run_stage,flow/cts.tcl,8_cts)

$(STAMPS)/grt.hash: HASH_INPUTS = flow/global_route.tcl $(COMMON_TCL)
$(FLOW_DIR)/9_grt.odb: $(FLOW_DIR)/8_cts.odb $(STAMPS)/grt.hash
	$(call run_stage,flow/global_route.tcl,9_grt)

$(STAMPS)/route.hash: HASH_INPUTS = flow/route_trunks.tcl flow/detail_route.tcl flow/route_held.tcl \
	rules/clock_trunks.tcl $(COMMON_TCL)
$(FLOW_DIR)/10_route.odb: $(FLOW_DIR)/9_grt.odb $(STAMPS)/route.hash
	$(call run_stage,flow/route_trunks.tcl,10_1_trunks)
	$(call run_stage,flow/route_trunks.tcl,10_2_lift,TRUNK_STEP=lift)
	$(call run_stage,flow/detail_route.tcl,10_route)

$(STAMPS)/antenna.hash: HASH_INPUTS = flow/antenna_rounds.tcl flow/route_held.tcl flow/macro_antenna.tcl \
	rules/clock_trunks.tcl $(COMMON_TCL)
$(FLOW_DIR)/11_antenna.odb: $(FLOW_DIR)/11_eco_3.odb $(STAMPS)/antenna.hash
	$(call run_stage,flow/antenna_rounds.tcl,11_antenna)

$(STAMPS)/trim.hash: HASH_INPUTS = flow/skew_trim.tcl flow/port_registers.tcl flow/route_held.tcl rules/clock_trunks.tcl \
	$(COMMON_TCL)
$(FLOW_DIR)/12_trim.odb: $(FLOW_DIR)/11_antenna.odb $(STAMPS)/trim.hash
	$(call run_stage,flow/skew_trim.tcl,12_trim_extract,TRIM_STEP=extract)
	$(call run_stage,flow/skew_trim.tcl,12_trim_swap,TRIM_STEP=trim)
	$(call run_stage,flow/skew_trim.tcl,12_trim_rest,TRIM_STEP=rest)
	$(call run_stage,flow/skew_trim.tcl,12_trim,TRIM_STEP=route)

$(STAMPS)/finish.hash: HASH_INPUTS = flow/finish.tcl $(COMMON_TCL)
$(FLOW_DIR)/final.odb: $(FLOW_DIR)/12_trim.odb $(STAMPS)/finish.hash
	$(call run_stage,flow/finish.tcl,final)

.PHONY: cts grt route eco antenna trim finish
cts: $(FLOW_DIR)/8_cts.odb
grt: $(FLOW_DIR)/9_grt.odb
route: $(FLOW_DIR)/10_route.odb
eco: $(FLOW_DIR)/11_eco_3.odb
antenna: $(FLOW_DIR)/11_antenna.odb
trim: $(FLOW_DIR)/12_trim.odb
finish: $(FLOW_DIR)/final.odb

# ECO on the routed database: timing and electrical repair with extracted
# parasitics, then antenna rounds, ahead of the final database. The antenna
# rounds' diodes load nets that the repair had already sized (one net at
# 154 fF against 81.49 in run r13), so a second round extracts the first
# round's result and repairs again.
$(STAMPS)/eco.hash: HASH_INPUTS = flow/eco.tcl flow/eco_extract.tcl flow/route_held.tcl flow/macro_antenna.tcl \
	rules/clock_trunks.tcl $(COMMON_TCL)
$(FLOW_DIR)/11_eco.odb: $(FLOW_DIR)/10_route.odb $(STAMPS)/eco.hash
	$(call run_stage,flow/eco_extract.tcl,11_eco_extract,ECO_IN=10_route)
	$(call run_stage,flow/eco.tcl,11_eco_1,ECO_IN=10_route ECO_OUT=11_eco_1 ECO_SPLIT=0)
	$(call run_stage,flow/eco_extract.tcl,11_eco_extract_2,ECO_IN=11_eco_1)
	$(call run_stage,flow/eco.tcl,11_eco,ECO_IN=11_eco_1 ECO_OUT=11_eco ECO_SPLIT=1)

# A third round on the second round's extraction. The second round's
# repair_design buffers judge the nets they drive on a Steiner estimate, and
# its long-net split sees the extraction from before them: in run r20 a
# buffer it inserted (wire17598) drove the diodes of the first round's
# antenna repair and failed sign-off's electrical item (1.659 ns of slew at
# u_slots/_2150_/B, 90.81 fF against 81.49 fF). A stage of its own, so that
# the rounds before it stand. Its split also takes the far loads of a net of
# a buf_8 or larger with more than one load (ECO_SPLIT=2, flow/eco.tcl).
$(FLOW_DIR)/11_eco_3.odb: $(FLOW_DIR)/11_eco.odb $(STAMPS)/eco.hash
	$(call run_stage,flow/eco_extract.tcl,11_eco_extract_3,ECO_IN=11_eco)
	$(call run_stage,flow/eco.tcl,11_eco_3,ECO_IN=11_eco ECO_OUT=11_eco_3 ECO_SPLIT=2)

# ---------------------------------------------------------------------------
# GDS and hand-off views

PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
GDS_INPUTS := $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(SRAM_KIT)/gds/$(SRAM).gds

# KLayout finds the LEFs relative to the DEF's folder.
$(FLOW_DIR)/gds/klayout.lyt: $(SRAM_LEF)
	mkdir -p $(@D)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sky130hd.lyt \
		--output $@ --reference-dir $(FLOW_DIR) \
		--lef-files $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEF)

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb $(FLOW_DIR)/gds/klayout.lyt
	mkdir -p $(LOGS)
	klayout -zz -rd design_name=sbd -rd in_def=$(FLOW_DIR)/final.def -rd in_files="$(GDS_INPUTS)" \
		-rd seal_file="" -rd out_file=$(FLOW_DIR)/final.new.gds -rd tech_file=$(FLOW_DIR)/gds/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOGS)/gds.log
	! grep -i -E "^ *(error|warning).*(via|lef)" $(LOGS)/gds.log
	mv $(FLOW_DIR)/final.new.gds $@

VIEWS := $(FLOW_DIR)/views
TYPICAL_LIB := $(SC_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
VIEW_ENV := $(STAGE_ENV) TYPICAL_LIB=$(TYPICAL_LIB)
VIEW_INPUTS := $(FLOW_DIR)/final.odb flow/views.tcl rules/sbd_rules.tcl constraints/sbd_ports.sdc $(SRAM_LIB)
VIEW_FILES := $(addprefix $(VIEWS)/,sbd.gds sbd.lef sbd_slow.lib sbd_typical.lib sbd_fast.lib sbd.v sbd.spef \
	sbd_func.sdc sbd_shift.sdc)

# $(call run_view,view): one OpenROAD session for the LEF, a mode's SDC or a corner's model
run_view = mkdir -p $(VIEWS) $(LOGS) && $(VIEW_ENV) VIEW=$(1) $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/view_$(1).log

$(VIEWS)/sbd.lef: $(VIEW_INPUTS)
	$(call run_view,lef)

# Each corner's model is written in a session with that corner alone. With
# several loaded, the fast model gets the slow corner's clock-to-output.
$(VIEWS)/sbd_%.lib: $(VIEW_INPUTS) constraints/sbd_func.sdc
	$(call run_view,$*)

$(VIEWS)/sbd_func.sdc $(VIEWS)/sbd_shift.sdc: $(VIEWS)/sbd_%.sdc: $(VIEW_INPUTS) constraints/sbd_%.sdc
	$(call run_view,$*)

$(VIEWS)/sbd.gds: $(FLOW_DIR)/final.gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS)/sbd.v: $(FLOW_DIR)/final.odb
	mkdir -p $(@D)
	cp $(FLOW_DIR)/final.v $@

$(VIEWS)/sbd.spef: $(FLOW_DIR)/final.odb
	mkdir -p $(@D)
	cp $(FLOW_DIR)/final.spef $@

$(VIEWS)/SHA256SUMS: $(VIEW_FILES)
	cd $(VIEWS) && sha256sum $(notdir $^) > SHA256SUMS

.PHONY: gds views
gds: $(FLOW_DIR)/final.gds
views: $(VIEWS)/SHA256SUMS
	@ls -l $(VIEWS)

# The rule report and the idle-power report of the final database. Both keep
# their report when a target is missed, and fail when the report is cut short.
$(VIEWS)/rules.rpt: $(FLOW_DIR)/final.odb rules/check_rules.tcl rules/sbd_rules.tcl rules/clock_trunks.tcl \
	rules/reserved_tracks.tcl
	mkdir -p $(@D)
	RULES_DB=$< $(OPENROAD) rules/check_rules.tcl > $@.new 2>&1 || true
	test $$(grep -c -E '^rule +[a-z_0-9]+ +[0-9]+ violations' $@.new) -eq 3
	mv $@.new $@

$(VIEWS)/idle_power.rpt: $(FLOW_DIR)/final.odb scripts/idle_power.sh
	mkdir -p $(@D)
	$(STAGE_ENV) POWER_DB=$< FINAL_SPEF=$(FLOW_DIR)/final.spef NUM_CORES=$(NUM_CORES) \
		POWER_BUILD=$(FLOW_DIR)/power scripts/idle_power.sh > $@.new 2>&1 || true
	grep -q -E '^(PASS|FAIL) idle_ratio' $@.new
	mv $@.new $@

# The committed text views in handoff/, each with a header naming its
# generator and commit. They are written here and never edited by hand.
HANDOFF_FILES := sbd.lef sbd_slow.lib sbd_typical.lib sbd_fast.lib sbd_func.sdc sbd_shift.sdc rules.rpt idle_power.rpt

.PHONY: handoff
handoff: views $(VIEWS)/rules.rpt $(VIEWS)/idle_power.rpt
	$(PYTHON_EXE) scripts/handoff/stamp_views.py --views $(VIEWS) --work $(FLOW_DIR)/views_work --out handoff \
		$(HANDOFF_FILES)
	cd $(VIEWS) && sha256sum $(notdir $(VIEW_FILES)) rules.rpt idle_power.rpt > SHA256SUMS
	@ls -l handoff

# View checks and their fault runs
# The LEF against the GDS and the reserved tracks, and each corner's model
# against sign-off's port slacks (SIGNOFF_OUT names a finished sign-off run).
VIEW_CHECKS := $(FLOW_DIR)/view_checks
SIGNOFF_OUT ?= build/signoff/sbd

.PHONY: check-lef check-lef-fault check-liberty check-liberty-fault check-views
check-lef: $(VIEWS)/sbd.lef $(VIEWS)/sbd.gds
	$(PYTHON_EXE) scripts/handoff/check_lef.py $(VIEWS)/sbd.lef $(VIEWS)/sbd.gds

check-lef-fault: $(VIEWS)/sbd.lef $(VIEWS)/sbd.gds
	mkdir -p $(VIEW_CHECKS)
	PYTHON_EXE=$(PYTHON_EXE) scripts/handoff/check_lef_fault.sh $(VIEWS)/sbd.lef $(VIEWS)/sbd.gds $(VIEW_CHECKS)

check-liberty: $(VIEWS)/sbd_slow.lib $(VIEWS)/sbd_typical.lib $(VIEWS)/sbd_fast.lib
	$(PYTHON_EXE) scripts/handoff/check_liberty.py --views $(VIEWS) --signoff $(SIGNOFF_OUT)

check-liberty-fault: $(VIEWS)/sbd_slow.lib $(VIEWS)/sbd_typical.lib $(VIEWS)/sbd_fast.lib
	mkdir -p $(VIEW_CHECKS)
	PYTHON_EXE=$(PYTHON_EXE) scripts/handoff/check_liberty_fault.sh $(VIEWS) $(SIGNOFF_OUT) $(VIEW_CHECKS)

check-views: check-lef check-lef-fault check-liberty check-liberty-fault

# ---------------------------------------------------------------------------
# Pictures and global-route congestion

# The router's congestion map is filled only in a GUI session, which runs
# here without a display.
$(STAMPS)/congestion.hash: HASH_INPUTS = flow/congestion.tcl $(COMMON_TCL) $(FLOW_DIR)/clock_estimate.sdc
$(FLOW_DIR)/pictures/congestion.csv: $(FLOW_DIR)/7_dpl.odb $(STAMPS)/congestion.hash
	mkdir -p $(LOGS)
	$(STAGE_ENV) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(NUM_CORES) \
		-gui flow/congestion.tcl 2>&1 | tee $(LOGS)/congestion.log

.PHONY: pictures
pictures: $(FLOW_DIR)/pictures/congestion.csv
	$(PYTHON_EXE) flow/pictures.py $(FLOW_DIR)/pictures
	@ls -l $(FLOW_DIR)/pictures/*.png

# The routed layout as drawn, with the kit's layer colours
$(FLOW_DIR)/pictures/routed.png: $(FLOW_DIR)/final.gds flow/picture_gds.py
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/picture_gds.py $< \
		$(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.lyp $@

.PHONY: picture-routed
picture-routed: $(FLOW_DIR)/pictures/routed.png

# ---------------------------------------------------------------------------
# Checks

CHECK_DB ?= $(FLOW_DIR)/7_dpl.odb
RULES_DB ?= $(FLOW_DIR)/7_dpl.odb
RULES_FAULTS := $(FLOW_DIR)/faults

# CI: synthesis and the flow through global placement and scan stitching,
# then the checks that must stop a landing.
.PHONY: ci-flow
ci-flow: $(FLOW_DIR)/6_2_stitch.odb
	$(call run_stage,flow/ci_checks.tcl,ci_checks,CI_DB=$<)

.PHONY: check-floorplan
check-floorplan: $(CHECK_DB)
	mkdir -p $(LOGS)
	CHECK_DB=$(CHECK_DB) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log
	# Fault run: one macro moved one site east must fail the stub check
	if CHECK_DB=$(CHECK_DB) CHECK_FAULT=macro_shift $(OPENROAD) scripts/check_floorplan.tcl \
		> $(LOGS)/check_floorplan_fault.log 2>&1; then \
		echo "the floorplan check passed a macro moved one site"; exit 1; \
	fi
	grep -q "^FAIL macro_stubs" $(LOGS)/check_floorplan_fault.log
	grep "^FAIL" $(LOGS)/check_floorplan_fault.log

# The rule check's fault runs first: a wire planted on a reserved track and
# a detour planted on a clock trunk, each in a copy of the database, must
# raise its rule's count by one. Then the check itself, which fails while any
# rule's count is above zero.
.PHONY: check-rules
check-rules: $(RULES_DB)
	mkdir -p $(LOGS) $(RULES_FAULTS)
	scripts/check_rules_fault.sh reserved_met4 $(RULES_DB) $(RULES_FAULTS)
	scripts/check_rules_fault.sh clock_layers $(RULES_DB) $(RULES_FAULTS)
	RULES_DB=$(RULES_DB) $(OPENROAD) rules/check_rules.tcl 2>&1 | tee $(LOGS)/check_rules.log

# ---------------------------------------------------------------------------
# Model, bench and sign-off

.PHONY: model vectors bench bench-mults signoff-function signoff-early ci
model:
	python3 model/sbd_model.py --check

vectors:
	python3 model/gen_cases.py

bench:
	scripts/run_bench.sh

bench-mults:
	scripts/run_bench.sh --mults 26
	scripts/run_bench.sh --mults 34

signoff-function:
	signoff run signoff/sbd.toml --only lock,design,bench,coverage,mutants --out build/signoff/function

signoff-early: $(FLOW_DIR)/6_2_stitch.odb
	signoff run signoff/sbd.toml --early $< --out build/signoff/early

# The whole sign-off run on the routed design, then the project's own checks
SIGNOFF_THREADS ?= 8
.PHONY: signoff
signoff: views
	$(STAGE_ENV) THREADS=$(SIGNOFF_THREADS) scripts/signoff.sh

# The landing test: every step runs, and the last line counts them.
ci:
	scripts/ci.sh
