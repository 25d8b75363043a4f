Release 1.0 sign-off run
========================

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
