# Amaryllis-CPRI chip, release 1.2: the RTL through the whole flow on its own outline,
# with the test clocks balanced

include = ["signoff/amaryllis.limits.toml", "signoff/amaryllis.common.toml", "signoff/amaryllis-r12.power.toml"]
design = "r12/design.json"
patience = 3

# The routed chip is the ECO variant's (flow/eco.tcl), as in release 1.0.
[vars]
variant = "eco"
work = "build/r12/flow"
views = "build/views"

[files]
synth = "$work/results/ihp-sg13g2/amaryllis/base/1_2_yosys.v"
odb = "$work/results/ihp-sg13g2/amaryllis/$variant/6_final.odb"
gds = "$work/results/ihp-sg13g2/amaryllis/$variant/6_final.gds"

# The bench's settle check of the level outputs, seen to fail: alarm changes
# every cycle while its sources stay set
[[fault]]
patch = "tests/faults/alarm_single_cycle.patch"
fails = "bench:run/test=ulfull"

# The RMII receiver armed by the reset values of its carrier-sense registers, so a
# frame already on the pins when a reset ends is taken from its data
[[fault]]
patch = "tests/faults/rmii_rx_reset_low.patch"
fails = "bench:run/test=resets"
