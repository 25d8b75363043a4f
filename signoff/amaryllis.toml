# Amaryllis-CPRI chip, sign-off of the flat layout

include = ["signoff/amaryllis.limits.toml", "signoff/amaryllis.common.toml"]
design = "design.json"
patience = 3

# The routed chip is the ECO variant's (flow/eco.tcl); -D variant=base reads the run
# before it, and -D work=FOLDER a flow run outside build/flow (FLOW_WORK).
[vars]
variant = "eco"
work = "build/flow"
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

# Supplies
# The core supplies enter only at their pads. The pad ring carries them to the straps
# that join it to the core ring: for VDD those in the two pads beside each VDD pad, for
# VSS those in the VSS pads. The points follow the 2,506.56 um outline.

[power]
mode = "func"
sources.VDD = [
  ["TopMetal2", 300.0, 1547.995], ["TopMetal2", 300.0, 1731.995],
  ["TopMetal2", 300.0, 535.995], ["TopMetal2", 300.0, 719.995],
  ["TopMetal2", 2206.56, 1547.995], ["TopMetal2", 2206.56, 1731.995],
  ["TopMetal2", 2206.56, 1179.995], ["TopMetal2", 2206.56, 1363.995],
]
sources.VSS = [
  ["TopMetal2", 310.0, 1574.655], ["TopMetal2", 310.0, 562.655],
  ["TopMetal2", 2196.56, 1574.655], ["TopMetal2", 2196.56, 1206.655],
]
