signoff-meco-01: sign-off of revision 1
=======================================

``make signoff-meco SIGNOFF_FLAGS=--record JOBS=8`` on a clean checkout with
an empty build folder and an empty HOME. A first call on commit 3eaf96a
built the compact database and the patch, then stopped because nothing had
made the patched design description; commit 4a1cf6e added that to the
database target, and the call was made again on the same checkout, moved to
4a1cf6e. The patch's inputs did not change between the two commits, so the
database was not rebuilt; its DEF has the sha256 of the working build's
(5a326b87...). The sign-off command gave **SIGNOFF PASS** with 30 checks and
wrote the level's rows of ``runs/signoff.csv``; every own check of the level
passed after it, and the second call ended with exit 0 after 43 min 26 s.
The sign-off run took 1,876 s at 8 threads and peaked at
18,207 MiB (``build/signoff/memory/meco.txt``); the level's entry in the
memory table stays the 4-thread figure of run meco-01. The verdict lines are
in ``signoff-meco-01.excerpt.txt``.

The change
----------

Six spares in four clusters (``signoff-meco-01.changes.tsv``, 19 pin
changes, written by ``eco/meco/map.py`` from ``eco/meco/patch.txt``):

.. list-table::
   :header-rows: 1

   * - Spare
     - Function
     - Inputs
   * - ``spare_17_inv_2_1``
     - not nor(interval[14:0])
     - ``_21074_``, the decrement's borrow
   * - ``spare_17_nor2_2_0``
     - interval == 0
     - the above and ``_21075_`` (xnor of interval[15] and the borrow)
   * - ``spare_16_inv_2_0``
     - not age_elapsed
     - ``_21133_``
   * - ``spare_16_nor2_2_0``
     - age_tick's D
     - the two above
   * - ``spare_03_nand2_2_1``
     - command_index != 7
     - ``net12452`` (index[3:0] == 7) and ``net5447`` (index[7:4] == 0)
   * - ``spare_01_mux2_1_0``
     - read_stage_value[0]'s D
     - the read strobe ``net12082`` for index 7, the old bit ``_17512_``
       otherwise

The patch stage compared the patched netlist with the patched RTL's
synthesis by simulation of every register's next state (0 of 8,133 differ);
the equivalence check of the sign-off and the footprint prove it.

Wire added (``signoff-meco-01.wires.tsv``, lengths with the via pads): 13
nets, 10.9 um of Metal1, 864 um of Metal2 and 500 um of Metal3, 23 Via1 and
58 Via2 cuts, nothing on another layer. The sign-off's frozen check counts 0 cells added, removed,
resized or moved and 17 nets rerouted (7 branched, 6 new, 4 tie nets cut
back), with ports, pins, pin order, outline, clock tree, base layers and
Metal4 to TopMetal1 unchanged.

Timing through the spares
-------------------------

The worst setup path at the slow corner and the worst hold path at the fast
corner through each spare, with the patch stage's extraction
(``signoff-meco-01.paths.tsv``, ``make meco-paths``):

.. list-table::
   :header-rows: 1

   * - Spares on the path
     - Setup, slow
     - Hold, fast
   * - ``spare_16`` inv and nor2 (age_elapsed into age_tick)
     - +0.909 ns from ``cfg_age_interval[0]``
     - +0.542 ns from ``age_count[15]``
   * - ``spare_17`` nor2 and ``spare_16`` nor2
     - +1.784 ns
     - +0.654 ns
   * - ``spare_17`` inv, nor2 and ``spare_16`` nor2
     - +2.256 ns
     - +0.711 ns
   * - ``spare_01`` mux2 (old bit, read strobe)
     - +2.642 ns
     - +0.506 ns
   * - ``spare_03`` nand2 and ``spare_01`` mux2
     - +4.830 ns
     - +0.645 ns

None of them is near the block's worst path. The nets of the change reach
at most 8 loads (``_21133_``, which lost the age tick's D and took the
inverter), 0.061 pF and 0.441 ns of slew at the slow corner (spare report).

Flow against sign-off
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Patch stage (flow extraction)
     - Sign-off
   * - Setup, slow corner
     - +0.484 ns
     - +0.497 ns (``u_reorder.drop_slot[8]`` to ``u_staging.state_high[498]``)
   * - Hold, fast corner
     - +0.059 ns
     - +0.056 ns
   * - Antenna
     - 0 nets (``check_antennas``)
     - pass
   * - Power on the workload
     - not measured
     - 65.99 mW

Setup, hold, power and every other figure of the record equal the compact
derivative's (signoff-compact-03) within the last digit, except the wire
length (5.0597 against 5.0584 m) and the synthesis cell count of the patched
RTL (44,409 against 44,649).

Own checks on the same build
----------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan (compact check on the patched DEF)
     - 11 of 11, the 6 spares of the change list left to the structural
       check
   * - clock report against the compact database
     - all 8,296 clock sinks within 5 ps at both corners
   * - scan shift, spares skipped
     - SCAN SHIFT PASS: 8 chains, 4,132 cycles
   * - footprint (equivalence tool)
     - exactly ``age_tick`` and ``read_stage_value[0]`` differ, for the
       routed netlists and for the synthesis netlists; the extra register
       and the unchanged netlist refused
   * - structure against the change list
     - 19 pin changes, every one listed; the open spare output, the spare
       buffer in series and the foreign tie refused, the first two passed by
       the footprint
   * - spare report
     - 6 taken, 510 left, 13 nets within fanout, load and slew; fanout 10,
       a missing SPEF and an unknown net refused
   * - paths through the spares
     - the table above; an unparsed report refused
   * - branch check of the router's report
     - 10 violations of branches against their own nets, 0 others; the
       written bad report refused
   * - views
     - VIEWS CHECK PASS; Liberty hold against the database within -10.0 to
       +3.5 ps (slow), -6.1 to +2.8 ps (typical) and -4.2 to +2.9 ps (fast),
       the compact derivative's figures

Pictures
--------

``signoff-meco-01.front.png`` (the front end, x 80 to 360 um, y 170 to
330 um) and ``signoff-meco-01.detector.png`` (the detector, x 1,110 to
1,270 um, y 90 to 320 um), drawn by ``make meco-image``: the used spares
red, the other cells of their clusters green, every net of the change yellow
with its wires.
