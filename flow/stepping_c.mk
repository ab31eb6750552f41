# STEPPING C
# Stepping C is a full-layer revision for power on the same RTL, macros, pins, outline and grid.
# Its layout is stepping A's flow with a clock tree built for power, in the flow variant
# $(VARIANT_C); stepping B's ECO (eco/eco.mk) then takes it to B's hold uncertainty and transition
# limit in the variant $(VARIANT_C)_b, which signoff/dmt_tx_c.toml judges. The choices and their
# savings are in the run record "Stepping C: power recovery". VARIANT_C is set in the Makefile,
# whose placement rules read it: C shares stepping A's synthesis, floorplan and placement.

# Stepping A's scripts and settings, which the other variants keep. The stamps of the clock tree,
# the global route and the ECO hash the files named here.
CTS_REPAIR_TCL = flow/cts_repair.tcl
GRT_PADS_TCL = flow/grt_pads.tcl
GRT_REPAIR_TCL = flow/grt_repair.tcl
ROUTE_ECO_TCL = flow/route_eco.tcl
ECO_HOLD_MARGIN = 0.06
STEPPING_SETTINGS =

# Stepping D takes the same settings on its own floorplan.
ifneq ($(filter $(FLOW_VARIANT),$(VARIANT_C) $(VARIANT_D)),)
# CLOCK TREE
# On stepping B's release database the 939 leaf buffers, all sg13g2_buf_16, drew 11.9 of the
# clock group's 22.9 mW at full load, 8.7 mW of it as their own internal power, and their inputs
# another 2.4 mW on the levels above. The tree builder keeps stepping A's sg13g2_buf_16 for its
# roots and levels, which hold the tap trees' balance, and a leaf takes eight registers, the kit's
# fanout limit, with the same diameter setting. flow/stepping_c/cts_repair.tcl then makes each leaf an
# sg13g2_buf_8 where that keeps its slew, makes the tap pads sg13g2_buf_4, and gives an SRAM that
# finds no room on a leaf a clock buffer of its own. Trees of sg13g2_buf_8 throughout saved more
# at global route but put the latest register 0.22 ns later and, after detailed routing, at
# 3.262 ns with 0.773 ns of register spread (run record "Stepping C: power recovery", trial 2).
CTS_SETTINGS = \
  CTS_ARGS='-sink_clustering_enable -repair_clock_nets -distance_between_buffers 400 -sink_clustering_size 8 -sink_clustering_max_diameter 100' \
  SKIP_CTS_REPAIR_TIMING=1 \
  PRE_CTS_TCL=flow/cts_prepare.tcl \
  POST_CTS_TCL=flow/stepping_c/cts_repair.tcl \
  FLOW_SDC=constraints/dmt_tx.sdc \
  HOLD_SLACK_MARGIN=0.06
CTS_REPAIR_TCL = flow/stepping_c/cts_repair.tcl flow/stepping_c.mk
GRT_PADS_TCL = flow/stepping_c/grt_pads.tcl

# The post-route ECO lines the taps up again with pads on the routes' extraction, where the
# register spread of trial 6 came to 0.551 ns against 0.354 ns on global routes.
ROUTE_ECO_TCL = flow/stepping_c/route_eco.tcl
STEPPING_SETTINGS = flow/stepping_c.mk

# HOLD MARGIN OF THE ECO
# With the kit's Liberty 0.1.4, stepping B's hold at fast came out 40 ps under its sign-off figure
# with 0.1.3 (+0.049 to +0.009 ns), and sign-off read 11 ps less than the ECO's margin of 60 ps.
# A margin of 80 ps leaves about 30 ps with 0.1.4: 0.080 - 0.011 - 0.040.
ECO_HOLD_MARGIN = 0.08
endif
