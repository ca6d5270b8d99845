signoff-02: the rebuilt base from a clean checkout
==================================================

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit e016eda
with an empty build folder: synthesis of the RTL of commit 9bccee8 (CR-1), the
flow as corrected in route-02, and every check of the sign-off command in the
func and shift modes at the slow, typical and fast corners. It gave SIGNOFF
PASS with 29 checks passed. Not applicable: frozen, rebuilt, levels, faults
(none configured) and record (this run wrote its figures to its own copy of
runs/signoff.csv). The lines of the run are in ``signoff-02.excerpt.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack at 8.6957 ns
     - +1.405 ns
   * - Hold slack (fast corner)
     - +0.027 ns
   * - Die area, against the outline goal of 4,664,000 um2
     - 4,662,800 um2 (2,723.04 x 1,712.34 um)
   * - Synthesized cells
     - 44,649 (the sign-off's count)
   * - Power on the workload
     - 62.0 mW
   * - Static IR drop, VDD and VSS
     - 0.055% and 0.041%
   * - DRC markers (862 rules, density not checked)
     - 0
   * - Coverage, lines and branches
     - 99.8% and 99.6%
   * - Mutants, all and control
     - 27 of 30, 19 of 20
   * - Host data throughput
     - 0.9995 data beats per cycle

The DRC check took 35 of the run's 50 minutes. The bench of this commit
predates the CR-2 checks and the new faults section (commits b0d4be4 to
06827f9), so the coverage figure still lists the two lines of
``spe_reorder`` that mutants-02 deals with.

The project's own checks passed on the same layout (make signoff-scripts):
floorplan check 6 of 6, clock report (port registers within 0.069 ns of the
mean arrival at the slow corner and 0.054 ns at the fast one), scan shift
through all eight chains (4,136 cycles) and the four-state check.

This database is not the one that goes on. Its outline was worked out from
the utilization and came out one site narrower than the outline frozen with
the RTL; the floorplan now takes the frozen outline (commit 45085fd), which
changes the layout, so the base is signed off again (run signoff-03) and the
ECO starts from that. The figures of this run are not in the committed
runs/signoff.csv.
