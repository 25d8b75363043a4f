# Amaryllis-CPRI chip, release 1.2: release 1.1's RTL on its own outline

# Floorplan
# The outline is derived in doc/specification.rst (Floorplan) from the cell area of
# run r12f after the clock tree, on the previous outline of 2,499.84 um.
DIE_SIZE ?= 2483.04

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Synthesis
export SDC_FILE = $(CONSTRAINTS_DIR)/amaryllis_flow_r12.sdc

# Placement
# After global placement the scan-enable and reset trees are built again by location
# with the fewest buffers that the Liberty fanout limit of 8 allows.
export POST_RESIZE_TCL = $(PROJECT_DIR)/flow/fanout_trees.tcl
export FANOUT_TREE_NETS = in_scan_en u_core.rst_*_n *.rst_n

# Clock tree
# A clock gate whose registers end later than every leaf takes an earlier clk_core tap
# before the branches are balanced.
export CLOCK_GATE_RETAP_TCL = $(PROJECT_DIR)/flow/clock_gate_retap.tcl
export TEST_CLOCK_TCL = $(PROJECT_DIR)/flow/test_clock_balance.tcl
# Each chain is taken leaf by leaf, latest first, within bands of 120 um along its
# strip, which left 373 delay cells after the tree against 916 in stitched order on
# one placement (runs/r12.rst).
export SCAN_RESTITCH_TCL = $(PROJECT_DIR)/flow/scan_restitch.tcl
export SCAN_BAND = 120
# The spi_miso register takes the falling edge through an inverter at its leaf, and
# sign-off found it 1.273 ns after the port registers' mean in shift and capture
# (run r12h) and 1.457 ns after it on the repaired floorplan (run r12j, untapped),
# against at most 1.2 ns, so after the tree that inverter moves up its tree.
export PORT_REGISTER_TAP_TCL = $(PROJECT_DIR)/flow/port_register_tap.tcl
export PORT_TAP_PINS = u_core.u_spi_slave.spi_miso?_DFF_NN0_/CLK
export PORT_TAP_GAIN = 0.4

# Routed-database ECO
# The fanout trees name each buffer's output net as the buffer, which the final
# netlist cannot carry, so the ECO renames those nets first.
export ECO_RENAME_NETS = 1
# Sign-off's capacitance at the slow and fast corners, against the extraction rules'
# nominal, by which the ECO scales its extraction for each corner
export ECO_CAP_SCALE_SLOW = 1.12
export ECO_CAP_SCALE_FAST = 0.88
# The clk_core branches are balanced again on the extracted wires, to within 0.5 ns of
# the latest register, which leaves 0.1 ns of the skew limit for the wires that the
# ECO routes again.
export CLOCK_BALANCE_ROUTED_TCL = $(PROJECT_DIR)/flow/clock_balance_routed.tcl
export CLOCK_BALANCE_ROUTED_WINDOW = 0.5
# The test clock taps were set on the placement estimate, and the routed domain trees
# came out up to 0.29 ns late (run r12e), so the ECO takes buffers out in front of
# the late muxes first.
export TEST_CLOCK_TRIM_TCL = $(PROJECT_DIR)/flow/test_clock_trim.tcl
# The kit's input pins have no transition limit of their own, and sign-off holds them
# to the range of their delay tables at the slow corner.
export ECO_MAX_TRANSITION = 2.507
