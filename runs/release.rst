Release sign-off runs
=====================

Release 1.0
-----------

Release 1.0 is commit bfe537a, the routed chip of run flow6 (runs/flow6.rst)
with its hand-off views and integration notes. The release run was made once,
on the flow6 clone checked out at that commit, with its own database and
views from ``make signoff``:

.. code-block:: text

   signoff run signoff/amaryllis.toml --release -j 11 --out build/signoff/release

It took 20 minutes. A release fails on any open item, so the ``tool:`` row of
signoff/pending, which a normal run lists as open, fails it here:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 454 s
         fail top_layer: 64 nets above Metal5: alarm on TopMetal2 at 2401.000 1752.000 um, ...
   PASS  drc          3 of 3 items passed, 1212 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF FAIL amaryllis (not signed off): 30 passed; failed: routing; not applicable: frozen, levels, faults

The verdict is SIGNOFF FAIL, so release 1.0 is not signed off. Every other
check passed with the figures of flow6 (the record check found all 20
recorded figures within 2% of runs/signoff.csv, so the file was not
renewed). The one failing item is the bond pads' TopMetal2 pins, which the
check counts as signal wiring above Metal5 while the routed signal wires stay
on Metal2 to Metal5 (``scripts/check_floorplan.py``). The release leaves out
the kit's extra DRC rules on a design of this size, as the note says.

``make views`` ran on the same clone and commit and wrote the whole hand-off
set into ``build/handoff``, with the pad list agreeing with
doc/integration.rst on all 80 leads.

Release 1.1
-----------

Release 1.1 is commit 8a99648, the ECO database of run eco1 (runs/eco1.rst).
Its release run was made once, on the eco1 clone at that commit, after
``make eco-signoff`` had built the database and sign-off's parasitics:

.. code-block:: text

   signoff run signoff/amaryllis-eco.toml -j 8 --release --out build/signoff/release11

It took 16 minutes and failed on the same item as release 1.0's:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 165 s
   FAIL  routing      5 of 6 items passed, 368 s
   PASS  drc          3 of 3 items passed, 780 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL amaryllis-eco (not signed off): 31 passed; failed: routing; not applicable: levels, faults

The verdict is SIGNOFF FAIL, so release 1.1 is not signed off either. Every
other check passed, the frozen check against release 1.0's database and the
ECO's size goals among them, and the record check found all 20 figures within
2% of the rows that eco1's sign-off wrote. The extra DRC rules were left out
as for release 1.0. ``make views11`` ran on the same clone and commit as part
of ``make eco-own-checks``.

Release 1.2 (release run only)
------------------------------

Release 1.2's database is run r12e's (runs/r12.rst), and it is not released:
its whole sign-off has not yet been made from a clean checkout. The release
bars were run once on the working flow folder, at commit 38c0f1f, after the
recorded sign-off of ``amaryllis-r12``:

.. code-block:: text

   signoff run signoff/amaryllis-r12.toml -j 6 --release --out build/signoff/r12-release

It took 53 minutes beside other work and failed on the routing row that
fails for releases 1.0 and 1.1:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 2172 s
   PASS  drc          3 of 3 items passed, 2416 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL amaryllis-r12 (not signed off): 30 passed; failed: routing; not applicable: frozen, levels, faults

Every other check passed, and the record check found all 20 figures within
2% of the rows that the recorded run wrote. The release bars do not judge
the project's own targets of this release (repair area, utilisation and
power), which stand in signoff/pending.
