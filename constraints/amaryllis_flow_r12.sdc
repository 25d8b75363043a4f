# Amaryllis-CPRI chip, release 1.2 implementation constraints

source $::env(CONSTRAINTS_DIR)/amaryllis_flow.sdc

# scan_en
# The tester changes scan_en 10 ns to 20 ns after a clk_core edge and holds it through
# each shift and capture, so its earliest change sets hold. For setup the flow asks it
# to settle within one functional period of the edge, which is tighter than the 20 ns
# that the 40 ns test period leaves.
set_input_delay -clock clk_core -min 10.0 [get_ports scan_en]
set_input_delay -clock clk_core -max 0.0 [get_ports scan_en]
