# GLOBAL ROUTE
# Stepping D's global route after the tree reached an overflow of 6 after the stock 30 rounds of
# rip-up (11,016, 1,993, 89, 60, 22, 6 at rounds 5 to 30), all at the spine's mouth into band U,
# so it gets 50 rounds.
#
# Both this route and the route of the repaired nets put timing-critical nets on the layers of
# least resistance. Metal2 and Metal3 have three to four times the resistance of Metal4 and
# Metal5, and on D's long datapath wires this took the worst slack at the start of the repair from
# -2.015 to -0.886 ns on one placement. The route of the repaired nets goes on with congestion.
ifeq ($(FLOW_VARIANT),$(VARIANT_D))
ROUTE_SETTINGS += GLOBAL_ROUTE_ARGS='-congestion_iterations 50 -congestion_report_iter_step 5 -verbose -resistance_aware' \
  GRT_REPAIR_ARGS='-resistance_aware -allow_congestion'

# POWER RECOVERY
# Cells off the critical paths are downsized after the repair, down to zero setup slack on the
# routes' estimate. On trial 3 that estimate read 0.67 ns less than sign-off on the worst path
# (-0.217 against +0.454 ns), which is the margin left. The run record "Stepping D: area
# derivative" has the figures. D's own repair script skips recovery while setup is missed and
# keeps delay cells for hold repair.
ROUTE_SETTINGS += POWER_RECOVERY=100 POWER_RECOVERY_MARGIN=0.0
GRT_REPAIR_TCL = flow/stepping_d/grt_repair.tcl

# DETAILED ROUTE PASSES
# The detailed route stops after 20 passes, and each detailed route of the post-route ECO and of
# stepping B's ECO after 10. A route that has not converged by then keeps its violations, which
# the stage's report and sign-off's drc check show, and the build goes on to its ECOs and
# sign-off. On the global routes of b0f14b4 the count went 564, 514, 514 and 507 in passes 6 to 9.
ROUTE_SETTINGS += DETAILED_ROUTE_END_ITERATION=20 ECO_ROUTE_ITERATIONS=10
ECO_ROUTE_SETTINGS = ECO_ROUTE_ITERATIONS=10
STEPPING_SETTINGS += flow/stepping_d/route.mk

# METAL2
# The adjustment set before global routing is kept in the database for the later stages.
ROUTE_SETTINGS := $(subst PRE_GLOBAL_ROUTE_TCL=flow/sram_antenna.tcl,PRE_GLOBAL_ROUTE_TCL=flow/stepping_d/global_route.tcl,$(ROUTE_SETTINGS))
GRT_INPUTS = flow/stepping_d/route.mk flow/stepping_d/global_route.tcl
endif
