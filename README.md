# Amaryllis-CPRI

Amaryllis-CPRI is the radio-equipment side of a CPRI link for small-cell and
DAS remote units. It sits between an SFP link, reached through an on-die SerDes
PHY, and the front-end FPGA, reached through two 16-bit IQ buses, and it
bridges the link's Ethernet channel to RMII and its HDLC channel to an SPI
host. It is one flat IHP SG13G2 chip at 122.88 MHz in an 80-lead QFN, with
eight SRAMs, a pad ring and the PHY as a black box whose views are in views/.

![routed chip, run flow2](runs/layout.png)

The specification is in doc/ (reStructuredText): doc/specification.rst,
doc/interface.rst (ports, SPI protocol and registers), doc/design_review.rst
and doc/integration.rst. runs/ holds the run table and a record of each run
that decided something.

## Status

The chip is **not signed off**. It has been taken to a routed, sealed and
filled GDS with an ECO on the routed database, and the last whole sign-off
leaves one item open, in signoff/pending: the bond pads' TopMetal2 pins
count as signal wiring above Metal5 (a `tool:` row). The RTL is frozen at
commit ea86c14: from there on, rtl/ changes only with a reason from a
report, a review finding or a failing test.

Figures come from the run named in each row. `flow3` is the third full pass
(runs/flow3.rst): RTL of commit 785daca, flow of commit 513f7ea, whole
sign-off on the run before the ECO (`base`, build/signoff/flow3) and the
physical checks on the ECO database (`eco`, build/signoff/eco3 and eco4).
`function7` is the sign-off's function checks on the frozen RTL (commit
ea86c14, build/signoff/function7).

| target | limit | measured | run | state |
|---|---|---|---|---|
| clk_core setup, slow corner, extracted | slack >= 0 at 8.138 ns | +0.443 ns (all modes) | flow3 ECO, sign-off | met |
| hold, fast corner, all modes | slack >= 0 | +0.089 ns | flow3 ECO, sign-off | met |
| PHY receive / transmit windows | 3.6 ns; 3.2 / 0.2 ns | worst slack 0.127 ns (receive hold, fast) | flow3 ECO, scripts/phy_interface_slack.tcl | met |
| clk_core insertion from the pad | at most 3.5 ns | 3.131 ns | flow3 ECO, scripts/clock_tree_report.tcl | met |
| clk_core skew | at most 0.6 ns | 0.492 ns | flow3 ECO, scripts/clock_tree_report.tcl | met |
| core utilisation | 53% | 52.7% on a 2,496.48 um die | flow3, sign-off placement | met |
| placed cells | about 31,000 | 33,052 | flow3 | |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5; bond pads on TopMetal2 | flow3 | open (tool row) |
| PHY keep-out and analog nets | no core shape, pads only | clean | flow3 ECO, scripts/check_phy_isolation.py | met |
| slew, capacitance, fanout | Liberty and SDC | no miss | flow3 ECO (eco4), sign-off | met |
| DRC | no marker | clean | flow3 ECO (eco3), sign-off | met |
| LVS | clean | clean | flow3 ECO (eco3), sign-off | met |
| power | | 64.9 mW, typical, test=workload | flow3 base, sign-off | |
| static IR drop | 3% per rail | 0.45% VDD, 0.42% VSS | flow3 base, sign-off | met |
| bench, coverage, mutants | all runs; 90%; 26 of 30 and 14 of 20 | 9 of 9; pass; 26 of 30 and 16 of 20 | function7 | met |
| frame_cycles | at most 32 | 32 | function7, test=workload | met |
| iq_words_per_frame | at least 15 | 15 | function7, test=workload | met |
| hf_tx_latency | at most 8 cycles | 7 (at every comma offset) | function7, test=workload, test=comma | met |
| hf_iq_latency | at most 12 cycles | 9 (at every comma offset) | function7, test=workload, test=comma | met |

Closed: every unit and macro is in at full size; `ETH_DESC_DEPTH` is 32 from
the placed counts (runs/sizing.rst); the hyperframe loop takes 7 and 9 cycles
at 1228.8 Mbit/s and 8 and 9 at 614.4 Mbit/s at every comma offset; all nine
bench runs, coverage and mutants pass on the frozen RTL; the routed chip meets
setup and hold in the func, shift and capture modes at every corner, the
clock insertion and skew targets, 53% utilisation, the PHY keep-out, slew and
load limits, DRC (density included), LVS, power and IR drop.

Open:
- the bond pads on TopMetal2 fail sign-off's signal top-layer rule (a `tool:`
  row in signoff/pending; the core's signal routing stays on Metal2 to Metal5,
  as scripts/check_floorplan.py shows).
- the whole sign-off has not yet run on the frozen RTL: gate-level
  simulation failed three runs from the all-ones start on flow3's netlists,
  because the bench never wrote the transmit table and the framer sent 0 at
  X=1 after a reset; both are fixed in commit ea86c14.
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
