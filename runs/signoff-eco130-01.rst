signoff-eco130-01: the 130 MHz grade signed off
================================================

``make signoff-eco130 SIGNOFF_FLAGS=--record`` on a clean checkout of commit
55bcb0e with an empty build folder: synthesis, the base's layout, the
120 MHz round and the 130 MHz round of eco130-01, then every check of the
sign-off command on ``viterbo_spe_eco130`` at 7.6923 ns, in the func and
shift modes at the slow, typical and fast corners. It gave SIGNOFF PASS with
30 checks passed, the lock and the frozen check among them. Not
applicable: rebuilt, levels, faults (none configured) and record (this run
wrote the grade's figures into runs/signoff.csv). The lines of the run are in
``signoff-eco130-01.excerpt.txt``.

The build repeated the released databases: the base's and the 120 MHz
database's DEF, netlist and GDS have the sha256 of the build of release 1.0.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack at 7.6923 ns (slow corner)
     - +0.148 ns, ``u_staging.pin_tag[5]`` to ``u_staging.look_state[0]``
   * - Hold slack (fast corner)
     - +0.051 ns, ``A_DIN[7]`` of staging bank 3
   * - Worst port, setup
     - +0.733 ns, ``hc_valid`` to ``u_cmd_front.buffer_first[8]``, under the
       grade's budget of 4.2 ns
   * - Shift mode at 40 ns
     - setup +19.67 ns (``hd_ready``), hold +0.051 ns
   * - Frozen against the base (ports, pins, pin order, outline, clock tree, logic)
     - 0 changes each
   * - Outline goal
     - 4,663,592 um2, as the base
   * - Power on the workload at 7.6923 ns (typical corner)
     - 71.4 mW
   * - Static IR drop, VDD and VSS
     - 0.082% and 0.077%
   * - DRC markers (862 rules, density not checked), LVS
     - 0, clean
   * - Coverage, lines and branches
     - 100% and 100% (the base's exclusion of the unreachable branch of
       ``spe_reorder``, 2 points)
   * - Mutants, all and control
     - 27 of 30, 19 of 20; survivor 4 (``u_geom_map.fetch_active`` stuck at
       1 in the divide counter) is the listed one that no test catches
   * - Host data throughput
     - 0.9995 data beats per cycle

Against the round's own figures (eco130-01): setup +0.148 ns against the
round's +0.142, hold +0.051 against +0.055. The endpoint-by-endpoint
comparison is in the round's record.

The project's own checks passed on the 130 MHz database
(``signoff-scripts-eco130``):

- floorplan check, 6 of 6;
- clock report: mean insertion 2.111 ns slow and 0.910 ns fast, port
  registers within 0.087 and 0.042 ns of the mean, all 8,210 clock sinks
  within 5 ps of the base (worst -2.349 ps slow and -1.284 ps fast, both at
  bank 4 ``capture_data[29]``), and each SRAM's least lead equal to the
  base's to the picosecond (0.419 to 0.567 ns slow, 0.171 to 0.236 ns fast);
- ``clock-report-fails``: a missing, a spoilt and a lead-less base table
  each stop the report, and the 120 MHz database with 300 um more wire on
  leaf net ``clknet_leaf_103_clk_core`` fails it on that net's eight flops
  alone (+17.8 to +22.7 ps slow, +5.5 to +9.4 ps fast);
- scan shift through all eight chains (``SCAN SHIFT PASS: 8 chains, 4136
  cycles``);
- change count, ``ECO CHANGES PASS``: 24 of 59,069 standard cells over the
  120 and 130 MHz rounds, SRAM placement, power grid and clock tree
  unchanged;
- the views check of the 130 MHz views (``VIEWS CHECK PASS``), with the
  grade's port budgets in their functional SDC: the netlist, SPEF and SDC
  views time the ports within 1.4 ps of the sign-off, and the Liberty models
  within -20.7 to +18.9 ps of the database at every corner.

The clock report of the 120 MHz database against the base, run on the same
build, read every sink within 0.12 ps.
