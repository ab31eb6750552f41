# CLOCK TREE
# Handed to ORFS on its command line, because config.mk is an input of synthesis. The trunk from
# the pin to the gates and the taps below them are the hook's own. CTS_ARGS replaces the CTS_*
# settings, so the flags are spelled out: leaf clusters of four stay under the kit's fanout limit
# of 8 with an SRAM's two clock pins added. The prepare hook appends -clk_nets with the tap nets
# and reg_clk. The hold margin covers stepping B's 60 ps of hold uncertainty against the 40 ps of
# the SDC, with 40 ps left for routing.
CTS_SETTINGS = \
  CTS_ARGS='-sink_clustering_enable -repair_clock_nets -distance_between_buffers 200 -sink_clustering_size 4' \
  SKIP_CTS_REPAIR_TIMING=1 \
  PRE_CTS_TCL=flow/cts_prepare.tcl \
  POST_CTS_TCL=flow/cts_repair.tcl \
  FLOW_SDC=constraints/dmt_tx.sdc \
  HOLD_SLACK_MARGIN=0.06
