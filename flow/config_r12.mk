# Amaryllis-CPRI chip, release 1.2: release 1.1's RTL on its own outline

# Floorplan
# The outline is derived in doc/specification.rst (Floorplan) from the cell area of
# run r12a, which had the test clocks balanced on release 1.1's outline.
DIE_SIZE ?= 2499.84

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Synthesis
export SDC_FILE = $(CONSTRAINTS_DIR)/amaryllis_flow_r12.sdc

# Clock tree
export TEST_CLOCK_TCL = $(PROJECT_DIR)/flow/test_clock_balance.tcl
# Each chain is taken leaf by leaf, latest first, within bands of 120 um along its
# strip, which left 373 delay cells after the tree against 916 in stitched order on
# one placement (runs/r12.rst).
export SCAN_RESTITCH_TCL = $(PROJECT_DIR)/flow/scan_restitch.tcl
export SCAN_BAND = 120

# Routed-database ECO
# The test clock taps were set on the placement estimate, and the routed domain trees
# came out up to 0.29 ns late (run r12e), so the ECO takes buffers out in front of
# the late muxes first.
export TEST_CLOCK_TRIM_TCL = $(PROJECT_DIR)/flow/test_clock_trim.tcl
