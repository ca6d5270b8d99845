signoff-compact-01: sign-off of the compact derivative
======================================================

``make signoff-compact SIGNOFF_FLAGS=--record`` on a clean checkout of commit
ef96567 with an empty build folder and an empty HOME. The build synthesized
the frozen RTL and ran the derivative's flow (``flow/compact``, floorplan
compact-03) to the merged GDS; its DEF and GDS have the sha256 of the working
build's. The sign-off command gave **SIGNOFF PASS** with 29 checks passed
(the level has no frozen table, rebuilt view, partition or fault) and wrote
the derivative's rows of ``runs/signoff.csv``. The DRC check took 30 of the
run's 43 minutes. The verdict lines are in ``signoff-compact-01.excerpt.txt``.

.. list-table:: The derivative against the base
   :header-rows: 1

   * - Figure
     - Base, 115 MHz (signoff-03)
     - 120 MHz database (signoff-eco-01)
     - Compact, 120 MHz (signoff-compact-01)
   * - Die
     - 2,723.52 x 1,712.34 um, 4,663,592 um2, 1.590:1
     - the base's
     - 2,509.92 x 1,576.26 um, 3,956,286 um2 (84.8%), 1.592:1
   * - Utilization, cells and macros over the core
     - 53% at the start, 55.8% routed
     - 55.8%
     - 62.6% at the start, 66.1% routed
   * - Standard cells without fill
     - 59,069, 987,364 um2
     - 59,069, 987,369 um2
     - 59,135 (516 spares), 994,293 um2
   * - Wire length
     - 4.77 m
     - 4.77 m
     - 4.83 m
   * - Power on the workload (typical corner)
     - 63.2 mW
     - 65.9 mW
     - 66.0 mW
   * - Setup, slow corner
     - +0.692 ns at 8.6957 ns
     - +0.341 ns at 8.3333 ns
     - +0.841 ns at 8.3333 ns
   * - Hold, fast corner
     - +0.041 ns
     - +0.051 ns
     - +0.072 ns
   * - Worst port (setup)
     - +1.523 ns (hc inputs)
     - +1.354 ns (hc inputs)
     - +1.113 ns (mc_ready)
   * - Static IR drop, VDD / VSS
     - 0.072% / 0.068%
     - 0.075% / 0.071%
     - 0.047% / 0.051%
   * - Band density, routed
     - 52.3% (2,703 x 624 um)
     - the base's
     - 61.2% (1,789 x 486 um)
   * - Control field or slot field density
     - 1.6% (the control field, kept free but for its channels)
     - the base's
     - 52.4% (the field above the reorder SRAM)
   * - Pair channel density
     - 44 to 47%
     - the base's
     - 48 to 55%
   * - Overflow at global route
     - 105 gcells against the reserved capacity, none short of tracks
     - the base's
     - 289 gcells against the derivative's reserves, none short of tracks

The densities are those of ``make floorplan-budget`` on each routed DEF; the
base's reserves and the derivative's differ (run compact-03). The setup of
the derivative is better than the 120 MHz database's on the same clock,
because its worst paths, the staging room flags behind the reorder's
``drop_slot``, now lie inside one region (CD-3): the worst endpoint is
``u_staging.drop_room`` from ``u_reorder.drop_slot[4]`` at +0.841 ns.

Timing by class (``scripts/eco_endpoints.py`` on this run), functional mode:

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst setup (slow)
     - Worst hold (fast)
   * - logic
     - 15,413
     - +0.841 (``u_staging.drop_room``)
     - +0.072 (scan input of bank 1 ``hold_data[21]``)
   * - SRAM read capture
     - 656
     - +0.897 (``u_reorder.entry_data[0]``)
     - +1.504
   * - SRAM inputs
     - 812
     - +1.825
     - +0.074 (bank 3 ``A_DIN[10]``)
   * - ports
     - 408
     - +1.113
     - +0.095

Flow against sign-off
---------------------

The flow repairs setup at 8.2 ns and reads +0.794 ns at 8.3333 ns with its
own extraction. On the flow's 100 worst setup endpoints
(``make flow-endpoints-compact``) the two differ by 16.9 ps on average and at
most 94 ps; the sign-off reads lower than the flow at 70 of them, by at most
28 ps (``mc_data[42]``). The flow's worst endpoint is the sign-off's, 47 ps
lower (+0.794 against +0.841 ns).

Own checks on the same build
----------------------------

``make signoff-compact`` ran the project's own checks on the same build after
the sign-off run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan (``check-floorplan-compact``)
     - 10 of 10 passed: utilization 66.1% (62.6% at the start); die
       3,956,286 um2, aspect 1.592, 5,187 sites by 411 rows; halos; 342 pins in
       order on their edges; 12 SRAMs with 4 facing bank pairs and 3 flush with
       the east edge; 647 capture registers within 81 um of their pin edges;
       5 regions keep 84 to 100% of their registers within 100 um of their
       boxes; 8 chains of 1,016 or 1,017 flops with 86 spare flops named and
       skipped; 43 spare clusters, 516 cells, 0.95% of the cell area, 190 to
       393 um apart; layers
   * - floorplan bad inputs (``check-floorplan-compact-fails``)
     - every one of the 9 cases refused for its own reason
   * - clock report
     - PASS: mean insertion 1.815 ns (slow) and 0.802 ns (fast), 400 port
       registers within 0.091 and 0.034 ns of the mean, SRAM leads 0.42 to
       0.64 ns at the slow corner
   * - scan shift (``scan-shift-compact``)
     - SCAN SHIFT PASS: 8 chains, 4,132 cycles, 8,133 registers on the
       chains, 86 spare flops skipped
   * - floorplan budget
     - the table of run compact-03; its bad input refused
   * - views (``check-views-compact``)
     - **VIEWS CHECK FAIL.** Files, LEF, pins, netlists and the SDC views
       pass, and the fast corner's Liberty model passes (setup -24.2 to
       +1.0 ps, hold -2.8 to +21.0 ps over 316 ports). At the slow and typical
       corners the model gives the hold of ``mc_ready`` 34.3 and 29.6 ps
       better than the database, over the check's +25 ps. The database's
       hold there is +1.288 ns at the slow corner. ``mc_ready`` runs about
       800 um from its pin to the issuer's skid clock gate in the field.

The views miss is open. A region for the issuer's mc output stage beside the
mc pins (CD-3) was tried on the working build: the placement that came out
of it failed hold at a bank 7 SRAM input by 8 ps at the sign-off
(``--only slack,electrical``), so that change was taken back and this
database stands.
