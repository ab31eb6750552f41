# IDLE POWER
# Standard-cell power of the bench's idle run against whole symbol periods of its workload run, on
# the final netlist and extraction at the typical corner. Neither target rebuilds the flow.
POWER_WORK ?= build/power
POWER_NETLIST ?= $(RESULTS)/6_final.v
POWER_SPEF ?= $(RESULTS)/6_final.spef

.PHONY: idle-power idle-power-bad

idle-power:
	python3 scripts/idle_power.py $(POWER_NETLIST) $(POWER_SPEF) --work $(POWER_WORK)/check

# The full-load dump of the last idle-power run, given as the idle one as well, must fail at 100%,
# its idle dump given as full load must fail for not spanning whole symbol periods, and a netlist
# that is not there must stop the script.
idle-power-bad:
	test -f $(POWER_WORK)/check/workload.vcd
	test -f $(POWER_WORK)/check/idle.vcd
	! python3 scripts/idle_power.py $(POWER_NETLIST) $(POWER_SPEF) --work $(POWER_WORK)/swapped \
	  --idle-activity $(POWER_WORK)/check/workload.vcd --load-activity $(POWER_WORK)/check/workload.vcd \
	  > $(POWER_WORK)/swapped.log
	grep -q "^FAIL: idle standard-cell power is 100.00% of full load" $(POWER_WORK)/swapped.log
	! python3 scripts/idle_power.py $(POWER_NETLIST) $(POWER_SPEF) --work $(POWER_WORK)/partial \
	  --idle-activity $(POWER_WORK)/check/idle.vcd --load-activity $(POWER_WORK)/check/idle.vcd \
	  > $(POWER_WORK)/partial.log 2>&1
	grep -q "^FAIL: full-load activity .* not a whole number of symbol periods" $(POWER_WORK)/partial.log
	! python3 scripts/idle_power.py $(POWER_WORK)/missing.v $(POWER_SPEF) --work $(POWER_WORK)/missing \
	  > $(POWER_WORK)/missing.log 2>&1
	grep -q "^FAIL: .*missing.v not found" $(POWER_WORK)/missing.log

# POWER BREAKDOWN
# Standard-cell power by group and part at full load (run record "Stepping C: power recovery"), on
# a variant's final netlist and extraction and the full-load dump of its idle-power check, which
# must have run (own-idle_power or own-b-idle_power). It rebuilds nothing.
BREAKDOWN_VARIANT ?= $(FLOW_VARIANT)
BREAKDOWN_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/$(DESIGN)/$(BREAKDOWN_VARIANT)
BREAKDOWN_VCD ?= build/power_$(BREAKDOWN_VARIANT)/check/workload.vcd

.PHONY: power-breakdown power-breakdown-bad

power-breakdown:
	python3 scripts/power_breakdown.py $(BREAKDOWN_RESULTS)/6_final.v $(BREAKDOWN_RESULTS)/6_final.spef \
	  $(BREAKDOWN_VCD) --out build/power_breakdown/$(BREAKDOWN_VARIANT) --label "$(BREAKDOWN_VARIANT), full load"

# A dump that is not there must stop it, and so must a netlist that is not a netlist.
power-breakdown-bad:
	@mkdir -p build/power_breakdown/bad
	! python3 scripts/power_breakdown.py $(BREAKDOWN_RESULTS)/6_final.v $(BREAKDOWN_RESULTS)/6_final.spef \
	  build/power_breakdown/bad/missing.vcd --out build/power_breakdown/bad/missing > build/power_breakdown/bad/missing.log 2>&1
	grep -q "^FAIL: .*missing.vcd not found" build/power_breakdown/bad/missing.log
	echo "module dmt_tx; endmodule" > build/power_breakdown/bad/empty.v
	! python3 scripts/power_breakdown.py build/power_breakdown/bad/empty.v $(BREAKDOWN_RESULTS)/6_final.spef \
	  $(BREAKDOWN_VCD) --out build/power_breakdown/bad/empty > build/power_breakdown/bad/empty.log 2>&1
	grep -q "^FAIL: " build/power_breakdown/bad/empty.log

# POWER ESTIMATE BEFORE DETAILED ROUTING
# A trial's standard-cell power at global route, on the routes' slow-corner parasitics, the
# netlist of 5_1_grt.odb and the full-load dump of stepping B's release netlist (ESTIMATE_VCD). The
# nets that the trial shares with B take B's activity and the rest (the trial's own clock nets
# among them) OpenSTA's defaults, so the figure ranks trials and is no sign-off figure; stepping
# A's global route, estimated the same way, is the reference.
ESTIMATE_VARIANT ?= $(FLOW_VARIANT)
ESTIMATE_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/$(DESIGN)/$(ESTIMATE_VARIANT)
ESTIMATE_VCD ?= build/power_$(FLOW_VARIANT)_b/check/workload.vcd

.PHONY: power-estimate

power-estimate:
	@mkdir -p build/power_estimate/$(ESTIMATE_VARIANT)
	NETLIST_DB=$(ESTIMATE_RESULTS)/5_1_grt.odb NETLIST_OUT=build/power_estimate/$(ESTIMATE_VARIANT)/5_1_grt.v \
	  openroad -exit -no_init -threads 1 scripts/grt_netlist.tcl > build/power_estimate/$(ESTIMATE_VARIANT)/netlist.log 2>&1 \
	  || { tail -5 build/power_estimate/$(ESTIMATE_VARIANT)/netlist.log; exit 1; }
	python3 scripts/power_breakdown.py build/power_estimate/$(ESTIMATE_VARIANT)/5_1_grt.v \
	  $(ESTIMATE_RESULTS)/5_1_grt_slow.spef $(ESTIMATE_VCD) --out build/power_estimate/$(ESTIMATE_VARIANT)/breakdown \
	  --label "$(ESTIMATE_VARIANT) at global route, estimate"
