# Amaryllis-CPRI chip, release 1.2: release 1.1's RTL on its own outline

# Floorplan
# The outline is derived in doc/specification.rst (Floorplan) from the cell area of
# run r12a, which had the test clocks balanced on release 1.1's outline.
DIE_SIZE ?= 2496.48

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Synthesis
export SDC_FILE = $(CONSTRAINTS_DIR)/amaryllis_flow_r12.sdc

# Clock tree
# Hold at the scan inputs follows the skew between neighbouring flops, so every
# branch of every tree is balanced to within 0.2 ns of its latest register.
export CLOCK_BALANCE_WINDOW = 0.2
export TEST_CLOCK_TCL = $(PROJECT_DIR)/flow/test_clock_balance.tcl
