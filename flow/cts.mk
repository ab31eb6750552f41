# CLOCK TREE
# Handed to ORFS on its command line, because config.mk is an input of synthesis. The kit's fanout
# limit of 8 binds the tree's leaves, and the root needs a buffer distance of its own.
CTS_SETTINGS = \
  CTS_CLUSTER_SIZE=8 \
  CTS_BUF_DISTANCE=200 \
  SKIP_CTS_REPAIR_TIMING=1 \
  PRE_CTS_TCL=flow/cts_prepare.tcl \
  POST_CTS_TCL=flow/cts_repair.tcl \
  FLOW_SDC=constraints/dmt_tx.sdc \
  HOLD_SLACK_MARGIN=0.06
