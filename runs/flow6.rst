Closure pass from a clean checkout (flow6)
==========================================

The closure run of the frozen RTL, made the way a user of the repository
would make it. A fresh clone of commit f7f2ba0, with ``build`` a link to an
empty folder and no variable set by hand (``PYTHON_EXE`` now has a default in
the Makefile), ran ``make signoff`` alone: synthesis to the sealed and filled
GDS, the ECO stage, the whole ``signoff run`` on 8 threads and
``make own-checks``. It took 1 hour 59 minutes, beside other work on the machine. The flow's inputs (``rtl/``, ``flow/``, ``constraints/``,
``views/``) are those of flow5, and at the fixed thread count the run gave
the same routed database and netlist as flow5, byte for byte (``6_final.odb``
and ``6_final.v`` of the ``eco`` variant), and the same layout picture.

What changed since flow5 is around the design. The specification's open
points are settled and judged by the bench, which has two more runs
(test=ulfull at the uplink overflow level and test=testmode), the outline is
a locked goal, and sign-off holds the committed PHY views equal to a fresh
``make phy-views``. The scan capture simulation with routed delays
(``make capture-sim``) and the scan chain list in ``make views`` landed in
commit 1d31ef8, after the clean run had started, so they ran from that
commit on flow6's database. Between f7f2ba0 and 1d31ef8 no file of the flow's
inputs changed.

Result
------

Sign-off ended SIGNOFF OPEN. Every check of function, timing and layout
passed, and routing stays open on the ``tool:`` row of signoff/pending:

.. code-block:: text

   OPEN  routing      5 of 6 items passed
   SIGNOFF OPEN amaryllis (not signed off): 30 passed; open: routing; not applicable: frozen, levels, faults

The row is still true on flow6. The 64 port nets end on their bond pads,
whose only pin is on TopMetal2, and sign-off counts that pin as signal wiring
above Metal5. The floorplan check reads the routed wires themselves and finds
none above Metal5 (``pass  routed layers  0 signal nets above Metal5``).

Mutants
-------

The four survivors of the last draw are answered. Survivors 5 (the uplink
FIFO's Gray-decode constant) and 26 (the rx clock mux input of test mode)
are caught by the new runs test=ulfull and test=testmode, and the control
survivor 95 (an over-long uplink frame) by test=ulfull too. Survivors 24 (the
phase term of the downlink load enable) and 27 (the SPI request
synchroniser's second stage without reset) change nothing at any pin, and
``make equiv-survivors`` proves each equal to the RTL by an unbounded
SymbiYosys proof (abc pdr) of a miter, original against mutant:

.. list-table::
   :header-rows: 1

   * - case
     - miter and constraints
     - result
   * - survivor 24
     - ``iq_downlink`` with the receive framer's behaviour as assumptions:
       inputs change on clock edges or at reset, resets released on the
       clock, a hyperframe start comes with word 0 and sync, and with sync
       held the starts are an even number of cycles apart (8,192 at both
       rates)
     - equal, 1.5 s
   * - survivor 24's check, load enable on the wrong phase
     - the same
     - different, as it must be, 0.8 s
   * - survivor 27
     - ``spi_slave`` with its clock mux and host reset synchroniser; both
       clocks, ``rst_n``, the SPI pins and the read data free, so power-up
       with ``rst_n`` released before ``clk_core`` runs is included
     - equal, 578 s
   * - survivor 27's check, a one-flop synchroniser
     - the same
     - different, as it must be, 17 s

The proof of survivor 24 rests on its assumptions about the framer, which
are not proved from the framer's RTL. Sign-off's own proof cannot take those
constraints, so its mutant check still lists 24 and 27 among the survivors.
The control survivors 101, 105 and 108 got no new test.

Capture with routed delays
--------------------------

``make capture-sim`` writes one SDF per corner from the extracted parasitics
with the ``capture`` constraints, shifts six patterns into the 16 chains of
the routed netlist in Icarus, gives one capture pulse with ``scan_en`` low
and compares the unloaded bits with a run without delays. The patterns were
chosen from 128 seeded candidates so that the source flop of every one of the
73 crossings (elastic buffer 6, uplink FIFO 13, Ethernet queues 48, SPI
request 1, RMII events 5) changes at capture in at least one of them.

.. code-block:: text

   slow: 35574 bits compared, 0 mismatches, 0 unknown, 0 SDF warnings, 0 timing notices, outputs settle 8.527 ns, 292 s
   fast: 35574 bits compared, 0 mismatches, 0 unknown, 0 SDF warnings, 0 timing notices, outputs settle 3.701 ns, 284 s
   timing checks: not run, Icarus ignores the 238 checks of the cell and SRAM models
   CAPTURE SIM PASS

It fails on a copy of the fast SDF whose clock pin of
``u_iq_uplink.u_write_sync.stage1_q[0]`` is 1 ns late (985 mismatches).
Icarus runs none of the models' timing checks, so the check sees a race only
as a wrong captured bit, and SRAM input setup and hold are not checked. That
stays open as ``capture_sdf`` in signoff/pending. The kit's cell models also
needed a run-time copy without the ``ifnone`` paths that Icarus cannot take,
and the SDF loses its ``COND`` entries.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - flow5
     - flow6
   * - setup slack, slow (ns)
     - +0.274 (shift, capture); func +0.670
     - +0.274 (shift, capture); func +0.670
   * - hold slack, fast (ns)
     - +0.070
     - +0.070 (shift); capture +0.070, func +0.091
   * - utilisation, placed cells
     - 52.5%, 33,747
     - 52.5%, 33,747
   * - die area (locked goal: at most 6,283,000 um2)
     - 6,282,843 um2
     - 6,282,843 um2 (goal met)
   * - ``clk_core`` insertion / skew, slow (ns)
     - 3.148 / 0.439
     - 3.148 / 0.439
   * - PHY interface, worst slack (ns)
     - 0.109 (receive hold, fast)
     - 0.109 (receive hold, fast)
   * - power, typical, test=workload
     - 66.00 mW
     - 66.00 mW
   * - static IR drop, VDD / VSS
     - 0.47% / 0.43%
     - 0.47% / 0.43%
   * - DRC, LVS
     - clean, clean
     - clean, clean
   * - bench runs, RTL simulation time
     - 9, about 35 s
     - 11, 39.8 s
   * - gate-level simulation
     - 18 of 18
     - 22 of 22
   * - mutants, all / control
     - 26 of 30 / 16 of 20
     - 28 of 30 / 17 of 20
   * - committed PHY views against a fresh build
     - not checked
     - 5 of 5 equal
   * - scan capture with routed delays
     - not run
     - 35,574 bits, no mismatch, slow and fast
   * - own checks
     - all pass
     - all pass (capture-sim from 1d31ef8)

Not run: the kit's extra DRC rules (``[decks] extra_rules = false``, as at a
release), and gate-level simulation with timing checks (see above).
