# STEPPING B
# Stepping B is an ECO on a copy of stepping A's final database of the same FLOW_VARIANT, and its
# results form the flow variant $(FLOW_VARIANT)_b. Stepping B changes no RTL and no test, so eco/
# holds no patch.
VARIANT_B = $(FLOW_VARIANT)_b
RESULTS_B = $(FLOW_WORK)/results/ihp-sg13g2/$(DESIGN)/$(VARIANT_B)
REPORTS_B = $(FLOW_WORK)/reports/ihp-sg13g2/$(DESIGN)/$(VARIANT_B)
LOGS_B = $(FLOW_WORK)/logs/ihp-sg13g2/$(DESIGN)/$(VARIANT_B)
STAMPS_B = $(FLOW_WORK)/stamps/$(VARIANT_B)

ORFS_B = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(VARIANT_B) \
         NUM_CORES=$(NUM_CORES) OPENROAD_EXE=$(shell command -v openroad) YOSYS_EXE=$(shell command -v yosys)

.PHONY: eco eco-size eco-check-bad supply-compare supply-compare-bad \
        own-b-scan_shift own-b-reset_xcheck own-b-utilization own-b-clock_tree own-b-idle_power

# SIZE
# Pins over 0.75 ns and hold endpoints under 20 ps of slack on A's final database, in both sign-off
# modes, with sign-off's own extraction of that database.
ECO_SIZE_DB ?= $(RESULTS)/6_final.odb
ECO_SIZE_SPEF ?= $(SIGNOFF_OUT)/$(DESIGN)/parasitics

eco-size:
	@mkdir -p $(REPORTS_B)
	for mode in func shift; do \
	  $(ORFS_B) run RUN_SCRIPT=scripts/eco_size.tcl RUN_LOG_NAME_STEM=eco_size_$$mode \
	    SIZE_DB=$(ECO_SIZE_DB) SIZE_SPEF_DIR=$(ECO_SIZE_SPEF) SIZE_MODE=$$mode \
	    SIZE_REPORT=$(REPORTS_B)/eco_size_$$mode.rpt || exit 1; \
	done
	cat $(REPORTS_B)/eco_size_func.rpt $(REPORTS_B)/eco_size_shift.rpt

# CLOCK LEAVES
# Register clock pins over ECO_CLOCK_SLEW (ns, at typical) are moved to a new leaf buffer in each
# round (eco/stepping_b.tcl). Empty leaves the clock tree frozen, as stepping B needs. Stepping C's
# tree keeps the tree builder's long leaves; on the release 1.3 layout one of them ran 950 um from
# its leaf buffer back to two registers beside the parent's driver, with 213 ps of clock slew at
# typical against the specification's 150 ps and the latest arrival of the tree (2.986 ns at
# slow). Stepping D splits its long leaves in its tree step.
ifeq ($(FLOW_VARIANT),$(VARIANT_C))
ECO_CLOCK_SLEW = 0.14
endif
ECO_CLOCK_SLEW ?=

# ECO
# The stage reads A's final results and does not build them, so make final comes first. Its stamp
# hashes those results themselves, and they are copied into B's variant, so that B keeps the
# database it was made from while A is rebuilt. Each round of eco/stepping_b.tcl repairs on the
# parasitics of the round before, which eco/extract.tcl writes in a session of its own. Round 1
# leaves nets whose new routes run longer than the resizer's estimate, and round 2 repairs them on
# those routes.
# Typical joins the flow's two corners, because sign-off times hold at all three. The hold margin
# is derived in the run record "Stepping B: hold and transition ECO".
ECO_SETTINGS = \
  CORNERS='slow typ fast' \
  HOLD_SLACK_MARGIN=$(ECO_HOLD_MARGIN) \
  ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) \
  FILL_CELLS='sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8' \
  SKIP_REPORT_METRICS=1 \
  $(ECO_ROUTE_SETTINGS)

eco_extract = $(call split_extract,$(ORFS_B),$(RESULTS_B),$(1),$(1),slow typ fast); \
              $(ORFS_B) $(ECO_SETTINGS) run RUN_SCRIPT=eco/extract.tcl RUN_LOG_NAME_STEM=$(1)_extract \
              EXTRACT_DB=$(1).odb EXTRACT_SDC=$(1).sdc EXTRACT_STEM=$(1)
eco_round = $(ORFS_B) $(ECO_SETTINGS) run RUN_SCRIPT=eco/stepping_b.tcl RUN_LOG_NAME_STEM=$(2) \
            ECO_INPUT=$(1) ECO_OUTPUT=$(2)

$(STAMPS_B)/6_eco.sha: $(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc $(RESULTS)/1_2_yosys.v \
                       eco/eco.mk eco/extract.tcl eco/stepping_b.tcl eco/split_nets.tcl constraints/stepping_b.sdc \
                       $(STEPPING_SETTINGS) FORCE
	$(content_hash)

$(RESULTS_B)/6_final.gds: $(STAMPS_B)/6_eco.sha
	@mkdir -p $(RESULTS_B)
	cp $(RESULTS)/6_final.odb $(RESULTS_B)/6_0_start.odb
	cp $(RESULTS)/6_final.sdc $(RESULTS_B)/6_0_start.sdc
	cp $(RESULTS)/1_2_yosys.v $(RESULTS_B)/1_2_yosys.v
	$(call eco_extract,6_0_start)
	$(call eco_round,6_0_start,6_0_round1)
	$(call eco_extract,6_0_round1)
	$(call eco_round,6_0_round1,6_1_fill)
	cp $(RESULTS_B)/6_1_fill.sdc $(RESULTS_B)/6_final.sdc
	$(ORFS_B) $(ECO_SETTINGS) do-6_report
	$(ORFS_B) $(ECO_SETTINGS) do-gds
	$(call eco_extract,6_final)

eco: $(RESULTS_B)/6_final.gds
	cat $(REPORTS_B)/6_0_start_summary.rpt $(REPORTS_B)/6_0_round1_eco.rpt $(REPORTS_B)/6_0_round1_summary.rpt \
	  $(REPORTS_B)/6_1_fill_eco.rpt $(REPORTS_B)/6_final_summary.rpt

# SIGN-OFF CONFIGURATION
# Stepping B's SDC with A's 40 ps of hold uncertainty must fail sign-off's sdc check.
eco-check-bad:
	signoff validate signoff/dmt_tx_b.toml
	! signoff run signoff/dmt_tx_b.toml -D variant=$(VARIANT_B) \
	  -D stepping_sdc=tests/cases/stepping_b/hold_40ps.sdc --only sdc -j $(NUM_CORES) \
	  --out $(SIGNOFF_OUT)/stepping_b_hold_40ps > $(SIGNOFF_OUT)/stepping_b_hold_40ps.log 2>&1
	grep -q "fail uncertainty/func: clk hold, reg_clk hold: 0.04 ns" $(SIGNOFF_OUT)/stepping_b_hold_40ps.log
	grep -q "fail uncertainty/shift: clk hold, reg_clk hold: 0.04 ns" $(SIGNOFF_OUT)/stepping_b_hold_40ps.log

# SUPPLY WIRES
# The power grid has no key in sign-off's [frozen] table, so B's special wires are compared with A's
# here. A copy of A's database with one strap cut must fail.
SUPPLY_COMPARE = openroad -exit -no_init -threads $(NUM_CORES) scripts/supply_compare.tcl

supply-compare:
	@mkdir -p $(REPORTS_B)
	SUPPLY_START=$(RESULTS_B)/6_0_start.odb SUPPLY_FINAL=$(RESULTS_B)/6_final.odb $(SUPPLY_COMPARE) \
	  > $(REPORTS_B)/supply_compare.log 2>&1 || { cat $(REPORTS_B)/supply_compare.log; exit 1; }
	grep "supply" $(REPORTS_B)/supply_compare.log

supply-compare-bad:
	@mkdir -p $(REPORTS_B)
	CUT_START=$(RESULTS)/6_final.odb CUT_OUT=$(REPORTS_B)/supply_cut.odb \
	  openroad -exit -no_init -threads $(NUM_CORES) tests/cases/stepping_b/cut_strap.tcl
	! SUPPLY_START=$(RESULTS)/6_final.odb SUPPLY_FINAL=$(REPORTS_B)/supply_cut.odb $(SUPPLY_COMPARE) \
	  > $(REPORTS_B)/supply_compare_bad.log 2>&1
	grep -q "FAIL: supply wires differ" $(REPORTS_B)/supply_compare_bad.log

# OWN CHECKS OF STEPPING B
# make signoff judges B through signoff-stepping-b in the Makefile. These targets take A's variant
# and judge B's results, each own check with its own work folder. Scan shift reads A's stitch log.
# B's floorplan and placement are A's, so the floorplan check runs on A's databases, without
# building them, under a log of its own.
own-b-scan_shift:
	$(MAKE) --no-print-directory scan-check SCAN_DB=$(RESULTS_B)/6_final.odb DFT_WORK=build/dft_$(VARIANT_B)

own-b-reset_xcheck:
	$(MAKE) --no-print-directory reset-check DFT_WORK=build/dft_$(VARIANT_B)

own-b-utilization:
	$(ORFS) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_b \
	  FLOORPLAN_DB=$(RESULTS)/2_1_floorplan.odb PLACED_DB=$(RESULTS)/3_place.odb FLOW_SETTINGS="$(FLOW_SETTINGS_FILES)"

own-b-clock_tree:
	$(call tree_check_corners,$(ORFS_B),$(RESULTS_B),$(REPORTS_B))

own-b-idle_power:
	$(MAKE) --no-print-directory idle-power POWER_NETLIST=$(RESULTS_B)/6_final.v \
	  POWER_SPEF=$(RESULTS_B)/6_final.spef POWER_WORK=build/power_$(VARIANT_B)
