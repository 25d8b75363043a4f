# Amaryllis-CPRI chip, OpenROAD-flow-scripts settings

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
IO_MODEL = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = amaryllis_chip
export DESIGN_NICKNAME = amaryllis

# Macros
SRAMS = RM_IHPSG13_1P_512x16_c2_bm_bist \
        RM_IHPSG13_1P_256x16_c2_bm_bist \
        RM_IHPSG13_1P_256x32_c2_bm_bist \
        RM_IHPSG13_2P_512x32_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach ram,$(SRAMS),$(SRAM_DIR)/lef/$(ram).lef) \
                         $(PROJECT_DIR)/views/serdes_phy.lef
# The PHY's layout view holds its pins and fill, written by flow/flow.mk
export ADDITIONAL_GDS = $(foreach ram,$(SRAMS),$(SRAM_DIR)/gds/$(ram).gds) \
                        $(WORK_HOME)/views/serdes_phy.gds
export ADDITIONAL_SLOW_LIBS = $(foreach ram,$(SRAMS),$(SRAM_DIR)/lib/$(ram)_slow_1p08V_125C.lib) \
                              $(PROJECT_DIR)/views/serdes_phy_slow_1p08V_125C.lib \
                              $(PROJECT_DIR)/views/sg13g2_IOPadAnalog.lib
export ADDITIONAL_TYP_LIBS = $(foreach ram,$(SRAMS),$(SRAM_DIR)/lib/$(ram)_typ_1p20V_25C.lib) \
                             $(PROJECT_DIR)/views/serdes_phy_typ_1p20V_25C.lib \
                             $(PROJECT_DIR)/views/sg13g2_IOPadAnalog.lib
# The kit characterises its SRAMs at -55 C, not at -40 C, for the fast corner
export ADDITIONAL_FAST_LIBS = $(foreach ram,$(SRAMS),$(SRAM_DIR)/lib/$(ram)_fast_1p32V_m55C.lib) \
                              $(PROJECT_DIR)/views/serdes_phy_fast_1p32V_m40C.lib \
                              $(PROJECT_DIR)/views/sg13g2_IOPadAnalog.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export GDS_ALLOW_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# Corners
# Repair sees both sign-off corners, and synthesis maps against the slow one.
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export CONSTRAINTS_DIR = $(PROJECT_DIR)/constraints
export SDC_FILE = $(CONSTRAINTS_DIR)/amaryllis_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 8138
export SYNTH_HDL_FRONTEND = slang
# The flow reads a copy of rtl/ that flow/flow.mk renews by content, so that an edit
# which changes nothing does not restart synthesis
export VERILOG_FILES ?= $(sort $(wildcard $(WORK_HOME)/src/rtl/*.sv))
# The pads' kit models declare their supply pins, which the pad ring names
export VERILOG_FILES += $(IO_MODEL)
export ABC_AREA = 1
export DONT_USE_CELLS = sg13g2_IOPadIn sg13g2_IOPadOut4mA sg13g2_IOPadOut16mA sg13g2_IOPadOut30mA \
                        sg13g2_IOPadTriOut4mA sg13g2_IOPadTriOut16mA sg13g2_IOPadTriOut30mA \
                        sg13g2_IOPadInOut4mA sg13g2_IOPadInOut16mA sg13g2_IOPadInOut30mA

# Floorplan
# The core starts on a multiple of both track pitches (0.48 and 0.42 um), so that
# cell pins and routing tracks line up. The fourth full pass, on the frozen RTL, routed
# 716,672 um2 of cells beside 1,005,414 um2 of SRAMs and PHY, so 53% asks for a core of
# at least 1,802.6 um square, and a die of 2,501.4 um with the two insets. The die is
# one multiple of 3.36 um (both pitches) above the next, because the routed cell area
# moved by 3% between passes on the same outline, and 2,503.20 would leave 0.07%.
DIE_SIZE ?= 2506.56
CORE_INSET = 349.44
CORE_END = $(shell awk 'BEGIN { print $(DIE_SIZE) - $(CORE_INSET) }')
export DIE_AREA = 0 0 $(DIE_SIZE) $(DIE_SIZE)
export CORE_AREA = $(CORE_INSET) $(CORE_INSET) $(CORE_END) $(CORE_END)
# Placed cells and macros over the core, in percent; the floorplan check fails above it
UTILISATION_LIMIT = 53.0
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/pad_ring.tcl
export MAKE_TRACKS = $(PROJECT_DIR)/flow/make_tracks.tcl
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/fastroute.tcl
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macro_place.tcl
export TAPCELL_TCL = $(PROJECT_DIR)/flow/tapcell.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl

# Placement
export DONT_BUFFER_PORTS = 1
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export SCAN_CHAINS = 16
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/detail_place_post.tcl
# repair_design works to 30% inside the slew and load limits, because detailed routes
# beside the SRAMs come out longer than their estimates (1.01 ns at u_eth_q0_ram A_MEN
# against 0.595, 85 fF on u_eth_q1_ram B_DOUT[17] against 64, with no margin).
export SLEW_MARGIN = 30
export CAP_MARGIN = 30

# Clock tree
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/clock_trunk.tcl
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/post_cts.tcl
export CLOCK_BALANCE_TCL = $(PROJECT_DIR)/flow/clock_balance.tcl
export CLOCK_BRANCHES_TCL = $(PROJECT_DIR)/flow/clock_branches.tcl
# The flow drops SDC_FILE after synthesis, so the clock-tree hook finds it here
export TIMING_SDC = $(SDC_FILE)
# Extracted hold at the fast corner came out 0.06 ns below the flow's figure at 0.05
# (-0.009 ns on u_eth_link_tx.nibble_q[1] SCD), so repair keeps 0.1 ns.
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.0

# Routing
# Metal1 carries the rails and the cells' pins, which the detailed router still reaches;
# global routing starts on Metal2.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
