# Amaryllis-CPRI

Amaryllis-CPRI is the radio-equipment side of a CPRI link for small-cell and
DAS remote units. It sits between an SFP link, reached through an on-die SerDes
PHY, and the front-end FPGA, reached through two 16-bit IQ buses, and it
bridges the link's Ethernet channel to RMII and its HDLC channel to an SPI
host. It is one flat IHP SG13G2 chip at 122.88 MHz in an 80-lead QFN, with
eight SRAMs, a pad ring and the PHY as a black box whose views are in views/.

![routed chip, run flow5](runs/layout.png)

The specification is in doc/ (reStructuredText): doc/specification.rst,
doc/interface.rst (ports, SPI protocol and registers), doc/design_review.rst
and doc/integration.rst. runs/ holds the run table and a record of each run
that decided something.

## Status

The chip is **not signed off**. The RTL is frozen at commit ea86c14: from
there on, rtl/ changes only with a reason from a report, a review finding or
a failing test. The last whole sign-off (`flow5`, runs/flow5.rst: RTL of
commit ea86c14, flow of commit 05339b9, die 2,506.56 um; build/signoff/flow5b,
recorded in runs/signoff.csv) ended SIGNOFF OPEN: 28 checks passed, none
failed, and one item stays open in signoff/pending, the bond pads' TopMetal2
pins counted as signal wiring above Metal5 (a `tool:` row). The project's own checks
(`make own-checks`) all pass on the same database.

| target | limit | measured on flow5 | source | state |
|---|---|---|---|---|
| setup, slow corner, extracted, all modes | slack >= 0 at 8.138 ns | +0.274 ns (shift, capture), +0.670 ns (func) | sign-off | met |
| hold, fast corner, all modes | slack >= 0 | +0.070 ns | sign-off | met |
| PHY receive / transmit windows | 3.6 ns; 3.2 / 0.2 ns | worst slack 0.109 ns (receive hold, fast) | scripts/phy_interface_slack.tcl | met |
| clk_core insertion from the pad | at most 3.5 ns | 3.148 ns | scripts/clock_tree_report.tcl | met |
| clk_core skew | at most 0.6 ns | 0.439 ns | scripts/clock_tree_report.tcl | met |
| core utilisation | 53% | 52.5% on a 2,506.56 um die | scripts/check_floorplan.py, sign-off placement | met |
| placed cells | about 31,000 | 33,747 (705,489 um2) | sign-off placement | |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5; bond pads on TopMetal2 | sign-off routing | open (tool row) |
| PHY keep-out and analog nets | no core shape, pads only | clean | scripts/check_phy_isolation.py | met |
| slew, capacitance, fanout | Liberty and SDC | no miss | sign-off | met |
| DRC | no marker | clean | sign-off | met |
| LVS | clean | clean | sign-off | met |
| power | | 66.0 mW, typical, test=workload | sign-off | |
| static IR drop | 3% per rail | 0.47% VDD, 0.43% VSS | sign-off | met |
| bench, gate-level simulation | every run | 9 of 9 on RTL; 18 of 18 on netlists | sign-off | met |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | pass; 26 of 30 and 16 of 20 | sign-off | met |
| scan shift | every chain | 16 chains of 370 to 371 flops | scripts/scan_shift.sh | met |
| frame_cycles | at most 32 | 32 | test=workload | met |
| iq_words_per_frame | at least 15 | 15 | test=workload | met |
| hf_tx_latency | at most 8 cycles | 7 (at every comma offset) | test=workload, test=comma | met |
| hf_iq_latency | at most 12 cycles | 9 (at every comma offset) | test=workload, test=comma | met |

Closed: every unit and macro is in at full size; `ETH_DESC_DEPTH` is 32 from
the placed counts (runs/sizing.rst); the hyperframe loop takes 7 and 9 cycles
at 1228.8 Mbit/s and 8 and 9 at 614.4 Mbit/s at every comma offset; the bench,
gate-level simulation, coverage and mutants pass on the frozen RTL; the routed
chip meets setup and hold in the func, shift and capture modes at every
corner, the clock insertion and skew targets, 53% utilisation, the PHY
keep-out, slew and load limits, DRC (density included), LVS, power and IR
drop; scan shifts through all 16 chains.

Open:
- the bond pads on TopMetal2 fail sign-off's signal top-layer rule (a `tool:`
  row in signoff/pending; the core's signal routing stays on Metal2 to Metal5,
  as scripts/check_floorplan.py shows).
- four mutants survive within the bar: a Gray-decode constant of the uplink
  FIFO (an overflow level the specification does not fix), the phase term of
  the downlink load enable and a synchroniser stage without reset (no effect
  at the pins), and a test clock mux input (test mode only).
- the PHY is a black box: its layout view holds only pins and fill that
  stands for its layout in the density checks, and every figure at its
  boundary rests on the views in views/.
- after the far end switches rate, downlink words decoded from noise may
  reach the FPGA until sync is lost; whether they must be dropped is an open
  point of the specification.
- sign-off leaves the kit's extra DRC rules out on a design of this size, as
  at a release.

## Tools

The project needs the machine image's tools: `signoff` (the project's
sign-off command), Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts
in `$FLOW_HOME`, Verilator, Icarus Verilog, KLayout (with `$PYTHON_EXE`), Python
3.11 and the IHP SG13G2 kit in `$PDK_ROOT`.

## Test command

    make ci

This runs the reference model's self-test, the four-state Icarus check,
`signoff run --only lock,design,bench,coverage,mutants`, the flow from
synthesis through global placement, `signoff run --early` on the placed
database, and the floorplan and scan check. `.ci/run` installs what it needs
and calls it.

Other targets: `make bench` (the chip bench alone), `make place`, `make route`,
`make flow-final` (route, ECO, sealed and filled GDS), `make signoff` (all of
that, the whole sign-off and the own checks), `make own-checks`, `make views`
(GDS, LEF, Liberty, netlist, SPEF, SDC, PHY views and pad list in
build/handoff).
