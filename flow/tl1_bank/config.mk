# Bank partition tl1_bank, settings by stage of the flow

export PLATFORM = asap7
export DESIGN_NAME = tl1_bank
export DESIGN_NICKNAME = tl1_bank

# Synthesis
# VERILOG_FILES comes from flow.mk, which reads the design's file list.
export SDC_FILE = constraints/tl1_bank/func.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export CORNER = WC
# SLVT is loaded for timing repair only; flow.mk bars it in synthesis.
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE :=

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x28.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Timing corners; the macros have one typical view for all. The typical corner serves only
# the bank's timing view for power at the top.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
export CORE_UTILIZATION = 54
export CORE_MARGIN = 1.08
export DATA_CHANNEL_WIDTH = 24
export MACRO_HALO = 2
# A cell over a macro joins a data channel's fence only within this distance of it. At the top's
# 70 um, repair and tree buffers over the tag macros were pulled 20 to 30 um into channel 1.
export FENCE_REACH_UM = 20

# Power grid
export PDN_STRAP_PITCH = 5.4

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# Scan
export SCAN_CHAINS = 8

# Placement
# The cells take about a third of the free area. Spread at this density, the logic below the
# channel mouths leaves room for the wires that leave the channels.
export PLACE_DENSITY = 0.45

# Setup repair before the clock tree leaves this much slack in ps for the tree and the wires.
export SETUP_SLACK_MARGIN = 20

# Clock tree
# The macros' clock pins are tapped this much ahead of the flops that drive them (hold at FF).
export MACRO_CLOCK_ADVANCE_PS = 35

# Hold repair, and only hold repair, may use the HB delay cells, which the platform's
# DONT_USE_CELLS bars. The repair step frees them just before it runs.
export HOLD_REPAIR_CELLS = HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*
