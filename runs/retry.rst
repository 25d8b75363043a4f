Runs retry10 and retry11: the routing tool row tried again
==========================================================

Both releases fail sign-off's routing check on one item only, ``top_layer``.
It is listed as a ``tool:`` row in signoff/pending. These runs rebuilt both
databases in a fresh checkout and ran the check again with the same
``signoff`` 1.6d, to see whether the item still fails and what it counts.

How it ran
----------

The checkout was at commit c4d90a1, with ``build`` linked to an empty folder
and the flow on 8 threads:

1. ``make flow-final`` built release 1.0 from synthesis to the sealed and
   filled GDS in 2 h 45 min. Its signal wire length is 1,952,772.5 um, which
   is the figure of run eco1.
2. Run retry10: ``signoff run signoff/amaryllis.toml --only routing --out
   build/signoff/retry10``.
3. ``eco/eco_patch.tcl`` reads release 1.0's sign-off parasitics, which
   ``make signoff`` leaves in build/signoff/amaryllis. The first ``make
   eco-final`` therefore stopped at that read, and ``signoff run
   signoff/amaryllis.toml --only parasitics`` wrote them (304 s). A second
   ``make eco-final`` then built release 1.1.
4. Run retry11: ``signoff run signoff/amaryllis-eco.toml --only
   routing,frozen --out build/signoff/retry11``.

Results
-------

Release 1.0 (retry10):

.. code-block:: text

   OPEN  routing      5 of 6 items passed, 328 s
           fail top_layer: 64 nets above Metal5: alarm on TopMetal2 at 2401.000 1752.000 um,
                clk_core on TopMetal2 at 2401.000 372.000 um, ... and 59 more
           pass top_supply_layer: 0 nets above TopMetal2
   figures: wire_length_um=1.9528e+06 ... wire_length_Metal5_um=2.5648e+05
            wire_length_TopMetal1_um=0 wire_length_TopMetal2_um=0 router_violations=0

Release 1.1 (retry11). The ECO added the same 30 cells and rerouted the same
335 nets as in run eco1, and the wire length is eco1's:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 162 s
   OPEN  routing      5 of 6 items passed, 408 s
           fail top_layer: 64 nets above Metal5: alarm on TopMetal2 at 2401.000 1752.000 um, ...
   figures: cells_added=30 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=335
            wire_length_um=1.9586e+06 ... wire_length_TopMetal1_um=0 wire_length_TopMetal2_um=0

The second ``make eco-final`` took 41 min, with the ECO's synthesis, while
CI ran beside it.

A query of release 1.0's database shows what the item counts. Each of the 64
places is a chip port, a block pin of 70 x 70 um on TopMetal2 over the
centre of its bond pad (``alarm`` from 2366 to 2436 um in x and 1717 to
1787 um in y). The bond pad cell has pin shapes from Metal2 to TopMetal2, and
the pad opening is on TopMetal2, so a padded chip's port must be there. The
same check measures no signal wire on TopMetal1 or TopMetal2. The item
therefore stays a ``tool:`` row in both releases. The port pins were not moved
to a lower layer to pass it, because that would only change the label seen by
the check and not the chip.

Not run
-------

The rest of sign-off and the own checks were not run on these databases. Run
eco1 (runs/eco1.rst) holds their figures.
