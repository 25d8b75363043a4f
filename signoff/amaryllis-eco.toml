# Amaryllis-CPRI chip, release 1.1: the functional ECO on release 1.0's routed chip

include = ["signoff/amaryllis.limits.toml", "signoff/amaryllis.common.toml"]
design = "eco/design.json"
patience = 3

# Release 1.0's final database is the start; the ECO's database is the variant eco11
# of the same flow folder. files.synth is the patched RTL synthesised alone.
[vars]
variant = "eco11"
work = "build/flow"
views = "build/views"

[files]
synth = "build/eco/flow/results/ihp-sg13g2/amaryllis/base/1_2_yosys.v"
odb = "$work/results/ihp-sg13g2/amaryllis/$variant/6_final.odb"
gds = "$work/results/ihp-sg13g2/amaryllis/$variant/6_final.gds"

# Release 1.0's ports, pins, outline and placement stay as they were
[frozen]
start = "$work/results/ihp-sg13g2/amaryllis/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.1 is a functional ECO on release 1.0's routed chip, whose package, board and pad ring it keeps"

# Size of the patch, from the plan in eco/eco_patch.tcl: three scan flops and 27 gates
# in place of fill, no start cell moved, resized or removed. The nets are the 30 new
# ones, the 37 whose pins change and the neighbours that the detailed router
# disturbs on the way (335 in the first run on the whole die).
[[goal]]
figure = "cells_added"
max = 30

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 400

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
