route-02: flow against sign-off, repeatability, and the rebuilt base
====================================================================

Three questions of the review of signoff-01 are answered here: why the flow
read route-01 0.25 ns better than the sign-off did, whether the flow repeats,
and what the base is once the RTL carries the CR-1 fix and the flow times as
the sign-off does.

Flow against sign-off
---------------------

route-01's final stage read +0.448 ns of setup at 8.6957 ns, and signoff-01
read +0.202 ns on the same database. Both name the same worst endpoint,
``u_staging.complete_room``, from the same start. The path was timed again
on the route-01 database (netlist of commit 2f8c7db) in four sessions that
differ in one input each, in the functional mode at 8.6957 ns, at the slow
corner:

.. list-table::
   :header-rows: 1

   * - Standard-cell Liberty
     - Parasitics
     - ``complete_room``
     - ``drop_room``
     - ``u_reorder.slot_state[1]``
   * - kit (the flow's)
     - the flow's extraction
     - +0.4485
     - +0.5850
     - +0.9378
   * - kit
     - the sign-off's SPEF
     - +0.0331
     - +0.1566
     - +0.2286
   * - platform (the sign-off's)
     - the flow's extraction
     - +0.6181
     - +0.7293
     - +1.0638
   * - platform
     - the sign-off's SPEF
     - +0.2011
     - +0.2991
     - +0.3551

The last row gives the sign-off's figures within a picosecond (+0.2018,
+0.2997, +0.3551 in signoff-01). Two inputs differ, in opposite directions:

- **Capacitance of the extraction corner.** The flow and the sign-off extract
  with the same rules file and the same via resistances (22 ohm for the
  contact, 20 for Via1 to Via4, 4 and 2.2 for the top vias), and read the same
  capacitance (``clk_core``: 0.06553 pF in both). The sign-off's slow corner
  is its maximum-RC corner: its SPEF states a capacitance unit of 1.12 pF, so
  every capacitance counts 12% more; the fast corner's unit is 0.88 pF and the
  typical one's 1 pF. The flow read its SPEF unscaled. This cost 0.415 ns on
  the worst path, which is long and mostly wire.
- **Liberty of the standard cells.** The flow read the kit's Liberty (release
  0.1.4); the sign-off reads the platform's copy (0.1.3), which is up to
  0.17 ns faster on this path.

Neither layer RC, via resistance, derates, clock latency nor a different set
of paths is behind the difference: the start, the clock paths and the derates
of both are equal.

The flow now reads the platform's standard-cell Liberty at both corners, and
scales capacitance per corner as the sign-off does (``rc_corner_scale`` in
``flow/settings.tcl``): in the wire estimates of placement, clock tree and
global route, and in the extracted SPEF, of which the final stage writes a
copy for each corner with the scaled unit. Synthesis keeps the kit's Liberty;
it only estimates. On the same netlist the corrected flow's final stage read
+0.419 ns of setup and +0.045 ns of hold, and the sign-off's timing (``--only
slack``) read +0.415 ns and +0.047 ns: within 5 ps.

Repeatability
-------------

route-01 says that setup at 8.33 ns moved between +0.09 and +0.6 ns over
runs during the clock-tree work. Those runs differed in their tree scripts;
at equal inputs no run-to-run change was found:

- Commit 55f3257 (the flow of route-01), built twice from empty build
  folders at 8 threads: the synthesized netlist, the DEF of every stage, the
  final netlist and the final SPEF are equal byte for byte.
- The corrected flow, built at 8 and at 4 threads: the DEF of every stage
  and the final netlist are equal.
- Commit e016eda, built from a clean checkout with an empty build folder
  (the build of signoff-02) and again from a second clean clone: the
  synthesized netlist, every stage's DEF and the final netlist are equal. The
  GDS differed, by the write time that KLayout puts into its header. The
  merge now writes no time stamp (commit f140218), and three builds then gave
  one GDS (sha256 c0b6427e...).

The thread count stays pinned at 8 (``PNR_THREADS``), though no change with
it was seen.

Rebuilt base
------------

RTL of commit 9bccee8 (CR-1), flow of commit e016eda, built from a clean
checkout. Synthesis gives 44,661 cells, 8,133 of them registers. Timing is
the flow's, at the slow corner with the sign-off's capacitance scale; the
repair period is 8.33 ns.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at 8.33 ns
     - Setup at 8.6957 ns
     - Hold (fast)
     - Overflow
     - Router violations
     - Utilization
   * - clock tree
     - +0.602
     - +0.957
     - +0.100
     - not run
     - not run
     - 55.5%
   * - global route
     - +0.529
     - +0.883
     - +0.080
     - 175 tracks on 158 gcell edges, none short of tracks
     - not run
     - 55.5%
   * - final, extracted
     - +1.052
     - +1.407
     - +0.031
     - not run
     - 0
     - 55.5%

The sign-off's timing on this database (``--only slack,electrical,clocks``)
read +1.4045 ns of setup at 8.6957 ns and +0.0267 ns of hold, against the
flow's +1.407 and +0.031. The worst setup paths still end at
``u_staging.complete_room`` and ``drop_room``, now from
``u_reorder.drop_slot[1]``, with about 1 ns more than in route-01. Two
inputs changed at once, the netlist (CR-1) and the scaled estimates of the
repairs, and the gain was not traced path by path to one of them. Global-route
estimates now read 0.5 ns worse than the extraction, where route-01's read
0.7 ns better.

The clock tree: mean insertion 1.72 ns slow and 0.74 ns fast, skew over all
flops 0.29 ns slow and 0.12 ns fast, port registers within 0.07 ns of the
mean, SRAM clock lead 0.51 to 0.67 ns at the slow corner. Wire length is
4.71 m; routing ended with 0 violations and no antenna violation.

This build worked the outline out from the utilization, as before the
freeze, and gave a die of 2,723.04 x 1,712.34 um, one site narrower than the
outline frozen with the RTL. It is the base of signoff-02.

Frozen outline
--------------

The floorplan now takes the frozen core of 2,703.36 x 1,689.66 um (die
2,723.52 x 1,712.34 um) from ``flow/settings.tcl`` (commit 45085fd).
Same RTL and flow otherwise:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at 8.33 ns
     - Setup at 8.6957 ns
     - Hold (fast)
     - Overflow
     - Router violations
     - Utilization
   * - clock tree
     - +0.439
     - +0.794
     - +0.100
     - not run
     - not run
     - 55.4%
   * - global route
     - +0.402
     - +0.756
     - +0.066
     - 135 tracks on 125 gcell edges, none short of tracks
     - not run
     - 55.8%
   * - final, extracted
     - +0.308
     - +0.662
     - +0.047
     - not run
     - 0
     - 55.8%

One site of width moved the final setup by 0.74 ns: the repairs of the
clock-tree and global-route stages end in a different place for a small
change of the floorplan, which is the spread that route-01 saw over its runs.
The flow repeats exactly at fixed inputs, so the base is fixed by its
committed files.

Timed with the sign-off's parasitics at 8.3333 ns (the ECO's start, run
eco-01), the worst setup paths end at ``u_staging.complete_room`` (+0.341 ns)
and ``drop_room`` (+0.378 ns), behind the slot-state lookup, from
``u_reorder.drop_slot[4]``, as in route-01; hold at the fast corner is
+0.041 ns at ``A_DIN[22]`` of the reorder SRAM. The clock tree: mean insertion
2.12 ns slow and 0.91 ns fast, skew over all flops 0.26 ns slow and 0.09 ns
fast, port registers within 0.09 ns of the mean, SRAM clock lead 0.49 to
0.65 ns slow. 59,081 cells without fill, wire length 4.77 m, 0 router
violations.

Open: the flow's reports read the constraints in the functional mode and then
again in the flow's mode without taking the functional mode's case analysis
off, so the check before detailed routing reads scan paths as held. The ECO
takes it off; the base's scripts are left as built.
