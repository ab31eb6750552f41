# CLOCK TREE
# Handed to ORFS on its command line, because config.mk is an input of synthesis. Leaf clusters
# of four stay under the kit's fanout limit of 8 with an SRAM's two clock pins added, and give a
# tighter tree than clusters of eight in the sparse slice strips. The root needs a buffer distance
# of its own. The hold margin covers stepping B's 60 ps of hold uncertainty against the 40 ps of
# the SDC, with 40 ps left for routing.
CTS_SETTINGS = \
  CTS_CLUSTER_SIZE=4 \
  CTS_BUF_DISTANCE=200 \
  SKIP_CTS_REPAIR_TIMING=1 \
  PRE_CTS_TCL=flow/cts_prepare.tcl \
  POST_CTS_TCL=flow/cts_repair.tcl \
  FLOW_SDC=constraints/dmt_tx.sdc \
  HOLD_SLACK_MARGIN=0.06
