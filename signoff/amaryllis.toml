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
