# Top level yambio_tl1 with four copies of the hardened bank, settings by stage of the flow

export PLATFORM = asap7
export DESIGN_NAME = yambio_tl1
export DESIGN_NICKNAME = yambio_tl1

# Synthesis
# VERILOG_FILES comes from flow.mk, which reads the design's file list. The bank's RTL stays in it
# for its ports, with the models of the bank's macros so that it elaborates. Synthesis keeps
# tl1_bank as a black box for the hardened partition.
export SDC_FILE = constraints/yambio_tl1/func.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_BLACKBOXES = tl1_bank fakeram_256x128 fakeram7_64x28
export SYNTH_CANONICALIZE_TCL = flow/yambio_tl1/synth_blackbox.tcl
export CORNER = WC
# SLVT is loaded for timing repair only; flow.mk bars it in synthesis.
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE :=

# Macros and the hardened bank, whose views flow.mk writes from the routed bank
BANK_VIEWS = $(WORK_HOME)/../tl1_bank/views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(BANK_VIEWS)/tl1_bank.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export GDS_ALLOW_EMPTY = fake.*

# Timing corners; the macros have one typical view for both, the bank one view each
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(BANK_VIEWS)/tl1_bank_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(BANK_VIEWS)/tl1_bank_fast.lib
# The typical corner serves only the top's own timing view for power at the chip.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(BANK_VIEWS)/tl1_bank_typical.lib

# Floorplan
# The ring and arm widths are shared with the bank in flow.mk. The top's macros keep a halo on
# their pin edge, the banks a narrower one, since their ports are on M4 and M5 at the edge.
export CORE_MARGIN = 1.08
export MACRO_HALO = 2
export BANK_HALO = 1.08
export ROW_MIN_WIDTH = 2

# Top regions, lengths along the spine in um, and the most of its rows that a region may hold
export CENTRE_EAST_UM = 50
# MERGER_REACH_UM is the write merger's reach into the vertical arm above and below the horizontal
# arm; RESPONSE_REGION_UM sizes the south response region below it.
export MERGER_REACH_UM = 20
export RESPONSE_REGION_UM = 65
export L2_RING_REACH_UM = 80
export MISS_REGION_UM = 60
export SIGNATURE_EAST_UM = 60
export REGION_FILL_LIMIT = 65

# Power grid
# M6 straps over the banks and the planned M7 pitch, M6 over the SRAMs, the M8 pitch before it is
# fitted to the bank rows, and the pitch of the M9 straps
export PDN_TOP_STRAP_PITCH = 10.8
export PDN_MACRO_STRAP_PITCH = 5.4
export PDN_M8_PITCH = 5.4
export PDN_MESH_PITCH = 21.6

# Routing layers; M8 and M9 carry the supply mesh only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Scan
export SCAN_CHAINS = 8

# Placement
# The ROB's and the output region's cells fill about 61% of their rows. At 0.70 the placer packed
# the ROB into the west end of the arm, where the router then failed on pin access; at 0.63 the
# router's second iteration left 17,689 violations against 26,563, for 16 ps more at the end of
# the global-route stage (runs: Top pin access in the channels).
export PLACE_DENSITY = 0.63

# Every top net longer than this in um gets repeaters at placed points, since the spine nets run
# 100 to 300 um between the units' regions.
export MAX_WIRE_LENGTH_UM = 100
# Legalization searches 2,000 sites and 300 rows, since a repeater over a bank may lie 80 um from
# the nearest free row.
export DETAIL_PLACEMENT_MAX_DISPLACEMENT = 2000 300

# Setup repair before the clock tree leaves this much slack in ps for the tree and the wires.
export SETUP_SLACK_MARGIN = 20

# Clock tree
# The macros' clock pins are tapped this much ahead of the flops that drive them (hold at FF).
export MACRO_CLOCK_ADVANCE_PS = 35

# Hold repair, and only hold repair, may use the HB delay cells, which the platform's
# DONT_USE_CELLS bars. The repair step frees them just before it runs.
export HOLD_REPAIR_CELLS = HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*
