compact-05: the mc output stage held at its pins through placement
===================================================================

The floorplan of compact-03 with the mc output stage's region of compact-04
(``mc_out``: the issuer's head and skid registers, 142 flops, beside the mc
pins) and the hold margin of 0.12 ns. The port stage's region stays in force
through the timing-driven placement and is released before repair; every
other region is released after the first global placement, as before
(``pin_stage_regions`` in ``flow/compact/settings.tcl`` of commit 7b39425).
On the working build the sign-off's slack, parasitics and electrical checks
passed (+0.474 ns setup, +0.077 ns hold) and the views check passed (Liberty
hold within -9.6 to +3.4 ps at the slow corner). The full sign-off of a clean
checkout of 7b39425 then failed (run signoff-compact-02 below), and the flow
was taken back to that of compact-03 in commit 3ea4aac.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at 8.2 ns (flow)
     - Setup at 8.3333 ns (func)
     - Hold (fast)
     - Overflow
     - Utilization
   * - global placement
     - -1.895 (ideal clock, before repair)
     - -1.766
     - not run
     - 549 gcells (estimate)
     - 64%
   * - placement, with 43 spare clusters
     - +0.507
     - +0.636
     - not run
     - 628 gcells (estimate)
     - 65%
   * - clock tree
     - +0.115
     - +0.787
     - +0.120
     - not run
     - 66%
   * - global route
     - +0.389
     - not reported
     - +0.112
     - 827 tracks over the reserved capacity on 592 gcell edges, none short
       of real tracks
     - 66%
   * - final, extracted by the flow
     - +0.296
     - +0.425
     - +0.082
     - 0 router violations, 0 antenna violations
     - 66.2%

The global placement's figures are before repair, as in every run: the
timing-driven pass with the stage held at the pins left the issuer's queue
loads -1.9 ns short on ideal wires, which repair at placement closed. The
wire length after global placement is 4.53 m (compact-03: 4.13 m), and the
global route's 6.54 m.

.. list-table:: Floorplan areas, routed (``make floorplan-budget``)
   :header-rows: 1

   * - Area
     - Free rows (um2)
     - Cells (um2)
     - Density
     - Overflow at global route H / V (gcells)
     - Budget in the specification
   * - band
     - 820,817
     - 491,102
     - 59.8%
     - 8 / 17
     - about 61%
   * - field
     - 543,786
     - 286,652
     - 52.7%
     - 2 / 372
     - about 52%
   * - pair channels
     - 61,676 each
     - 30,324 to 31,344
     - 49 to 51%
     - 0 to 1 / 0
     - under 55%
   * - spine
     - 188,044
     - 6,276
     - 3.3%
     - 1 / 0
     - kept free
   * - cp passage
     - 25,173
     - 15,370
     - 61.1%
     - 1 / 0
     - 81 cp nets, 202 tracks
   * - stripe channel
     - 84,397
     - 34,029
     - 40.3%
     - 0 / 0
     - 107 nets, 428 tracks

.. image:: compact-05.layout.png
   :alt: Routed compact derivative coloured by unit: eight banks at the top left, the reorder SRAM at the band's east end, the slot-state field above it, free list and stripe table at the top right

.. image:: compact-05.congestion.png
   :alt: Overflowing gcells of compact-05 at global route, with the areas outlined

.. image:: compact-05.place-congestion.png
   :alt: Overflowing gcells of compact-05 after placement, with the areas outlined

The floorplan check finds all 142 registers of the mc output stage within
2 um of its box, and 75% to 99% of every other region's within 100 um (the
control region at 75.2%, at the check's bound).

Full sign-off: signoff-compact-02
---------------------------------

``make signoff-compact SIGNOFF_FLAGS=--record`` on a clean checkout of commit
7b39425 with an empty build folder built the same database (sha256 of the
working build's DEF) and gave **SIGNOFF FAIL**: 28 checks passed and the
clocks check failed. At the typical corner four clock pins of the cp pin
registers see a slew over the 150 ps limit, the worst
``u_staging.pin_data[56]`` at 185 ps, in both modes. Setup was +0.474 ns,
hold +0.077 ns, IR drop 0.065%, power 66.3 mW. The make call stopped there,
so the own checks after the sign-off run did not run in it, and the rows that
the run wrote into its own checkout's ``runs/signoff.csv`` were not taken.
The partial sign-off on the working build had left the clocks check out.

Decision
--------

Taken back: the committed flow is that of compact-03 again, and the views
miss at ``mc_ready`` stays open. The slow cp pin register clocks were not
traced; the stage moved the issuer's queue into the band under the mc pins,
where the detector and the cp registers' leaf nets are also placed, and the
tree was not given a slew bound beyond the flow's.
