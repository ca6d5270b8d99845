signoff-eco-01: the 120 MHz ECO database signed off
===================================================

The ECO part of ``make signoff SIGNOFF_FLAGS=--record`` on the clean checkout
of commit 68dd6fe (the same run as signoff-03): the ECO round of eco-01 on
signoff-03's base, then every check of the sign-off command on
``viterbo_spe_eco`` at 8.3333 ns, in the func and shift modes at the slow,
typical and fast corners. It gave SIGNOFF PASS with 30 checks passed, the
frozen check among them. Not applicable: rebuilt, levels, faults (none
configured) and record (this run wrote the ECO's figures into
runs/signoff.csv). The lines of the run are in ``signoff-eco-01.excerpt.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack at 8.3333 ns (slow corner)
     - +0.341 ns, ``u_reorder.drop_slot[4]`` to ``u_staging.complete_room``
   * - Hold slack (fast corner)
     - +0.051 ns, ``A_DIN[7]`` of staging bank 3
   * - Frozen against the base (ports, pins, pin order, outline, clock tree, logic)
     - 0 changes each; 1 cell resized, none added, removed or moved, 2 nets rerouted
   * - Outline goal
     - 4,663,592 um2, as the base
   * - Power on the workload at 8.3333 ns (typical corner)
     - 65.9 mW
   * - Static IR drop, VDD and VSS
     - 0.075% and 0.071%
   * - DRC markers (862 rules, density not checked), LVS
     - 0, clean
   * - Coverage, lines and branches
     - 100% and 99.8% (this configuration has no exclusion for the
       unreachable branch of ``spe_reorder`` that the base's excludes)
   * - Mutants, all and control
     - 27 of 30, 19 of 20
   * - Host data throughput
     - 0.9995 data beats per cycle

Against the round's own figures (eco-01): setup +0.341 ns as the round read
it before its change (the one resize is not on that path), and hold +0.051
against the round's +0.055 from its own extraction.

The project's own checks passed on the ECO database: floorplan check 6 of 6,
clock report (the same tree: mean insertion 2.111 ns slow and 0.910 ns fast,
port registers within 0.087 and 0.042 ns of the mean), scan shift through all
eight chains, the change count (``ECO CHANGES PASS``: 1 of 59,069 standard
cells, SRAM placement, power grid and clock tree unchanged) and the check of
the ECO's hand-off views (``VIEWS CHECK PASS``).
