meco-01: first sign-off of revision 1, and the tie wires cut back
=================================================================

The first full sign-off of revision 1 (``signoff run
signoff/viterbo_spe_compact_meco.toml -j 4``, working tree at 737682a, out
folder ``build/signoff/meco-01``) judged the first patched layout. The patch
took six spares in four clusters (the change list of run signoff-meco-01 is
the same), branched seven released nets on Metal1 to Metal3 and gave the
router no violation of a branch against another net. The run took 2,345 s at
4 threads and peaked at 16,984 MiB over its processes
(``scripts/peak_memory.py``); that figure is the level's entry in
``scripts/signoff_memory.txt`` (MR-5).

It passed 27 checks, frozen (12 of 12, base layers and Metal4 to TopMetal1
unchanged) and equiv (6 of 6) among them, with setup +0.497 ns and hold
+0.056 ns, the compact derivative's own figures. It failed routing, drc and
parasitics, all on Metal2 where the patch had cut wires back, and record,
because the level had no row yet:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 447 s
           fail slow_1p08V_125C: 1 of 59538 loaded nets have no or partial parasitics (unrouted or open?): spare_03_low
   FAIL  routing      5 of 9 items passed, 745 s
           fail rules/Cut_Short/Via1: 1 in .../routing/violations.txt: net5447 at 276.000 266.700 um
           fail rules/Metal_Spacing/Metal2: 2 in .../routing/violations.txt: spare_03_low at 327.837 308.070 um, ...
           fail rules/Min_Area/Metal2: 4 in .../routing/violations.txt: _17512_ at 165.120 225.960 um,
                spare_01_low at 136.800 304.080 um, spare_03_low at 327.840 308.070 um and 1 more
   FAIL  drc          3 of 6 items passed, 2176 s
           fail rule/M2.a: 2 of '5.17. M2.a: Min. Metal2 width: 0.2 um.' at (327.84, 307.98) ...
           fail rule/M2.d: 4 of 'Min. Metal2 area (um2) = 0.144' at (327.84, 308.07) ...

Causes, read from the DEF:

* ``spare_03_low``: the tie wire to ``spare_03_nand2_2_1/B`` ran up to the
  M3 trunk through a vertical piece that also served ``spare_03_nor2_2_0/A``.
  Beside that piece lay a 5 nm router patch that only abutted the via pads on
  either side. The cut-back counted abutting shapes as joined, so it took the
  vertical piece away and left the nor2 input hanging on the patch. The
  extraction does not join abutting shapes (the open net) and DRC saw the
  patch alone (M2.a, M2.b).
* Minimum area: where a tie branch or the D branch of ``_17512_`` left a
  junction, the stacked Via1 and Via2 pads that stayed held less than
  0.144 um2 of Metal2.
* ``net5447``: the router put its branch via exactly on the net's released
  via at the tap pin, and the two cuts overlap.

Fixes, in ``eco/meco/def_wires.py`` and ``splice.py``: a cut-back keeps any
piece whose removal leaves the net joined only through abutting shapes; a via
left alone on a staying pin goes with its branch; where a cut-back leaves a
piece under the minimum area, a patch on the manufacturing grid, inside the
shape that the branch had there, brings it back to 0.144 um2; a branch via on
a released via of its own net is written as metal only; and the splice
refuses a changed net whose pins are not joined by overlapping shapes, which
it does on this run's cut-back of ``spare_03_low``.

Run meco-02 (``--only routing,parasitics,antenna`` on the fixed layout, out
folder ``build/signoff/meco2-routing``) then passed all three, routing 6 of
6 items. The full sign-off of the fixed layout is run signoff-meco-01.
