NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PYTHON_EXE ?= python3
export FLOW_HOME PDK_ROOT PYTHON_EXE

# Every stage estimates wires with the project's parasitics (flow/set_rc.tcl).
export LAYER_PARASITICS_FILE = flow/set_rc.tcl

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c

DESIGN = dmt_tx
FLOW_VARIANT ?= base
# Stepping C's layout variant, and the variant of stepping A whose synthesis, floorplan and
# placement it shares (see PLACEMENT).
VARIANT_C = base_c
VARIANT_A ?= base
# Stepping D's layout variant: stepping C on a smaller outline, with a configuration of its own.
VARIANT_D = base_d
FLOW_CONFIG = flow/config.mk
FLOW_SETTINGS_FILES = flow/config.mk
ifeq ($(FLOW_VARIANT),$(VARIANT_D))
FLOW_CONFIG = flow/stepping_d/config.mk
FLOW_SETTINGS_FILES = flow/config.mk flow/stepping_d/config.mk flow/stepping_d/targets.mk
endif
FLOW_WORK = build/flow
RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/$(DESIGN)/$(FLOW_VARIANT)
REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/$(DESIGN)/$(FLOW_VARIANT)
LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/$(DESIGN)/$(FLOW_VARIANT)
STAMPS = $(FLOW_WORK)/stamps/$(FLOW_VARIANT)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
       NUM_CORES=$(NUM_CORES) OPENROAD_EXE=$(shell command -v openroad) YOSYS_EXE=$(shell command -v yosys)

# An own stage: one OpenROAD script in the flow's environment, logged under the database's name.
openroad_stage = $(ORFS) run RUN_SCRIPT=$(1) RUN_LOG_NAME_STEM=$(basename $(notdir $@))

.PHONY: all synth floorplan place cts grt route final check-clock-tree-bad report layout-picture route-picture route-picture-d ci-flow early ci-d clean check-flow check-floorplan check-floorplan-bad FORCE \
        model-check cases-check bench mutants coverage verify ci scan-check reset-check signoff \
        own-scan_shift own-reset_xcheck own-utilization own-clock_tree own-idle_power clock-tree-corners power-sources
.DEFAULT_GOAL := ci-flow

all: ci-flow

# CONTENT STAMPS
# A stage reruns when the hash of its inputs changes, whatever their dates. A stamp is rewritten
# only when its content differs, and each stamp hashes the one before it.
define content_hash
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(basename $(notdir $@)) changed"; fi
endef

# SYNTHESIS
VERILOG_FILES ?= $(sort $(wildcard rtl/*.sv))

ifneq ($(FLOW_VARIANT),$(VARIANT_C))

ifneq ($(FLOW_VARIANT),$(VARIANT_D))
$(STAMPS)/1_synth.sha: $(VERILOG_FILES) constraints/dmt_tx.sdc flow/config.mk FORCE
	$(content_hash)

$(RESULTS)/1_synth.odb: $(STAMPS)/1_synth.sha
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

FLOORPLAN_INPUTS =
else
# Stepping D takes stepping A's synthesis unchanged, from A's build (build-steppings makes it
# first), and lays it out from its own floorplan on.
A_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/$(DESIGN)/$(VARIANT_A)

$(STAMPS)/1_synth.sha: $(FLOW_WORK)/stamps/$(VARIANT_A)/1_synth.sha FORCE
	$(content_hash)

$(RESULTS)/1_synth.odb: $(STAMPS)/1_synth.sha
	@mkdir -p $(RESULTS) $(LOGS)
	cp $(A_RESULTS)/1_* $(A_RESULTS)/mem.json $(A_RESULTS)/clock_period.txt $(RESULTS)/
	cp $(FLOW_WORK)/logs/ihp-sg13g2/$(DESIGN)/$(VARIANT_A)/1_* $(LOGS)/
	touch $@

FLOORPLAN_INPUTS = flow/stepping_d/config.mk flow/stepping_d/fastroute.tcl flow/stepping_d/macro_place.tcl
endif

synth: $(RESULTS)/1_synth.odb

# FLOORPLAN
$(STAMPS)/2_1_floorplan.sha: $(STAMPS)/1_synth.sha flow/floorplan.tcl flow/tracks.tcl flow/fastroute.tcl flow/set_rc.tcl $(FLOORPLAN_INPUTS) FORCE
	$(content_hash)

$(RESULTS)/2_1_floorplan.odb: $(STAMPS)/2_1_floorplan.sha | $(RESULTS)/1_synth.odb
	$(call openroad_stage,flow/floorplan.tcl)

$(STAMPS)/2_2_floorplan_macro.sha: $(STAMPS)/2_1_floorplan.sha flow/macro_place.tcl FORCE
	$(content_hash)

# Stepping D's script runs the shared one and adds keep-outs of its own.
MACRO_PLACE_TCL = $(if $(filter $(VARIANT_D),$(FLOW_VARIANT)),flow/stepping_d/macro_place.tcl,flow/macro_place.tcl)

$(RESULTS)/2_2_floorplan_macro.odb: $(STAMPS)/2_2_floorplan_macro.sha | $(RESULTS)/2_1_floorplan.odb
	$(call openroad_stage,$(MACRO_PLACE_TCL))

$(STAMPS)/2_3_floorplan_pins.sha: $(STAMPS)/2_2_floorplan_macro.sha flow/pin_place.tcl FORCE
	$(content_hash)

$(RESULTS)/2_3_floorplan_pins.odb: $(STAMPS)/2_3_floorplan_pins.sha | $(RESULTS)/2_2_floorplan_macro.odb
	$(call openroad_stage,flow/pin_place.tcl)

$(STAMPS)/2_4_floorplan_scan.sha: $(STAMPS)/2_3_floorplan_pins.sha flow/scan_replace.tcl FORCE
	$(content_hash)

$(RESULTS)/2_4_floorplan_scan.odb: $(STAMPS)/2_4_floorplan_scan.sha | $(RESULTS)/2_3_floorplan_pins.odb
	$(call openroad_stage,flow/scan_replace.tcl)

$(STAMPS)/2_5_floorplan_pdn.sha: $(STAMPS)/2_4_floorplan_scan.sha flow/pdn.tcl FORCE
	$(content_hash)

$(RESULTS)/2_5_floorplan_pdn.odb: $(STAMPS)/2_5_floorplan_pdn.sha | $(RESULTS)/2_4_floorplan_scan.odb
	$(call openroad_stage,flow/pdn.tcl)

# ORFS's later steps read the floorplan under these names.
$(RESULTS)/2_floorplan.odb: $(RESULTS)/2_5_floorplan_pdn.odb
	cp $< $@
	cp $(RESULTS)/1_synth.sdc $(RESULTS)/2_floorplan.sdc

floorplan: $(RESULTS)/2_floorplan.odb

# PLACEMENT
$(STAMPS)/3_1_place_gp.sha: $(STAMPS)/2_5_floorplan_pdn.sha flow/global_place.tcl FORCE
	$(content_hash)

$(RESULTS)/3_1_place_gp.odb: $(STAMPS)/3_1_place_gp.sha | $(RESULTS)/2_floorplan.odb
	$(call openroad_stage,flow/global_place.tcl)

$(STAMPS)/3_2_place_scan.sha: $(STAMPS)/3_1_place_gp.sha flow/scan_stitch.tcl FORCE
	$(content_hash)

$(RESULTS)/3_2_place_scan.odb: $(STAMPS)/3_2_place_scan.sha | $(RESULTS)/3_1_place_gp.odb
	$(call openroad_stage,flow/scan_stitch.tcl)

# repair_design and legalization are ORFS's own steps, which start from 3_3_place_gp.
include flow/place.mk

$(STAMPS)/3_place.sha: $(STAMPS)/3_2_place_scan.sha flow/place.mk flow/place_repair.tcl flow/global_connect.tcl flow/repair_setup.tcl FORCE
	$(content_hash)

$(RESULTS)/3_place.odb: $(STAMPS)/3_place.sha | $(RESULTS)/3_2_place_scan.odb
	cp $(RESULTS)/3_2_place_scan.odb $(RESULTS)/3_3_place_gp.odb
	$(ORFS) $(PLACE_SETTINGS) do-3_4_place_resized do-3_5_place_dp
	$(ORFS) $(PLACE_SETTINGS) run RUN_SCRIPT=flow/repair_setup.tcl RUN_LOG_NAME_STEM=3_6_place_repair_setup
	cp $(RESULTS)/3_6_place_repair_setup.odb $@
	cp $(RESULTS)/2_floorplan.sdc $(RESULTS)/3_place.sdc

else
# Stepping C has stepping A's RTL, macros, pins, outline and placement scripts, and shares A's
# synthesis, floorplan and placement: its variant takes A's results and logs up to the placement.
# Placement at another thread count is another placement, so C starts from the one that A's build
# made at A's thread count, and C's own thread count applies from the clock tree on. A's build
# makes them first (build-steppings); without A's placement stamp make stops here.
A_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/$(DESIGN)/$(VARIANT_A)

$(STAMPS)/3_place.sha: $(FLOW_WORK)/stamps/$(VARIANT_A)/3_place.sha FORCE
	$(content_hash)

$(RESULTS)/3_place.odb: $(STAMPS)/3_place.sha
	@mkdir -p $(RESULTS) $(LOGS)
	cp $(A_RESULTS)/1_* $(A_RESULTS)/2_* $(A_RESULTS)/3_* $(A_RESULTS)/mem.json $(A_RESULTS)/clock_period.txt $(RESULTS)/
	cp $(FLOW_WORK)/logs/ihp-sg13g2/$(DESIGN)/$(VARIANT_A)/[123]_* $(LOGS)/
	touch $@
endif

place: $(RESULTS)/3_place.odb

# CLOCK TREE
include flow/cts.mk
include flow/stepping_c.mk
include flow/stepping_d/cts.mk

$(STAMPS)/4_cts.sha: $(STAMPS)/3_place.sha flow/cts.mk flow/cts_prepare.tcl $(CTS_REPAIR_TCL) constraints/dmt_tx.sdc FORCE
	$(content_hash)

$(RESULTS)/4_cts.odb: $(STAMPS)/4_cts.sha | $(RESULTS)/3_place.odb
	$(ORFS) $(CTS_SETTINGS) do-4_1_cts do-4_cts

cts: $(RESULTS)/4_cts.odb

# GLOBAL ROUTE
# ORFS's own stage routes. The project's script then sets the tap pads on the routes' arrivals,
# repairs at both corners, fixes antennas, reports slack by corner and writes the routes'
# parasitics for the tree check.
include flow/route.mk
include flow/stepping_d/route.mk

$(STAMPS)/5_1_grt.sha: $(STAMPS)/4_cts.sha flow/route.mk flow/sram_antenna.tcl $(GRT_PADS_TCL) $(GRT_REPAIR_TCL) flow/grt_report.tcl $(GRT_INPUTS) FORCE
	$(content_hash)

$(RESULTS)/5_1_grt.odb: $(STAMPS)/5_1_grt.sha | $(RESULTS)/4_cts.odb
	$(ORFS) $(ROUTE_SETTINGS) SKIP_INCREMENTAL_REPAIR=1 SKIP_ANTENNA_REPAIR=1 do-5_1_grt
	$(ORFS) $(ROUTE_SETTINGS) run RUN_SCRIPT=$(GRT_PADS_TCL) RUN_LOG_NAME_STEM=5_1_grt_pads
	$(ORFS) $(ROUTE_SETTINGS) run RUN_SCRIPT=$(GRT_REPAIR_TCL) RUN_LOG_NAME_STEM=5_1_grt_repair
	$(ORFS) run RUN_SCRIPT=flow/grt_report.tcl RUN_LOG_NAME_STEM=5_1_grt_report

# Tree figures at the slow corner, on global-route parasitics, against the limits of the
# specification.
$(REPORTS)/5_1_grt_clock.rpt: $(RESULTS)/5_1_grt.odb scripts/clock_tree_check.tcl
	$(CLOCK_CHECK) RUN_LOG_NAME_STEM=clock_tree_check CLOCK_DB=$< CLOCK_SPEF=$(RESULTS)/5_1_grt_slow.spef \
	  CLOCK_REPORT=$@.new
	mv $@.new $@

grt: $(REPORTS)/5_1_grt_clock.rpt
	cat $(REPORTS)/5_1_grt_summary.rpt $<

# ONE CORNER A SESSION
# Stepping D's flow extracts each corner in a session of its own (DR-41), and its configuration sets
# EXTRACT_SPLIT, so that the scripts that read the parasitics extract nothing themselves. Steppings
# A to C keep their released extraction. $(1) the flow's call, $(2) results folder, $(3) database
# stem, $(4) SPEF stem, $(5) corners
split_extract = $(if $(filter $(VARIANT_D),$(FLOW_VARIANT)),for corner in $(5); do \
  $(1) run RUN_SCRIPT=scripts/clock_extract.tcl RUN_LOG_NAME_STEM=$(4)_extract_$$corner \
    EXTRACT_DB=$(2)/$(3).odb EXTRACT_CORNER=$$corner EXTRACT_SPEF=$(2)/$(4)_$$corner.spef || exit 1; done,true)

# DETAILED ROUTE, FILL AND GDS
$(STAMPS)/5_route.sha: $(STAMPS)/5_1_grt.sha FORCE
	$(content_hash)

$(RESULTS)/5_3_fillcell.odb: $(STAMPS)/5_route.sha | $(RESULTS)/5_1_grt.odb
	$(ORFS) $(ROUTE_SETTINGS) do-5_2_route do-5_3_fillcell

# The last setup and hold misses are repaired on the routes' own parasitics, and the touched nets
# routed again. ORFS's finishing steps read the result as 5_route.
$(STAMPS)/5_4_eco.sha: $(STAMPS)/5_route.sha flow/route_extract.tcl $(ROUTE_ECO_TCL) FORCE
	$(content_hash)

$(RESULTS)/5_route.odb: $(STAMPS)/5_4_eco.sha | $(RESULTS)/5_3_fillcell.odb
	$(call split_extract,$(ORFS),$(RESULTS),5_3_fillcell,5_4_eco_before,slow fast)
	$(ORFS) run RUN_SCRIPT=flow/route_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_before \
	  EXTRACT_DB=5_3_fillcell.odb EXTRACT_STEM=5_4_eco_before
	$(ORFS) $(ROUTE_SETTINGS) run RUN_SCRIPT=$(ROUTE_ECO_TCL) RUN_LOG_NAME_STEM=5_4_eco
	$(call split_extract,$(ORFS),$(RESULTS),5_4_eco,5_4_eco_after,slow fast)
	$(ORFS) run RUN_SCRIPT=flow/route_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_after \
	  EXTRACT_DB=5_4_eco.odb EXTRACT_STEM=5_4_eco_after
	cp $(RESULTS)/5_4_eco.odb $@
	cp $(RESULTS)/5_1_grt.sdc $(RESULTS)/5_route.sdc

route: $(RESULTS)/5_route.odb

$(STAMPS)/6_final.sha: $(STAMPS)/5_4_eco.sha FORCE
	$(content_hash)

$(RESULTS)/6_final.gds: $(STAMPS)/6_final.sha | $(RESULTS)/5_route.odb
	$(ORFS) $(ROUTE_SETTINGS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ORFS) $(ROUTE_SETTINGS) do-gds

final: $(RESULTS)/6_final.gds

# Files that the stages above write beside their database, for the rules that read them.
$(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc $(RESULTS)/6_final.v $(RESULTS)/6_final.spef: $(RESULTS)/6_final.gds ;
$(RESULTS)/1_2_yosys.v: $(RESULTS)/1_synth.odb ;

# With every limit opened to 10 the tree check passes, and a skew limit of 10 ps alone must then
# fail it, as must an insertion limit of 0.5 ns alone, a database that is not there, and its
# slow-corner extraction.
CLOCK_CHECK = $(ORFS) run RUN_SCRIPT=scripts/clock_tree_check.tcl CLOCK_SDC=constraints/dmt_tx.sdc
OPEN_LIMITS = INSERTION_LIMIT=10 SKEW_LIMIT=10 HOLD_AREA_LIMIT=10

check-clock-tree-bad: $(RESULTS)/5_1_grt.odb
	$(CLOCK_CHECK) RUN_LOG_NAME_STEM=clock_tree_check_open CLOCK_DB=$< $(OPEN_LIMITS) \
	  CLOCK_REPORT=$(REPORTS)/clock_tree_check_open.rpt
	! $(CLOCK_CHECK) RUN_LOG_NAME_STEM=clock_tree_check_tight CLOCK_DB=$< $(OPEN_LIMITS) SKEW_LIMIT=0.01 \
	  CLOCK_REPORT=$(REPORTS)/clock_tree_check_tight.rpt
	grep -q "skew over all sinks .* FAIL" $(REPORTS)/clock_tree_check_tight.rpt
	! $(CLOCK_CHECK) RUN_LOG_NAME_STEM=clock_tree_check_late CLOCK_DB=$< $(OPEN_LIMITS) INSERTION_LIMIT=0.5 \
	  CLOCK_REPORT=$(REPORTS)/clock_tree_check_late.rpt
	grep -q "insertion delay .* FAIL" $(REPORTS)/clock_tree_check_late.rpt
	! $(CLOCK_CHECK) RUN_LOG_NAME_STEM=clock_tree_check_missing CLOCK_DB=$(RESULTS)/missing.odb \
	  CLOCK_REPORT=$(REPORTS)/clock_tree_check_missing.rpt
	grep -q "FLW-0502" $(LOGS)/clock_tree_check_missing.log
	! $(ORFS) run RUN_SCRIPT=scripts/clock_extract.tcl RUN_LOG_NAME_STEM=clock_extract_missing \
	  EXTRACT_DB=$(RESULTS)/missing.odb EXTRACT_SPEF=$(RESULTS)/missing_slow.spef
	test ! -e $(RESULTS)/missing_slow.spef

# REPORTS
# Slack by corner in func mode, SRAM read and input hold paths, congestion, and the layout picture.
$(REPORTS)/3_place_summary.rpt: $(RESULTS)/3_place.odb flow/report_place.tcl constraints/func.sdc constraints/dmt_tx.sdc
	$(call openroad_stage,flow/report_place.tcl)

$(REPORTS)/3_place.png: $(RESULTS)/3_place.odb flow/write_def.tcl flow/layout_image.py
	$(ORFS) run RUN_SCRIPT=flow/write_def.tcl RUN_LOG_NAME_STEM=write_def
	$(PYTHON_EXE) flow/layout_image.py $(RESULTS)/3_place.def $@ $$(sed 's/^/--lef /' $(RESULTS)/3_place.lefs)

report: $(REPORTS)/3_place_summary.rpt $(REPORTS)/3_place.png
	cat $<

$(REPORTS)/6_final.png: $(RESULTS)/6_final.gds flow/route_image.py
	$(PYTHON_EXE) flow/route_image.py $< $@

# The committed pictures in runs/ are written here and nowhere else.
layout-picture: $(REPORTS)/3_place.png
	cp $< runs/place.png

# Stepping D's picture comes from its ECO's GDS and rebuilds nothing.
route-picture-d:
	$(PYTHON_EXE) flow/route_image.py $(FLOW_WORK)/results/ihp-sg13g2/$(DESIGN)/$(VARIANT_D)_b/6_final.gds runs/layout_d.png

route-picture: $(REPORTS)/6_final.png
	cp $< runs/layout.png

# CHECKS
MODE_SDC = constraints/dmt_tx.sdc constraints/func.sdc constraints/shift.sdc

check-flow: place
	for sdc in $(MODE_SDC); do \
	  $(ORFS) run RUN_SCRIPT=flow/check_flow.tcl CHECK_SDC=$$sdc RUN_LOG_NAME_STEM=check_flow_$$(basename $$sdc .sdc) || exit 1; \
	done

check-floorplan: place
	$(ORFS) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  FLOORPLAN_DB=$(RESULTS)/2_1_floorplan.odb PLACED_DB=$(RESULTS)/3_place.odb FLOW_SETTINGS="$(FLOW_SETTINGS_FILES)"

# The hand-written bad floorplan must fail the check, with its south pin among the findings.
check-floorplan-bad:
	! $(ORFS) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_bad \
	  FLOORPLAN_DB=tests/cases/bad_floorplan.def PLACED_DB=tests/cases/bad_floorplan.def \
	  FLOW_SETTINGS=tests/cases/bad_floorplan.mk
	grep -q "FAIL: pin sides" $(LOGS)/check_floorplan_bad.log

ci-flow: check-flow check-floorplan check-floorplan-bad report

EARLY_CONFIG = $(if $(filter $(VARIANT_D),$(FLOW_VARIANT)),signoff/dmt_tx_d.toml,signoff/$(DESIGN).toml)
EARLY_OUT = $(if $(filter $(VARIANT_D),$(FLOW_VARIANT)),build/signoff/early_d,build/signoff/early)

early: place
	signoff run $(EARLY_CONFIG) --early $(RESULTS)/3_place.odb -j $(NUM_CORES) --out $(EARLY_OUT)

# Stepping D's floorplan and placement, from A's synthesis, with the floorplan check, the early
# sign-off run and the tree step's leaf rule on a bad input, at D's own thread count (NUM_CORES_D).
ci-d:
	$(MAKE) --no-print-directory FLOW_VARIANT=$(VARIANT_D) NUM_CORES=$(NUM_CORES_D) check-floorplan
	$(MAKE) --no-print-directory FLOW_VARIANT=$(VARIANT_D) NUM_CORES=$(NUM_CORES_D) early
	$(MAKE) --no-print-directory FLOW_VARIANT=$(VARIANT_D) NUM_CORES=$(NUM_CORES_D) check-leaf-rule-bad

# VERIFICATION
SIGNOFF_OUT = build/signoff

model-check:
	python3 model/dmt_model.py check

# The vectors are committed with their generator, so a stale vector file fails here.
cases-check:
	python3 tests/gen_cases.py > /dev/null
	git diff --exit-code --stat -- tests/cases

bench:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench -j $(NUM_CORES) --out $(SIGNOFF_OUT)/bench

mutants:
	signoff run signoff/$(DESIGN).toml --only mutants -j $(NUM_CORES) --out $(SIGNOFF_OUT)/mutants

coverage:
	signoff run signoff/$(DESIGN).toml --only coverage,faults -j $(NUM_CORES) --out $(SIGNOFF_OUT)/coverage

# SCAN AND RESET SIMULATION
# Neither target rebuilds the flow. SCAN_DB can name any database from the stitched placement on.
DFT_WORK = build/dft
SCAN_DB ?= $(RESULTS)/3_place.odb

# A copy of the netlist with one scan link tied low must fail in the trace and in the shift.
scan-check:
	python3 scripts/scan_shift.py $(SCAN_DB) --stitch-log $(LOGS)/3_2_place_scan.log --work $(DFT_WORK)/scan
	python3 tests/dft/cut_scan_link.py $(DFT_WORK)/scan/netlist.v $(DFT_WORK)/scan_cut.v 2000
	! python3 scripts/scan_shift.py $(DFT_WORK)/scan_cut.v --stitch-log $(LOGS)/3_2_place_scan.log \
	  --work $(DFT_WORK)/scan_cut > $(DFT_WORK)/scan_cut.log
	grep -q "scan_out does not repeat scan_in" $(DFT_WORK)/scan_cut.log

# The RTL with the reset of the front end's request flop deleted must leave reg_ack unknown.
reset-check:
	scripts/reset_xcheck.sh $(DFT_WORK)/reset_rtl rtl
	scripts/reset_xcheck.sh $(DFT_WORK)/reset_synth $(RESULTS)/1_2_yosys.v
	rm -rf $(DFT_WORK)/reset_bad
	mkdir -p $(DFT_WORK)/reset_bad/rtl
	cp rtl/*.sv $(DFT_WORK)/reset_bad/rtl
	sed -i '/^ *front_req <= 1.b0;$$/d' $(DFT_WORK)/reset_bad/rtl/dmt_regs_front.sv
	! cmp -s rtl/dmt_regs_front.sv $(DFT_WORK)/reset_bad/rtl/dmt_regs_front.sv
	! scripts/reset_xcheck.sh $(DFT_WORK)/reset_bad/work $(DFT_WORK)/reset_bad/rtl > $(DFT_WORK)/reset_bad.log
	grep -q "reg_ack=x" $(DFT_WORK)/reset_bad.log

include scripts/idle_power.mk

# STEPPING B
include eco/eco.mk

# HAND-OFF VIEWS
include flow/handoff.mk

# SIGN-OFF
# make signoff builds both steppings to GDS, then runs the signoff command with every check in the
# background while the project's own checks run on the final database one after another. An own
# check that fails must be listed in signoff/pending under its name, as must every item that
# signoff finds open.
OWN_CHECKS = scan_shift reset_xcheck utilization clock_tree idle_power
OWN_WORK = build/own_checks
SIGNOFF_ARGS ?= --record

own-scan_shift:
	$(MAKE) --no-print-directory scan-check SCAN_DB=$(RESULTS)/6_final.odb

own-reset_xcheck:
	$(MAKE) --no-print-directory reset-check

own-utilization:
	$(MAKE) --no-print-directory check-floorplan

# The tree after routing at slow, typical and fast. Each corner's extraction of the final database,
# scaled as sign-off scales it, runs in a session of its own, and the check in another. All three
# corners are judged before the target fails. Until commit 40513bf this check read the flow's
# nominal 6_final.spef at slow only; until release 1.1.1 it also failed on register spread and
# macro advance, which it now prints as the tree builder's allocation.
TREE_CORNERS = slow typ fast

# $(1) the flow's call for the variant, $(2) its results folder, $(3) its reports folder
define tree_check_corners
	@status=0; \
	for corner in $(TREE_CORNERS); do \
	  $(1) run RUN_SCRIPT=scripts/clock_extract.tcl RUN_LOG_NAME_STEM=6_final_tree_extract_$$corner \
	    EXTRACT_DB=$(2)/6_final.odb EXTRACT_CORNER=$$corner EXTRACT_SPEF=$(2)/6_final_tree_$$corner.spef \
	    || { status=1; continue; }; \
	  $(1) run RUN_SCRIPT=scripts/clock_tree_check.tcl CLOCK_SDC=constraints/dmt_tx.sdc CLOCK_CORNER=$$corner \
	    RUN_LOG_NAME_STEM=clock_tree_check_final_$$corner CLOCK_DB=$(2)/6_final.odb \
	    CLOCK_SPEF=$(2)/6_final_tree_$$corner.spef CLOCK_REPORT=$(3)/6_final_clock_$$corner.rpt || status=1; \
	done; \
	cat $(foreach corner,$(TREE_CORNERS),$(3)/6_final_clock_$(corner).rpt); \
	exit $$status
endef

own-clock_tree:
	$(call tree_check_corners,$(ORFS),$(RESULTS),$(REPORTS))

own-idle_power:
	$(MAKE) --no-print-directory idle-power

# The tree check at typical and fast, one session a corner, on the hand-off SPEF of that corner
# (make handoff first). The limits are the specification's slow-corner budgets, which the faster
# corners must meet as well.
CLOCK_CORNERS_VARIANT ?= $(FLOW_VARIANT)
CLOCK_CORNERS_VIEWS ?= build/handoff/A
clock-tree-corners:
	for pair in typ:typ_1p20V_25C fast:fast_1p32V_m40C; do \
	  corner=$${pair%%:*}; name=$${pair#*:}; \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_WORK) \
	    FLOW_VARIANT=$(CLOCK_CORNERS_VARIANT) NUM_CORES=$(NUM_CORES) OPENROAD_EXE=$(shell command -v openroad) \
	    YOSYS_EXE=$(shell command -v yosys) run RUN_SCRIPT=scripts/clock_tree_check.tcl \
	    CLOCK_SDC=constraints/dmt_tx.sdc CLOCK_CORNER=$$corner RUN_LOG_NAME_STEM=clock_tree_check_$$corner \
	    CLOCK_DB=$(FLOW_WORK)/results/ihp-sg13g2/$(DESIGN)/$(CLOCK_CORNERS_VARIANT)/6_final.odb \
	    CLOCK_SPEF=$(CLOCK_CORNERS_VIEWS)/dmt_tx_$$name.spef \
	    CLOCK_REPORT=$(FLOW_WORK)/reports/ihp-sg13g2/$(DESIGN)/$(CLOCK_CORNERS_VARIANT)/6_final_clock_$$corner.rpt \
	    || exit 1; \
	done

# Feed points of the static drop analysis, from the grid of the floorplan. The file is committed.
POWER_SOURCES_FILE = $(if $(filter $(VARIANT_D),$(FLOW_VARIANT)),signoff/dmt_tx_d.power.toml,signoff/dmt_tx.power.toml)

power-sources: $(RESULTS)/2_floorplan.odb
	POWER_DB=$< POWER_SOURCES=$(POWER_SOURCES_FILE) openroad -exit -no_init scripts/power_sources.tcl

# Both steppings are signed off side by side, each with its own configuration, own checks and
# work folder. Own checks of stepping B are listed in signoff/pending as stepping_b.CHECK.
OWN_CHECKS_B = $(OWN_CHECKS) supply_compare

own-b-supply_compare:
	$(MAKE) --no-print-directory supply-compare

# $(1) configuration, $(2) variant, $(3) own target prefix, $(4) work folder, $(5) own checks,
# $(6) prefix of their keys in signoff/pending, $(7) sign-off arguments, $(8) a status file to
# wait for before sign-off starts
define signoff_revision
	@mkdir -p $(4)
	@echo "signoff run $(1) in the background, log in $(4)/signoff.log"
	@rm -f $(4)/signoff.status
	@($(if $(8),while [ ! -s $(8) ]; do sleep 10; done;) \
	  signoff run $(1) -D variant=$(2) -j $(NUM_CORES) $(7) > $(4)/signoff.log 2>&1; \
	  echo $$? > $(4)/signoff.status) &
	@for check in $(5); do \
	  if $(MAKE) --no-print-directory $(3)$$check > $(4)/$$check.log 2>&1; then \
	    echo "$(6)$$check PASS" > $(4)/$$check.verdict; \
	  else \
	    echo "$(6)$$check FAIL (see $(4)/$$check.log)" > $(4)/$$check.verdict; \
	  fi; \
	  cat $(4)/$$check.verdict; \
	done
	@while [ ! -s $(4)/signoff.status ]; do sleep 10; done
	@cat $(4)/signoff.log
	@status=$$(cat $(4)/signoff.status); \
	for check in $(5); do \
	  listed=$$(grep -c "^$(6)$$check[ .]" signoff/pending 2>/dev/null); \
	  if grep -q FAIL $(4)/$$check.verdict; then \
	    if [ "$$listed" != 0 ]; then echo "own check $(6)$$check: FAIL, listed in signoff/pending"; \
	    else echo "own check $(6)$$check: FAIL, not listed"; status=1; fi; \
	  elif [ "$$listed" != 0 ]; then echo "own check $(6)$$check: passes but is listed in signoff/pending"; status=1; \
	  else echo "own check $(6)$$check: PASS"; fi; \
	done; \
	exit $$status
endef

# The two targets below judge what is built and build nothing, so that the two can run at once
# without both walking the stamps of the flow.
.PHONY: signoff-stepping-a signoff-stepping-b signoff-stepping-c-judge signoff-stepping-d-judge stepping-c stepping-d build-steppings \
        own-b-extract_scaling extract-scaling-bad

signoff-stepping-a:
	$(call signoff_revision,signoff/dmt_tx.toml,$(FLOW_VARIANT),own-,$(OWN_WORK)/a,$(OWN_CHECKS),,$(SIGNOFF_ARGS))

# Both sign-off runs write their figures to runs/signoff.csv, so within make signoff stepping B's
# starts when stepping A's has ended. The own checks of both run at once.
SIGNOFF_WAIT_B ?=

signoff-stepping-b:
	$(call signoff_revision,signoff/dmt_tx_b.toml,$(VARIANT_B),own-b-,$(OWN_WORK)/b,$(OWN_CHECKS_B),stepping_b.,$(SIGNOFF_ARGS),$(SIGNOFF_WAIT_B))

# Stepping C's judgement: make calls it with C's layout variant, so that B's own-check targets
# judge C's ECO results ($(VARIANT_C)_b) against C's layout. Its sign-off run waits for B's.
SIGNOFF_WAIT_C ?=

signoff-stepping-c-judge:
	$(call signoff_revision,signoff/dmt_tx_c.toml,$(VARIANT_B),own-b-,$(OWN_WORK)/c,$(OWN_CHECKS_B),stepping_c.,$(SIGNOFF_ARGS),$(SIGNOFF_WAIT_C))

# Stepping D's judgement, as stepping C's: B's own-check targets judge D's ECO results
# ($(VARIANT_D)_b) against D's layout. Its sign-off run waits for C's.
SIGNOFF_WAIT_D ?=

# D's flow extracts one corner a session (DR-41), so the corners of its ECO's last extraction must
# carry sign-off's scaling, which stepping C's ECO extraction of several corners in one session
# must fail.
OWN_CHECKS_D = $(OWN_CHECKS_B) extract_scaling

own-b-extract_scaling:
	python3 scripts/spef_scaling.py $(RESULTS_B)/6_final

extract-scaling-bad:
	! python3 scripts/spef_scaling.py $(FLOW_WORK)/results/ihp-sg13g2/$(DESIGN)/$(VARIANT_C)_b/6_final \
	  > build/extract_scaling_bad.log
	grep -q "^FAIL: fast / typ" build/extract_scaling_bad.log

signoff-stepping-d-judge:
	$(call signoff_revision,signoff/dmt_tx_d.toml,$(VARIANT_B),own-b-,$(OWN_WORK)/d,$(OWN_CHECKS_D),stepping_d.,$(SIGNOFF_ARGS),$(SIGNOFF_WAIT_D))

# STEPPING C BUILD
# Stepping C's layout and its ECO, at a thread count of its own, so that it repeats exactly while
# stepping A builds beside it at NUM_CORES.
NUM_CORES_C ?= 6

stepping-c:
	$(MAKE) --no-print-directory FLOW_VARIANT=$(VARIANT_C) VARIANT_A=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES_C) eco

# STEPPING D BUILD
# Stepping D takes A's synthesis and lays it out from its own floorplan, at a thread count of its
# own, so that it repeats exactly.
NUM_CORES_D ?= 8

stepping-d:
	$(MAKE) --no-print-directory FLOW_VARIANT=$(VARIANT_D) VARIANT_A=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES_D) eco

# Stepping A's build makes the synthesis that D shares and the placement that C shares; then A, C
# and D build side by side, each at its own fixed thread count (8, 6 and 8), and stepping B's ECO
# follows A's final database. Each build logs to its own file.
build-steppings:
	@mkdir -p $(OWN_WORK)
	@$(MAKE) --no-print-directory $(RESULTS)/3_place.odb > $(OWN_WORK)/build_a_place.log 2>&1 \
	  || { tail -n 3 $(OWN_WORK)/build_a_place.log; exit 1; }
	@status=0; \
	$(MAKE) --no-print-directory $(RESULTS)/6_final.gds > $(OWN_WORK)/build_a.log 2>&1 & a=$$!; \
	$(MAKE) --no-print-directory stepping-c > $(OWN_WORK)/build_c.log 2>&1 & c=$$!; \
	$(MAKE) --no-print-directory stepping-d > $(OWN_WORK)/build_d.log 2>&1 & d=$$!; \
	wait $$a || status=1; \
	if [ $$status = 0 ]; then $(MAKE) --no-print-directory $(RESULTS_B)/6_final.gds > $(OWN_WORK)/build_b.log 2>&1 || status=1; fi; \
	wait $$c || status=1; \
	wait $$d || status=1; \
	tail -n 3 $(OWN_WORK)/build_a.log $(OWN_WORK)/build_b.log $(OWN_WORK)/build_c.log $(OWN_WORK)/build_d.log; \
	exit $$status

# Each stepping is judged as soon as its build ends, so that A, B and C are judged while D, the
# longest build, still runs. The sign-off runs themselves go one at a time, A, B, C, D, each
# waiting for the status of the one before; a failed build writes a failing status, so that the
# chain goes on.
signoff:
	@mkdir -p $(OWN_WORK)/a $(OWN_WORK)/b $(OWN_WORK)/c $(OWN_WORK)/d
	@rm -f $(OWN_WORK)/a/signoff.status $(OWN_WORK)/b/signoff.status $(OWN_WORK)/c/signoff.status \
	  $(OWN_WORK)/d/signoff.status
	@$(MAKE) --no-print-directory $(RESULTS)/3_place.odb > $(OWN_WORK)/build_a_place.log 2>&1 \
	  || { tail -n 3 $(OWN_WORK)/build_a_place.log; exit 1; }
	@status=0; \
	( if $(MAKE) --no-print-directory $(RESULTS)/6_final.gds > $(OWN_WORK)/build_a.log 2>&1; then \
	    $(MAKE) --no-print-directory signoff-stepping-a > $(OWN_WORK)/stepping_a.log 2>&1 & judge=$$!; \
	    if $(MAKE) --no-print-directory $(RESULTS_B)/6_final.gds > $(OWN_WORK)/build_b.log 2>&1; then \
	      $(MAKE) --no-print-directory signoff-stepping-b SIGNOFF_WAIT_B=$(OWN_WORK)/a/signoff.status \
	        > $(OWN_WORK)/stepping_b.log 2>&1 || chain=1; \
	    else echo "stepping B: build failed" > $(OWN_WORK)/stepping_b.log; echo 1 > $(OWN_WORK)/b/signoff.status; chain=1; fi; \
	    wait $$judge || chain=1; exit $${chain:-0}; \
	  else \
	    echo "stepping A: build failed" > $(OWN_WORK)/stepping_a.log; echo "stepping B: not built" > $(OWN_WORK)/stepping_b.log; \
	    echo 1 > $(OWN_WORK)/a/signoff.status; echo 1 > $(OWN_WORK)/b/signoff.status; exit 1; \
	  fi ) & ab=$$!; \
	( if $(MAKE) --no-print-directory stepping-c > $(OWN_WORK)/build_c.log 2>&1; then \
	    $(MAKE) --no-print-directory FLOW_VARIANT=$(VARIANT_C) signoff-stepping-c-judge \
	      SIGNOFF_WAIT_C=$(OWN_WORK)/b/signoff.status > $(OWN_WORK)/stepping_c.log 2>&1; \
	  else echo "stepping C: build failed" > $(OWN_WORK)/stepping_c.log; echo 1 > $(OWN_WORK)/c/signoff.status; exit 1; fi ) & c=$$!; \
	( if $(MAKE) --no-print-directory stepping-d > $(OWN_WORK)/build_d.log 2>&1; then \
	    $(MAKE) --no-print-directory FLOW_VARIANT=$(VARIANT_D) signoff-stepping-d-judge \
	      SIGNOFF_WAIT_D=$(OWN_WORK)/c/signoff.status > $(OWN_WORK)/stepping_d.log 2>&1; \
	  else echo "stepping D: build failed" > $(OWN_WORK)/stepping_d.log; echo 1 > $(OWN_WORK)/d/signoff.status; exit 1; fi ) & d=$$!; \
	wait $$ab || status=1; wait $$c || status=1; wait $$d || status=1; \
	tail -n 3 $(OWN_WORK)/build_a.log $(OWN_WORK)/build_b.log $(OWN_WORK)/build_c.log $(OWN_WORK)/build_d.log; \
	cat $(OWN_WORK)/stepping_a.log $(OWN_WORK)/stepping_b.log $(OWN_WORK)/stepping_c.log $(OWN_WORK)/stepping_d.log; \
	exit $$status

# RELEASE
# All four configurations under the release bars, where an open item fails, once make signoff has
# built and judged them. Two runs go side by side, A with B and then C with D, each with a folder
# of its own.
.PHONY: release

release:
	@mkdir -p $(OWN_WORK)
	@status=0; \
	signoff run signoff/dmt_tx.toml -D variant=$(FLOW_VARIANT) --release -j $(NUM_CORES) \
	  --out $(SIGNOFF_OUT)/release_a > $(OWN_WORK)/release_a.log 2>&1 & a=$$!; \
	signoff run signoff/dmt_tx_b.toml -D variant=$(VARIANT_B) --release -j $(NUM_CORES) \
	  --out $(SIGNOFF_OUT)/release_b > $(OWN_WORK)/release_b.log 2>&1 & b=$$!; \
	wait $$a || status=1; wait $$b || status=1; \
	signoff run signoff/dmt_tx_c.toml -D variant=$(VARIANT_C)_b --release -j $(NUM_CORES) \
	  --out $(SIGNOFF_OUT)/release_c > $(OWN_WORK)/release_c.log 2>&1 & c=$$!; \
	signoff run signoff/dmt_tx_d.toml -D variant=$(VARIANT_D)_b --release -j $(NUM_CORES) \
	  --out $(SIGNOFF_OUT)/release_d > $(OWN_WORK)/release_d.log 2>&1 & d=$$!; \
	wait $$c || status=1; wait $$d || status=1; \
	tail -n 3 $(OWN_WORK)/release_a.log $(OWN_WORK)/release_b.log $(OWN_WORK)/release_c.log \
	  $(OWN_WORK)/release_d.log; exit $$status

# EXTRA DRC RULES
# The kit's extra rules take over an hour on this die, and sign-off leaves them out of a release
# over 10,000 cells, so they run once on each final database, from a copy of the configuration
# that turns them on.
.PHONY: drc-extra

drc-extra:
	@mkdir -p build/drc_extra
	sed -e 's/^extra_rules = false$$/extra_rules = true/' signoff/dmt_tx.toml > build/drc_extra/dmt_tx.toml
	sed -e 's/^extra_rules = false$$/extra_rules = true/' signoff/dmt_tx_b.toml > build/drc_extra/dmt_tx_b.toml
	grep -q "^extra_rules = true" build/drc_extra/dmt_tx.toml
	grep -q "^extra_rules = true" build/drc_extra/dmt_tx_b.toml
	signoff run build/drc_extra/dmt_tx.toml -D variant=$(FLOW_VARIANT) --only drc -j 2 \
	  --out $(SIGNOFF_OUT)/drc_extra_a > build/drc_extra/a.log 2>&1 & a=$$!; \
	signoff run build/drc_extra/dmt_tx_b.toml -D variant=$(VARIANT_B) --only drc -j 2 \
	  --out $(SIGNOFF_OUT)/drc_extra_b > build/drc_extra/b.log 2>&1 & b=$$!; \
	wait $$a; wait $$b; tail -n 4 build/drc_extra/a.log build/drc_extra/b.log

# Stepping C's final database, in a run of its own (three threads).
.PHONY: drc-extra-c

drc-extra-c:
	@mkdir -p build/drc_extra
	sed -e 's/^extra_rules = false$$/extra_rules = true/' signoff/dmt_tx_c.toml > build/drc_extra/dmt_tx_c.toml
	grep -q "^extra_rules = true" build/drc_extra/dmt_tx_c.toml
	signoff run build/drc_extra/dmt_tx_c.toml -D variant=$(VARIANT_C)_b --only drc -j 3 \
	  --out $(SIGNOFF_OUT)/drc_extra_c > build/drc_extra/c.log 2>&1; status=$$?; \
	tail -n 4 build/drc_extra/c.log; exit $$status

# Stepping D's final database, in a run of its own (three threads).
.PHONY: drc-extra-d

drc-extra-d:
	@mkdir -p build/drc_extra
	sed -e 's/^extra_rules = false$$/extra_rules = true/' signoff/dmt_tx_d.toml > build/drc_extra/dmt_tx_d.toml
	grep -q "^extra_rules = true" build/drc_extra/dmt_tx_d.toml
	signoff run build/drc_extra/dmt_tx_d.toml -D variant=$(VARIANT_D)_b --only drc -j 3 \
	  --out $(SIGNOFF_OUT)/drc_extra_d > build/drc_extra/d.log 2>&1; status=$$?; \
	tail -n 4 build/drc_extra/d.log; exit $$status

verify: model-check cases-check bench mutants

# CONTINUOUS INTEGRATION
# The checks run in five lanes side by side, each at a fixed thread count and with a log of its own
# in build/ci: model, vectors and bench (1 thread), mutants (3), coverage with the deliberate faults
# (3), and stepping A's synthesis followed by A's placement and checks at NUM_CORES beside D's at
# NUM_CORES_D. With CI's NUM_CORES of 4 that is 15 threads. Every lane runs to its end, and the
# target fails if any lane failed. Coverage joins CI from the RTL freeze.
CI_LOGS = build/ci
CI_LANES = verify mutants coverage synth flow_a flow_d

ci:
	@mkdir -p $(CI_LOGS)
	@rm -f $(foreach lane,$(CI_LANES),$(CI_LOGS)/$(lane).log)
	@failed=; \
	$(MAKE) --no-print-directory model-check cases-check bench NUM_CORES=1 > $(CI_LOGS)/verify.log 2>&1 & verify=$$!; \
	$(MAKE) --no-print-directory mutants NUM_CORES=3 > $(CI_LOGS)/mutants.log 2>&1 & mutants=$$!; \
	$(MAKE) --no-print-directory coverage NUM_CORES=3 > $(CI_LOGS)/coverage.log 2>&1 & coverage=$$!; \
	if $(MAKE) --no-print-directory synth > $(CI_LOGS)/synth.log 2>&1; then \
	  $(MAKE) --no-print-directory ci-flow early > $(CI_LOGS)/flow_a.log 2>&1 & a=$$!; \
	  $(MAKE) --no-print-directory ci-d > $(CI_LOGS)/flow_d.log 2>&1 & d=$$!; \
	  wait $$a || failed="$$failed flow_a"; \
	  wait $$d || failed="$$failed flow_d"; \
	else \
	  failed="$$failed synth"; \
	fi; \
	wait $$verify || failed="$$failed verify"; \
	wait $$mutants || failed="$$failed mutants"; \
	wait $$coverage || failed="$$failed coverage"; \
	for lane in $(CI_LANES); do \
	  if [ -e $(CI_LOGS)/$$lane.log ]; then echo "=== $$lane ($(CI_LOGS)/$$lane.log)"; cat $(CI_LOGS)/$$lane.log; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "make ci failed in:$$failed"; exit 1; fi; \
	echo "make ci passed in every lane"

clean:
	rm -rf $(FLOW_WORK)

FORCE:
