signoff-03: the base on the frozen outline, signed off from a clean checkout
============================================================================

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit 68dd6fe
with an empty build folder. The base is the RTL of commit 9bccee8 on the
outline frozen with it (route-02, Frozen outline). The sign-off command ran
every check in the func and shift modes at the slow, typical and fast
corners and gave SIGNOFF PASS with 29 checks passed. Not applicable: frozen,
rebuilt, levels, faults (none configured) and record: this run wrote the
base's figures into runs/signoff.csv, which is committed from it. The lines
of the run are in ``signoff-03.excerpt.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack at 8.6957 ns (slow corner)
     - +0.692 ns, ``u_reorder.drop_slot[4]`` to ``u_staging.complete_room``
   * - Hold slack (fast corner)
     - +0.041 ns
   * - Outline goal (die area at most 4,664,000 um2)
     - 4,663,592 um2: die 2,723.52 x 1,712.34 um, core 2,703.36 x 1,689.66 um
   * - Cells: synthesized, placed without fill
     - 44,649 (8,133 registers), 59,069
   * - Utilization
     - 55.8%
   * - Wire length, router violations
     - 4.77 m, 0
   * - Power on the workload (typical corner)
     - 63.2 mW, of which the SRAMs 23.3 mW and the clock 9.7 mW
   * - Static IR drop, VDD and VSS
     - 0.072% and 0.068%
   * - DRC markers (862 rules, density not checked), LVS
     - 0, clean
   * - Clock: mean insertion at the slow corner, skew, port registers
     - 2.111 ns, 0.256 ns, within 0.087 ns of the mean
   * - Coverage, lines and branches
     - 100% and 100% (two points of ``spe_reorder`` excluded with their reason)
   * - Mutants, all and control
     - 27 of 30, 19 of 20
   * - Host data throughput
     - 0.9995 data beats per cycle

The DRC check took 37 of the run's 52 minutes.

The project's own checks passed on the same layout: floorplan check 6 of 6
(chains of 1,016 to 1,018 flops), clock report (port registers within 0.087 ns
of the mean at the slow corner and 0.042 ns at the fast one; SRAM clock lead
0.49 to 0.64 ns slow), scan shift through all eight chains (4,136 cycles),
the four-state check, and the check of the hand-off views (``VIEWS CHECK
PASS``; timing models within -20.7 to +18.9 ps of the database at the slow
corner).

At 8.3333 ns this database has +0.341 ns of setup by the sign-off's
parasitics, and the ECO (run eco-01) starts from it. The flow's own final
figure read +0.662 ns at 8.6957 ns, 30 ps below this run's.
