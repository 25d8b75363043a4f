# Amaryllis-CPRI

Amaryllis-CPRI is the radio-equipment side of a CPRI link for small-cell and
DAS remote units. It sits between an SFP link, reached through an on-die SerDes
PHY, and the front-end FPGA, reached through two 16-bit IQ buses, and it
bridges the link's Ethernet channel to RMII and its HDLC channel to an SPI
host. It is one flat IHP SG13G2 chip at 122.88 MHz in an 80-lead QFN, with
eight SRAMs, a pad ring and the PHY as a black box whose views are in views/.

![routed chip, release 1.2 (run r12p), the PHY and its keep-out at the east edge](runs/r12_layout.png)

The specification is in doc/ (reStructuredText): doc/specification.rst,
doc/interface.rst (ports, SPI protocol and registers), doc/design_review.rst
and doc/integration.rst (package, board, scan test and PHY notes, and the
hand-off set). runs/ holds the run table and a record of each run that
decided something.

## Release 1.2

Release 1.2 is the chip that this checkout builds. Its RTL and bench are in
rtl/ and tb/: release 1.1's function with one repair, in which a frame
already on the RMII pins when `rst_n`, `SOFT_RESET[1]` or `SOFT_RESET[3]`
ends is ignored to its end. `make r12-build` takes it from synthesis to the
sealed and filled GDS on its own outline (flow/config_r12.mk, r12/r12.mk),
and signoff/amaryllis-r12.toml, whose design file is r12/design.json, judges
it.

The chip is **not signed off**. The figures below come from run r12q
(runs/r12.rst), a clean clone of commit 1002e64 that ran `make r12-signoff`
on 8 threads, through synthesis, layout and the whole sign-off, and then
`make r12-own-checks` at commit 4a83151 on the same database; this
checkout's flow inputs are those of 1002e64. Sign-off of `amaryllis-r12`
ended SIGNOFF OPEN with 30 checks passed: routing is open on its `tool:` row
alone (below). The repair area misses its target.

What changed from release 1.1, and why (runs/r12_baseline.rst,
runs/r12.rst, doc/specification.rst):

- RMII receive: the carrier-sense pin registers reset high, so the receiver
  waits for two real low samples of `rmii_crs_dv` after any reset of its
  domain. Release 1.1 armed in the first cycle after the reset and took a
  false SFD in the frame's data, so a host saw an FCS error after each reset
  in traffic, and a payload that carries a whole frame could be stored and
  forwarded. test=resets now ends with those cases, and the fault
  tests/faults/rmii_rx_reset_low.patch (the old reset values) must fail it.
- PHY keep-out: the PHY stands 50.4 um in from the east core edge, so its
  50 um keep-out lies inside the core, with the core ring, the pads and the
  pad-side routing outside it, and no fill lies beside the analog nets on
  their way to the pads. `scripts/check_phy_isolation.py` judges the whole
  50 um box. Before, the PHY stood on the core edge and the check judged
  only the part of the box inside the core. Judged whole, the layout at
  commit 5d772da fails on the core ring, 28 pad-ring cells and a signal net.
- Test clocks: the tree builder took each test clock mux's `clk_core` input
  for an ordinary leaf. `flow/test_clock_balance.tcl` balances each domain
  tree and feeds each mux from the `clk_core` net that lines the domain up
  with clk_core, and `flow/test_clock_trim.tcl` takes out buffers in front of
  a mux that the routed chip shows to be too many.
- Scan chains are ordered leaf by leaf within 120 um bands after the tree
  (`flow/scan_restitch.tcl`), so a shift hop seldom needs hold delay, and
  `scan_en` gets the tester's earliest change (10 ns after the edge).
- The scan-enable and reset nets get buffer trees built by location
  (`flow/fanout_trees.tcl`), and a clock gate whose registers end later than
  every leaf takes an earlier tap (`flow/clock_gate_retap.tcl`).
- The `spi_miso` register takes the falling edge through an inverter at its
  leaf and ended up to 1.457 ns after the port registers' mean in shift and
  capture, against 1.2 ns. After the tree its inverter moves three clock
  buffers up its tree (`flow/port_register_tap.tcl`).
- The routed-database ECO extracts the routed chip and reads that extraction
  with its capacitance scaled by 1.12 at the slow corner and 0.88 at the
  fast one, as sign-off does, and it estimates the nets it changes from
  global routing rather than placement, which took a net's Steiner tree
  across the SRAMs. On those wires it balances the `clk_core` branches again
  (`flow/clock_balance_routed.tcl`), since the placement estimate put the
  PHY's `tx_clk` 0.67 ns later than its routed arrival, and after its
  repairs it buffers every pin still over its slew limit. The own timing
  checks read the extraction scaled in the same way.
- The outline is 2,483.04 um square, set by the 53% rule.
- Core ring: its two 8 um lines stand 5 um apart. At 2 um, the two
  TopMetal2 lines along the north and south sides broke the kit's
  recommended rule TM2.bR (5 um beside a line over 5 um wide over a run of
  more than 50 um) over a run of 1,809 um, which neither sign-off's DRC nor
  the kit's KLayout deck reports (below); `scripts/check_tm2_br.py` checks
  the rule as its text states it.

| target | limit | measured on r12q | source | state |
|---|---|---|---|---|
| setup, slow corner, extracted, all modes | slack >= 0 at 8.138 ns | +0.647 ns (shift, capture), +0.544 ns (func) | sign-off | met |
| hold, fast corner, all modes | slack >= 0 | +0.081 ns | sign-off | met |
| port skew, all modes | at most 1.2 ns | 1.076 ns | sign-off clocks | met |
| PHY receive / transmit windows | 3.6 ns; 3.2 / 0.2 ns | worst slack 0.081 ns (receive hold, fast) | make phy-slack | met |
| clk_core insertion from the pad | at most 3.5 ns | 3.333 ns | make clock-tree | met |
| clk_core skew | at most 0.6 ns | 0.504 ns (`u_phy/tx_clk` at 2.832 ns) | make clock-tree | met |
| test-mode clocks from the `clk_core` pad, slow | 3.5 ns, spread 0.6 ns | 3.333 ns, spread 0.504 ns | scripts/repair_report.py | met |
| core utilisation | 53% | 52.82% | sign-off placement | met (outline rule) |
| die area | smaller than release 1.1's 6,282,843 um2 | 6,165,488 um2 (2,483.04 um square) | sign-off goals | met |
| placed cells | about 31,000 | 31,410 (672,536 um2) | sign-off placement | |
| repair cells | at most half of release 1.1's 75,836 um2 | 47,390 um2 (4,381 buffers, 794 delay cells) | make r12-targets | missed |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5; bond pads on TopMetal2 | sign-off routing | open (tool row) |
| PHY keep-out and analog nets | nothing within 50 um, pads only | clean on the whole box | make phy-isolation | met |
| slew, capacitance, fanout | Liberty and SDC | no pin over | sign-off electrical | met |
| DRC | no marker | clean (extra rules not run) | sign-off | met |
| TopMetal2 beside lines over 5 um wide (the kit's TM2.bR) | 5 um over a run of more than 50 um | no marker (2 on the ring at commit 0a37ef1) | make drc-tm2-br | met |
| LVS | clean | clean | sign-off | met |
| power | at most 66.05 mW (release 1.1) | 64.43 mW, clock tree 17.39 mW, typical, test=workload | sign-off | met |
| static IR drop | 3% per rail | 0.46% VDD, 0.39% VSS, without the PHY's own digital current | sign-off | met |
| bench, gate-level simulation | every run | 12 of 12 on RTL; 24 of 24 on netlists | sign-off | met |
| faults | each caught | 2 of 2 (alarm settle, RMII reset values) | sign-off faults | met |
| coverage | 90% | 98.7% lines, 98.2% branches | sign-off | met |
| mutants | 85% and 70% | 28 of 30 and 17 of 20; survivors 25 and 27 proved equal | sign-off, make equiv-survivors | met |
| level outputs | one flop, one change in two cycles | 3 of 3 pins; settle check in every run | make check-level-outputs, bench | met |
| scan shift | every chain | 16 chains, 5,932 flops | make scan-shift | met |
| scan capture with routed delays | every crossing changed, no mismatch | 29,660 bits at both corners, all 73 crossings changed (2,048 candidates); no timing checks | make capture-sim | met, checks open |
| frame_cycles, iq_words_per_frame | 32, 15 | 32, 15 | test=workload | met |
| hf_tx_latency, hf_iq_latency | at most 8 and 12 cycles | 7 and 9 (8 and 9 at 614.4 Mbit/s) | test=workload, test=comma | met |

Open in release 1.2, and why:

- Repair area: 47,390 um2 against 37,918 um2. The buffers that the Liberty
  fanout limit of 8 asks for on wide nets stay, and four attempts are
  recorded in runs/r12.rst.
- `amaryllis-r12:routing:top_layer` (a `tool:` row): sign-off counts the 64
  port pins on the bond pads' TopMetal2 as signal nets above Metal5. The
  same check measures no signal wire on TopMetal1 or TopMetal2, and
  scripts/check_floorplan.py checks the routed layers in its place.
- `capture_sdf`: Icarus runs none of the timing checks of the kit's cell and
  SRAM models, so the capture simulation compares captured bits only.
- The IR-drop figure leaves out the PHY's own digital current, for which the
  PHY team has given no figure, and every figure at the PHY boundary rests on
  the black-box views in views/.
- Control survivors 101, 105 and 108 have no better test yet.
- The bench's far end watches the Ethernet channel only from state F in most
  runs, so a frame sent in state E would go unseen there (test=resets watches
  from the start).
- The release run (`signoff run --release`) has not been run on release 1.2.
- The clock balancing after the tree still works on the placement estimate,
  which misjudges branches by up to 0.67 ns; the ECO's balancing on the
  routed wires takes up the rest, with 34 buffers.
- The hand-off views (`scripts/handoff_views.tcl`) scale both resistance and
  capacitance by 1.11 and 0.89 at the slow and fast corners, while sign-off,
  the ECO and the own timing checks scale the capacitance alone by 1.12 and
  0.88.
- TM2.bR: sign-off's DRC runs without the kit's extra rules and showed no
  TM2.bR marker on the 2 um ring, and the kit's KLayout deck, run on its
  topmetal2 table with the recommended rules, finds none there either: its
  separation check is shielded by the wide line's own edges.
  `make drc-tm2-br` stands in for that rule alone; the kit's other
  recommended rules are not run by the project.

## Releases 1.0 and 1.1

Release 1.0 (commit bfe537a, the routed chip of run flow6) and release 1.1
(commit 8a99648, a functional ECO of 30 cells on it, run eco1) are not
signed off either: each ended SIGNOFF OPEN on routing's `tool:` row alone
(runs/flow6.rst, runs/eco1.rst, runs/release.rst). Their flows no longer run
from this checkout, whose rtl/ and tb/ now hold release 1.2's sources. At
commit 5d772da, `make signoff` builds release 1.0 and `make eco-signoff`
release 1.1, each with its whole sign-off and own checks, and `make views`
and `make views11` write their hand-off sets. Clean clones of that commit's
parents edd3817 and 28741d2 rebuilt both with the same final databases and
netlists byte for byte (runs/r12.rst). Their scripts, patches and
configurations stay in the tree outside the build and CI: eco/ (the ECO
script and the RTL and bench patches, now applied in rtl/ and tb/),
signoff/amaryllis.toml, signoff/amaryllis-eco.toml, design.json and release
1.0's outline in flow/config.mk, which release 1.2's settings include. Their
rows in signoff/pending (keys `amaryllis:` and `amaryllis-eco:`) describe
them at that commit.

## Tools

The project needs the machine image's tools: `signoff` (the project's
sign-off command), Yosys with read_slang, SymbiYosys with ABC's pdr engine,
OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Icarus Verilog
(with SDF annotation), KLayout (with `$PYTHON_EXE`), Python 3.11 and the IHP
SG13G2 kit in `$PDK_ROOT`. The Makefile gives each of these variables its
usual default, and `FLOW_THREADS`, `R12_THREADS` and `SIGNOFF_THREADS`
(8 by default) set the thread counts. Layout runs repeat byte for byte only
at the same thread count.

## Test command

    make ci

This runs the reference model's self-test, the four-state Icarus check,
`signoff run --only lock,design,bench,coverage,mutants,faults` on release
1.2's RTL, the level-output check and the TM2.bR check on their good and
bad cases, and the flow
from synthesis through global placement, `signoff run --early` on its placed
database and its floorplan and scan check. `.ci/run` installs what it needs
and calls it.

Other targets: `make bench` (the chip bench alone), `make r12-build` (the
chip from synthesis to the sealed and filled GDS in build/r12/flow, rebuilt
only when the content of its inputs changes), `make signoff` or `make
r12-signoff` (that, the whole sign-off and the own checks), `make
own-checks` or `make r12-own-checks` (four-state check, scan shift, scan
capture with routed delays, clock tree, PHY slack and isolation, TM2.bR,
level outputs, the survivors' equivalence proofs, the floorplan check, the IR-drop
source points and the hand-off set), `make r12-repair-report` (repair cells,
delay-cell classes and test-mode clock arrivals, with `R12_STAGE=4_cts`
after the clock tree), `make r12-targets` (the area-recovery targets against
release 1.1's figures in runs/r12_baseline.txt), `make phy-views` (a fresh
copy of the PHY's views in build/views) and `make views12` (the hand-off set
in build/handoff12, with the pad list held to doc/integration.rst).
