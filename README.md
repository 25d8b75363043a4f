# Amaryllis-CPRI

Amaryllis-CPRI is the radio-equipment side of a CPRI link for small-cell and
DAS remote units. It sits between an SFP link, reached through an on-die SerDes
PHY, and the front-end FPGA, reached through two 16-bit IQ buses, and it
bridges the link's Ethernet channel to RMII and its HDLC channel to an SPI
host. It is one flat IHP SG13G2 chip at 122.88 MHz in an 80-lead QFN, with
eight SRAMs, a pad ring and the PHY as a black box whose views are in views/.

![routed chip, release 1.1 (run eco1), with the ECO's 30 cells ringed](runs/eco1_layout.png)

The specification is in doc/ (reStructuredText): doc/specification.rst,
doc/interface.rst (ports, SPI protocol and registers), doc/design_review.rst
and doc/integration.rst (package, board, scan test and PHY notes, and the
hand-off set). runs/ holds the run table and a record of each run that
decided something.

## Release 1.2

Release 1.2 recovers area from the repair steps. It is release 1.1's RTL and
bench (the copy that `make eco-src` patches), built again from synthesis on
its own outline by `make r12-build` (flow/config_r12.mk, r12/r12.mk) and
judged by signoff/amaryllis-r12.toml, whose design file is r12/design.json.
The bench is locked for it (`signoff lock` passes), so control survivors 101,
105 and 108 wait for a later release. Releases 1.0 and 1.1 still build from
the same Makefile, and every release 1.2 setting is guarded so that their
scripts run as before.

What changed in the implementation, and why (runs/r12_baseline.rst,
runs/r12.rst, doc/specification.rst):

- In shift and capture the RMII registers saw `clk_core` 0.92 ns after
  clk_core's own, and the uplink ones 0.43 ns after, because the tree
  builder took each test clock mux's `clk_core` input for an ordinary leaf.
  `flow/test_clock_balance.tcl` balances each domain tree and feeds each mux
  from the `clk_core` net that lines the domain up with clk_core, and
  `flow/test_clock_trim.tcl` takes out the buffers in front of a mux that the
  routed chip shows to be too many.
- The scan chains were stitched by location before the tree existed, so
  neighbours hung on different leaves and a hop onto a later one needed hold
  delay. `flow/scan_restitch.tcl` orders each chain leaf by leaf within
  120 um bands after the tree.
- `scan_en` gets the tester's earliest change (10 ns after the edge) in the
  flow's SDC.
- The scan-enable and reset nets need buffer trees under the Liberty fanout
  limit of 8, and global placement's repair built 1,976 buffers on them where
  1,682 would do. `flow/fanout_trees.tcl` builds them again by location with
  1,687.
- One clock gate (the link receive word gate, whose registers stand in two
  groups 600 um apart) ended 0.37 ns after every other `clk_core` branch, and
  balancing the rest to it placed 1,033 buffers in the clock tree.
  `flow/clock_gate_retap.tcl` moves such a gate to an earlier tap first,
  after which about 100 balance buffers remain.
- The outline is set again by the 53% rule, 2,483.04 um square (Floorplan in
  doc/specification.rst, with review rows A1 to A4 and T1 to T4 in
  doc/design_review.rst).

![routed chip, release 1.2 (run r12e)](runs/r12_layout.png)

Release 1.2 is built but **not signed off** and not yet released. Its
newest figures come from run r12h (runs/r12.rst): a clean clone of commit
edd3817 built with `make r12-signoff`. Sign-off of `amaryllis-r12` ended
SIGNOFF FAIL with 28 checks passed, routing open on its `tool:` row, and
`clocks` failed on port skew in shift and capture (the falling-edge `spi_miso`
register 1.273 ns after the port registers' mean, against 1.2 ns). Setup
+0.832 ns (func) and +0.291 ns (shift, capture) at the slow corner, hold
+0.094 ns at the fast corner, power 64.41 mW with the clock tree at 17.03 mW,
IR drop 0.47%, DRC, LVS and antennas clean, bench 18 of 18, gate-level
simulation 24 of 24. Commit a544221 moves that register's clock inverter two
buffers up its tree in the routed-database ECO (run ecotap); neither the
sign-off of that database nor the own checks on r12h have run. The table
below still gives run r12e's figures where r12h has none (repair area from
run r12g's final database, 41,938 um2 of repair cells, 31,093 cells, test
clocks 3.262 ns and 0.571 ns; die 2,483.04 um, 6,165,488 um2, 52.67% of the
core; power 64.41 mW against 66.05 mW, met). Releases 1.0 and 1.1, rebuilt at
commit edd3817 and at commit 28741d2, gave the same final databases and
netlists byte for byte (runs/r12.rst).

Run r12e's figures, for the record:

| figure | release 1.1 | release 1.2 (r12e) | target | state |
|---|---|---|---|---|
| repair cells | 7,090, 75,836 um2 | 5,145, 44,172 um2 | at most half (37,918 um2) | missed: fanout buffers (below) |
| hold delay cells | 2,467, 40,285 um2 | 518, 8,459 um2 | counted by class | 387 for the test modes only (runs/r12.rst) |
| placed standard cells | 33,777 (705,947 um2) | 32,315 (678,112 um2) | near 31,000 | |
| core utilisation | 52.5% | 52.06% | 53% | missed: outline set before the chain order |
| die | 2,506.56 um, 6,282,843 um2 | 2,499.84 um, 6,249,200 um2 | smaller | met |
| test-mode clocks from the `clk_core` pad, slow | 4.367 ns, spread 1.585 ns | 3.458 ns, spread 0.393 ns | 3.5 and 0.6 ns | met |
| power, typical, test=workload | 66.05 mW, clock tree 18.58 mW | 67.66 mW, clock tree 20.28 mW | at most 66.05 mW | missed: clock tree (below) |

Open in release 1.2, and why:

- The repair area stays above half of release 1.1's. The hold delay cells
  fell by 79%, but the 4,444 fanout buffers that global placement builds
  under the Liberty fanout limit of 8 (on `scan_en`, the domain resets and
  other wide nets) did not move, and no slew or load margin changes them.
  Three attempts are recorded in runs/r12.rst (test clocks balanced,
  tighter or fast-corner balancing, chains by leaf). The next one is trees
  built by location for those nets.
- Power rose by 1.61 mW, all of it in the clock tree: the branch balancing
  placed 1,033 buffers against 493 in release 1.1, and the RMII test tree
  142 more, while the rest of the chip fell by 0.09 mW. Fewer balance
  buffers per branch are the lever. Only a narrower window was tried (run
  r12c), which added buffers and hold cells.
- The outline was derived from run r12a's area before the chains were
  ordered by leaf, which then took about 8,900 um2 off, so the routed chip
  sits below 53%. At 53% the routed area asks for a die of about 2,486 um.
- The whole sign-off from a clean checkout and a clean rebuild of release
  1.1 have not been run since these changes. Release 1.0's flow, run again
  from a clean clone of commit b06ae9e, gave the same final database and
  netlist byte for byte as run retry10 (runs/r12.rst). The release run on the
  working folder (runs/release.rst) ended SIGNOFF FAIL on routing's `tool:`
  row alone, with 30 checks passed.
- Control survivors 101, 105 and 108 wait for a later release, since the
  bench is locked for this one.
- Everything open in release 1.1 below holds for release 1.2 as well, with
  routing's `tool:` row listed as `amaryllis-r12:routing:top_layer`.

## Release 1.1

Release 1.1 is commit 8a99648. It is release 1.0's routed chip with a
functional ECO of 30 cells, made by script on release 1.0's final database
(runs/eco1.rst). The chip is **not signed off**: sign-off of `amaryllis-eco`
ends SIGNOFF OPEN with 30 checks passed and routing open on the same `tool:`
row as release 1.0, and the release run ends SIGNOFF FAIL on that row alone
(runs/release.rst).

What changed from release 1.0, and why:

- Release 1.0 passed words decoded from noise to the FPGA with valid high,
  for up to 16,361 cycles after a far-end rate change, so a remote unit would
  transmit noise. In release 1.1 a word whose code the decoder flags leaves
  with data 0 in its slot (word mute), and from the 16th flagged code of a
  local-LOS window the downlink carries no valid word until a hyperframe
  start after a window with fewer (burst mute). Hyperframe sync, the comma
  offset, the transmit framer, the startup state machine, `CODE_ERRORS` and
  the alarms behave as before. doc/interface.rst gives both rules by cycle
  and slot, doc/integration.rst the FPGA's and the host's side.
- `spi_irq_n` could fall for a single cycle when a clear of `IRQ_STATUS`
  landed in the cycle after a set, which breaks the two-cycle settling that
  the constraints allow the level outputs. Release 1.1 holds it for two
  cycles after every change. The bench now judges the settling of `alarm`,
  `spi_irq_n` and `tick_10ms` at the pins in every run, and `make
  check-level-outputs` walks each pin back to its one flop.

How it is built: eco/rtl.patch and eco/tests.patch apply to a copy of the
RTL and bench (`make eco-src`, build/eco/src), which eco/design.json names
for signoff/amaryllis-eco.toml. `eco/eco_patch.tcl` edits release 1.0's
`6_final.odb` (3 scan flops, 27 gates, no start cell moved, resized or
removed), and sign-off proves the result equal to the patched RTL
synthesised alone. After `make signoff`, `make eco-signoff` runs the ECO, its
whole sign-off and every own check on its database, and `make views11`
writes its hand-off set into build/handoff11.

Open in release 1.1, and why:

- `amaryllis-eco:routing:top_layer`, the `tool:` row of release 1.0 below,
  tried again in run retry11 with the same result.
- `capture_sdf`: the capture simulation runs without the models' timing
  checks, as in release 1.0.
- The bench takes 41 to 46 s of RTL simulation (41.3 s in run eco1), over
  sign-off's 40 s guide, which sign-off notes.
- `alarm` follows the PHY's `rx_los` pin through its synchroniser, so a pin
  that changes more often than every two cycles breaks the settling rule in
  both releases, and no run drives one.
- The burst mute has no register bit of its own, the host sees it as local
  LOS, and `VERSION` reads the same in both releases.
- Words that decode cleanly from noise are not caught by either rule. With
  random bits at most 19 words (1228.8 Mbit/s) or 53 (614.4 Mbit/s) pass
  before the mute except with a probability below 1e-12; without such an
  assumption only the loss of sync ends them, as in release 1.0.
- The proof of survivor 25 (`make eco-equiv-survivors`) assumes how the
  receive framer's outputs behave. Since commit 70778bb the case
  `framer_outputs` proves each of those assumptions on release 1.1's receive
  chain, from the PHY and reset pins through the elastic buffer, aligner,
  decoder, framer and alarm unit (abc pdr, 3.7 s), and a buffer that reads
  every cycle at 614.4 Mbit/s fails it. Both proofs hold with `test_mode` and
  `scan_en` low only. With `scan_en` high the decode register loads every
  cycle, so the miter's assumption fails there (argued from the RTL, not
  run). The failing mutation trips a lemma on the buffer's cadence, not the
  load assertion itself, which needs sync and over 8,192 cycles.
  Control survivors 101, 105 and 108 stay as in release 1.0.

## Release 1.0

Release 1.0 is commit bfe537a. The chip is **not signed off**: its whole
sign-off ended SIGNOFF OPEN with 30 checks passed and routing open on one
`tool:` row, and the release run (`signoff run --release`, which fails on any
open item) ends SIGNOFF FAIL on that item alone (runs/release.rst). What the
release holds:

- the RTL frozen at commit ea86c14, with its bench, model and specification;
- the routed chip of run `flow6` (runs/flow6.rst), which passes every check
  of function, timing, layout, power and IR drop in sign-off, and every one
  of the project's own checks;
- the hand-off set that `make views` writes into build/handoff (GDS with
  seal ring and fill, LEF, Liberty, netlist, SPEF and SDC per corner and
  mode, PHY views, pad list, scan chain order), described in
  doc/integration.rst.

A clean checkout of commit a2b5139 rebuilt it with `make signoff` alone in
2 h 21 min on 8 threads (run eco1, first step), with the same database and
netlist byte for byte and the same sign-off verdict. The time depends on the
machine: another clean rebuild of the same commit took 3 h 37 min.

Since then the bench has gained the settling check, and test=ulphase ends
with the clear of `IRQ_STATUS` that makes release 1.0's `spi_irq_n` fall for
one cycle. That run fails on release 1.0 and stays in as a listed miss
(`amaryllis:bench:run/test=ulphase` in signoff/pending). Sign-off counts
coverage and draws mutants only when every run passes, and gate-level
simulation repeats the run, so those three checks are listed as open for
release 1.0 too. Release 1.0's configuration at commit 8a99648 ends SIGNOFF
OPEN with 27 checks passed (run eco1).

Open, and why:

- `amaryllis:routing:top_layer` (a `tool:` row in signoff/pending): the 64
  chip ports have their pins on their bond pads' TopMetal2 openings, and
  sign-off counts those pins as signal nets above Metal5. The same check
  measures no signal wire on TopMetal1 or TopMetal2, and
  scripts/check_floorplan.py checks the routed layers in its place. Runs
  retry10 and retry11 (runs/retry.rst) rebuilt both releases at commit
  c4d90a1 and ran the check again with the same result.
- `capture_sdf` (an own row in signoff/pending): Icarus runs none of the
  timing checks of the kit's cell and SRAM models, so the capture simulation
  with routed delays compares captured bits only.
- test=ulphase and, with it, coverage, mutants and gatesim (above).
- the PHY is a black box, and every figure at its boundary rests on the
  views in views/.

To rebuild both releases from a clean checkout, with `build` an empty folder
or a link to one: `make signoff` (release 1.0 from synthesis to the sealed
and filled GDS, the ECO, the whole sign-off and the own checks), `make
eco-signoff` (release 1.1), then `make views` and `make views11`.

## Status

The figures below are release 1.1's, from run `eco1` (runs/eco1.rst): a
clean checkout ran `make signoff` at commit a2b5139, the ECO at e646744, its
sign-off at f9177f6 and its own checks and release run at 8a99648, with equal
flow inputs throughout. runs/eco1.rst sets them beside release 1.0's.

| target | limit | measured on eco1 (release 1.1) | source | state |
|---|---|---|---|---|
| setup, slow corner, extracted, all modes | slack >= 0 at 8.138 ns | +0.274 ns (shift, capture), +0.670 ns (func) | sign-off | met |
| hold, fast corner, all modes | slack >= 0 | +0.073 ns | sign-off | met |
| PHY receive / transmit windows | 3.6 ns; 3.2 / 0.2 ns | worst slack 0.109 ns (receive hold, fast) | make phy-slack | met |
| clk_core insertion from the pad | at most 3.5 ns | 3.152 ns | make clock-tree | met |
| clk_core skew | at most 0.6 ns | 0.443 ns | make clock-tree | met |
| core utilisation | 53% | 52.5% | scripts/check_floorplan.py, sign-off placement | met |
| die area | at most 6,283,000 um2 (locked) | 6,282,843 um2 (2,506.56 um square) | sign-off goals | met |
| placed cells | about 31,000 | 33,777 (705,947 um2) | sign-off placement | |
| ECO size | 30 cells, none moved, resized or removed; 400 nets | 30 cells; 0, 0, 0; 335 nets | sign-off frozen and goals | met |
| equivalence of the edited database | proved | proved against the patched RTL synthesised alone | sign-off equiv, rtl | met |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5; bond pads on TopMetal2 | sign-off routing | open (tool row) |
| PHY keep-out and analog nets | no core shape, pads only | clean | make phy-isolation | met |
| slew, capacitance, fanout | Liberty and SDC | no miss | sign-off | met |
| DRC | no marker | clean (extra rules not run) | sign-off | met |
| LVS | clean | clean | sign-off | met |
| power | | 66.05 mW, typical, test=workload | sign-off | |
| static IR drop | 3% per rail | 0.47% VDD, 0.43% VSS | sign-off | met |
| bench, gate-level simulation | every run | 12 of 12 on RTL; 24 of 24 on netlists | sign-off | met |
| coverage | 90% | 98.9% lines, 98.4% branches | sign-off | met |
| mutants | 85% and 70% | 28 of 30 and 17 of 20; survivors 25 and 27 proved equal | sign-off, make eco-equiv-survivors | met |
| committed PHY views | equal to a fresh build | 5 of 5 | sign-off rebuilt | met |
| level outputs | one flop, one change in two cycles | 3 of 3 pins; settle check in every run | make check-level-outputs, bench | met |
| scan shift | every chain | 16 chains of 370 to 371 flops | make scan-shift | met |
| scan capture with routed delays | no mismatch | 35,592 bits, slow and fast; no timing checks | make capture-sim | met, checks open |
| pad list | agrees with doc/integration.rst | 80 of 80 leads | make views11 | met |
| frame_cycles | at most 32 | 32 | test=workload | met |
| iq_words_per_frame | at least 15 | 15 | test=workload | met |
| hf_tx_latency | at most 8 cycles | 7 | test=workload, test=comma | met |
| hf_iq_latency | at most 12 cycles | 9 | test=workload, test=comma | met |

Closed: every unit and macro is in at full size; `ETH_DESC_DEPTH` is 32 from
the placed counts (runs/sizing.rst); the hyperframe loop takes 7 and 9 cycles
at 1228.8 Mbit/s and 8 and 9 at 614.4 Mbit/s at every comma offset; the
specification's open points are settled in doc/interface.rst, the model and
the bench; release 1.1's two downlink rules are specified, modelled and
judged by the bench (test=codeerr and test=slips fail on release 1.0's RTL,
`make eco-bench-base`); the routed chip of each release meets setup and hold
in the func, shift and capture modes at every corner, the clock insertion
and skew targets, 53% utilisation and the locked outline, the PHY keep-out,
slew and load limits, DRC (density included), LVS, power and IR drop; scan
shifts through all 16 chains and captures the same bits with routed delays as
without.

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
`signoff run --only lock,design,bench,coverage,mutants` for release 1.0 and
for release 1.1's patched copy, the level-output check on its good and bad
cases, and release 1.2's flow from synthesis through global placement,
`signoff run --early` on its placed database and its floorplan and scan
check. `.ci/run` installs what it needs and calls it.

Other targets: `make bench` (the chip bench alone), `make place`, `make route`,
`make flow-final` (route, ECO, sealed and filled GDS), `make signoff` (all of
that, the whole sign-off and the own checks), `make own-checks` (four-state
check, scan shift, scan capture with routed delays, clock tree, PHY slack and
isolation, level outputs, the survivors' equivalence proofs and the floorplan
check), `make phy-views` (a fresh copy of the PHY's views in build/views) and
`make views` (the hand-off set in build/handoff, with the pad list held to
doc/integration.rst). For release 1.1: `make eco-src` and `make eco-bench`
(the patched copy and its bench), `make eco-bench-base` (the new tests on
release 1.0's RTL, which must fail), `make eco-synth`, `make eco-final` (the
ECO on release 1.0's final database), `make eco-signoff`, `make
eco-own-checks`, `make eco-measure` (size of the patch, paths through its
cells and the picture) and `make views11`. For release 1.2: `make r12-build` (the
chip from synthesis to the sealed and filled GDS in build/r12/flow, rebuilt
only when the content of its inputs changes), `make r12-signoff` (its whole
sign-off and own checks), `make r12-own-checks`, `make r12-repair-report`
(repair cells, delay-cell classes and test-mode clock arrivals, with
`R12_STAGE=4_cts` after the clock tree), `make repair-report` (release 1.1's
baseline), `make r12-targets`, `make r12-power` and `make power-sources`
(the IR-drop source points derived from the database), `make
r12-clock-picture` (the test-mode clock arrivals of releases 1.1 and 1.2,
runs/r12_test_clocks.png, in a virtual environment with matplotlib) and `make
views12`.
