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
