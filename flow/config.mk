export DESIGN_NAME = dmt_tx
export PLATFORM = ihp-sg13g2

# DESIGN
export VERILOG_FILES = $(sort $(wildcard rtl/*.sv))
export SDC_FILE = constraints/dmt_tx.sdc
export SYNTH_HDL_FRONTEND = slang

# SRAM VIEWS
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_2P_1024x32_c2_bm_bist \
              RM_IHPSG13_1P_1024x64_c2_bm_bist \
              RM_IHPSG13_1P_1024x32_c2_bm_bist \
              RM_IHPSG13_1P_256x32_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)

# CORNERS
# The SRAM fast views are characterized at -55 C, the cells at -40 C. Both are the kit's fast corner.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)

# Synthesis maps against the slow corner, where setup is judged.
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
# ABC's area script gives the faster logic on this kit. The buffers that ABC adds are removed at
# the floorplan, and the resizer buffers again with placement in view.
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export SYNTH_HIERARCHICAL = 0

# FLOORPLAN
export CORE_UTILIZATION = 53
export CORE_ASPECT_RATIO = 0.6667
export CORE_MARGIN = 10
export TIE_SEPARATION = 5

# PLACEMENT
export PLACE_DENSITY = 0.45
export OR_SEED = 1
export POST_DETAIL_PLACE_TCL = flow/global_connect.tcl

# ROUTING
# Signals stay below TopMetal1, which carries the grid. Later stages read the same settings.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export MAKE_TRACKS = flow/tracks.tcl
export FASTROUTE_TCL = flow/fastroute.tcl
