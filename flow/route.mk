# ROUTING
# Handed to ORFS on its command line, as for the clock tree. Global routing repairs design rules,
# setup and hold on the routes' parasitics at both corners, with the clock tree's hold margin, and
# then antennas. Fill is plain fill cells: the kit's decap cells break rule M1.b beside some
# cells. Metrics reports are left out, since the project's own reports follow each stage.
ROUTE_SETTINGS = \
  PRE_GLOBAL_ROUTE_TCL=flow/sram_antenna.tcl \
  HOLD_SLACK_MARGIN=0.06 \
  FILL_CELLS='sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8' \
  SKIP_REPORT_METRICS=1
