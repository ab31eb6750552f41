# Stepping D is stepping C on a smaller outline: the same synthesis, macros, port sides, grid
# pattern and clock-tree settings, with its own floorplan and everything after it.
include flow/config.mk

# FLOORPLAN
# The die may take at most 7.0 mm2 at about 1.6:1. The derivation is in the specification's
# floorplan section for stepping D.
export CORE_UTILIZATION = 65.2
export CORE_ASPECT_RATIO = 0.625
export DIE_AREA_LIMIT = 7000000
export PIN_BAND = 20
export ROW_3 = buffer_2

# PLACEMENT
# At the shared target of 0.45 the spine filled to it, and each butterfly's datapath was split
# between the spine and band U, up to 800 um apart. Its multiplier paths then crossed the mouth of
# the spine several times and read 1.7 ns worse on the global routes than on the placement
# estimate. At 0.55 the datapath stayed closer together, but the global route kept an overflow of
# 57 at the corners of the spine's mouth. 0.50 keeps more of the transform in the spine and routes.
export PLACE_DENSITY = 0.50

# KEEP-OUTS
# Cells stay off the two corners of the spine's mouth into band U, 60 um each way
# (flow/stepping_d/macro_place.tcl).
export MOUTH_KEEPOUT = 60

# ROUTING
export FASTROUTE_TCL = flow/stepping_d/fastroute.tcl

# PARASITICS
# Each corner is extracted in a session of its own (DR-41).
export EXTRACT_SPLIT = 1
