# Amaryllis-CPRI

Amaryllis-CPRI is the radio-equipment side of a CPRI link for small-cell and
DAS remote units. It sits between an SFP link, reached through an on-die SerDes
PHY, and the front-end FPGA, reached through two 16-bit IQ buses, and it
bridges the link's Ethernet channel to RMII and its HDLC channel to an SPI
host. It is one flat IHP SG13G2 chip at 122.88 MHz in an 80-lead QFN, with
eight SRAMs, a pad ring and the PHY as a black box whose views are in views/.

![routed chip, run flow6](runs/layout.png)

The specification is in doc/ (reStructuredText): doc/specification.rst,
doc/interface.rst (ports, SPI protocol and registers), doc/design_review.rst
and doc/integration.rst (package, board, scan test and PHY notes, and the
hand-off set). runs/ holds the run table and a record of each run that
decided something.

## Release 1.0

Release 1.0 is commit bfe537a. The chip is **not signed off**: the last
whole sign-off ends SIGNOFF OPEN, not SIGNOFF PASS, because one of its items
stays open, and the release run (`signoff run --release`, which fails on any
open item) ends SIGNOFF FAIL on that item alone, with 30 checks passed
(runs/release.rst). What the release holds:

- the RTL frozen at commit ea86c14, with its bench, model and specification;
- the routed chip of run `flow6` (runs/flow6.rst), which passes every check
  of function, timing, layout, power and IR drop in sign-off, and every one
  of the project's own checks;
- the hand-off set that `make views` writes into build/handoff (GDS with
  seal ring and fill, LEF, Liberty, netlist, SPEF and SDC per corner and
  mode, PHY views, pad list, scan chain order), described in
  doc/integration.rst.

Open, and why:

- `amaryllis:routing:top_layer` (a `tool:` row in signoff/pending): the 64
  port nets end on their bond pads, whose only pin is on TopMetal2, and
  sign-off counts that pin as signal wiring above Metal5. The routed signal
  wires stay on Metal2 to Metal5, which scripts/check_floorplan.py checks in
  its place.
- `capture_sdf` (an own row in signoff/pending): Icarus runs none of the
  timing checks of the kit's cell and SRAM models, so the capture simulation
  with routed delays compares captured bits only.
- the PHY is a black box, and every figure at its boundary rests on the
  views in views/.

To rebuild it from a clean checkout, with `build` an empty folder or a link
to one: `make signoff` (synthesis to the sealed and filled GDS, the ECO, the
whole sign-off and the own checks, about two hours on 8 threads), then
`make views`.

## Status

The figures below are from run `flow6`: a clean checkout of commit f7f2ba0
ran `make signoff` alone (runs/flow6.rst), and the capture simulation and
`make views` ran from commit 1d31ef8 on the same database, since they landed
after it started. Sign-off ended SIGNOFF OPEN with 30 checks passed and
routing open on the `tool:` row. The RTL is frozen at commit ea86c14, and
rtl/ changes only with a reason from a report, a review finding or a failing
test. The flow gives the same database as run flow5 at its fixed thread
count.

| target | limit | measured on flow6 | source | state |
|---|---|---|---|---|
| setup, slow corner, extracted, all modes | slack >= 0 at 8.138 ns | +0.274 ns (shift, capture), +0.670 ns (func) | sign-off | met |
| hold, fast corner, all modes | slack >= 0 | +0.070 ns | sign-off | met |
| PHY receive / transmit windows | 3.6 ns; 3.2 / 0.2 ns | worst slack 0.109 ns (receive hold, fast) | make phy-slack | met |
| clk_core insertion from the pad | at most 3.5 ns | 3.148 ns | make clock-tree | met |
| clk_core skew | at most 0.6 ns | 0.439 ns | make clock-tree | met |
| core utilisation | 53% | 52.5% | scripts/check_floorplan.py, sign-off placement | met |
| die area | at most 6,283,000 um2 (locked) | 6,282,843 um2 (2,506.56 um square) | sign-off goals | met |
| placed cells | about 31,000 | 33,747 (705,489 um2) | sign-off placement | |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5; bond pads on TopMetal2 | sign-off routing | open (tool row) |
| PHY keep-out and analog nets | no core shape, pads only | clean | make phy-isolation | met |
| slew, capacitance, fanout | Liberty and SDC | no miss | sign-off | met |
| DRC | no marker | clean (extra rules not run) | sign-off | met |
| LVS | clean | clean | sign-off | met |
| power | | 66.0 mW, typical, test=workload | sign-off | |
| static IR drop | 3% per rail | 0.47% VDD, 0.43% VSS | sign-off | met |
| bench, gate-level simulation | every run | 11 of 11 on RTL; 22 of 22 on netlists | sign-off | met |
| coverage | 90% | 98.8% lines, 98.3% branches | sign-off | met |
| mutants | 85% and 70% | 28 of 30 and 17 of 20; survivors 24 and 27 proved equal | sign-off, make equiv-survivors | met |
| committed PHY views | equal to a fresh build | 5 of 5 | sign-off rebuilt | met |
| scan shift | every chain | 16 chains of 370 to 371 flops | make scan-shift | met |
| scan capture with routed delays | no mismatch | 35,574 bits, slow and fast; no timing checks | make capture-sim | met, checks open |
| pad list | agrees with doc/integration.rst | 80 of 80 leads | make views | met |
| frame_cycles | at most 32 | 32 | test=workload | met |
| iq_words_per_frame | at least 15 | 15 | test=workload | met |
| hf_tx_latency | at most 8 cycles | 7 (at every comma offset) | test=workload, test=comma | met |
| hf_iq_latency | at most 12 cycles | 9 (at every comma offset) | test=workload, test=comma | met |

Closed: every unit and macro is in at full size; `ETH_DESC_DEPTH` is 32 from
the placed counts (runs/sizing.rst); the hyperframe loop takes 7 and 9 cycles
at 1228.8 Mbit/s and 8 and 9 at 614.4 Mbit/s at every comma offset; the
specification's open points are settled in doc/interface.rst, the model and
the bench (downlink words after a far-end rate change, the uplink FIFO
overflow level, dropped frames and `ETH_LINK_RX`, frame starts in
`HDLC_TX_WINDOW`, the far end's view of a cut HDLC frame, and test mode); the
routed chip meets setup and hold in the func, shift and capture modes at
every corner, the clock insertion and skew targets, 53% utilisation and the
locked outline, the PHY keep-out, slew and load limits, DRC (density
included), LVS, power and IR drop; scan shifts through all 16 chains and
captures the same bits with routed delays as without.

Open:
- the bond pads on TopMetal2 fail sign-off's signal top-layer rule (the
  `tool:` row above).
- the capture simulation runs without the cell models' timing checks
  (`capture_sdf` above), so SRAM input setup and hold in capture are judged
  only by sign-off's timing.
- three control mutants survive within the bar (101 in the HDLC queue's host
  logic, 105 in the Ethernet link transmit turn, 108 in the L1 word decode),
  and sign-off lists survivors 24 and 27, which the project proves equal
  with `make equiv-survivors`; the proof of 24 rests on stated assumptions
  about the receive framer.
- sign-off notes eight multicycle or hold-only false paths whose proof it
  leaves to the project. The downlink hold multicycle has the RTL assertion
  `dl_load_phase`, and the false paths start at asynchronous pins that reach
  only synchronisers. The two-cycle settling of `alarm`, `spi_irq_n` and
  `tick_10ms` has a written reason and no bench assertion.
- the bench takes 39.8 s of RTL simulation against sign-off's 40 s guide,
  with no margin left.
- the PHY is a black box: its layout view holds only pins and fill, and
  every figure at its boundary rests on the views in views/.
- sign-off leaves the kit's extra DRC rules out on a design of this size, as
  at a release.

## Tools

The project needs the machine image's tools: `signoff` (the project's
sign-off command), Yosys with read_slang, SymbiYosys with ABC's pdr engine,
OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Icarus Verilog
(with SDF annotation), KLayout (with `$PYTHON_EXE`), Python 3.11 and the IHP
SG13G2 kit in `$PDK_ROOT`. The Makefile gives each of these variables its
usual default, and `FLOW_THREADS` and `SIGNOFF_THREADS` (8 by default) set the
thread counts.

## Test command

    make ci

This runs the reference model's self-test, the four-state Icarus check,
`signoff run --only lock,design,bench,coverage,mutants`, the flow from
synthesis through global placement, `signoff run --early` on the placed
database, and the floorplan and scan check. `.ci/run` installs what it needs
and calls it.

Other targets: `make bench` (the chip bench alone), `make place`, `make route`,
`make flow-final` (route, ECO, sealed and filled GDS), `make signoff` (all of
that, the whole sign-off and the own checks), `make own-checks` (four-state
check, scan shift, scan capture with routed delays, clock tree, PHY slack and
isolation, the survivors' equivalence proofs and the floorplan check),
`make phy-views` (a fresh copy of the PHY's views in build/views) and
`make views` (the hand-off set in build/handoff, with the pad list held to
doc/integration.rst).
