signoff-lp-01: sign-off of the low-power stepping
=================================================

``make signoff-lp SIGNOFF_FLAGS=--record JOBS=8`` was run on a clean checkout
of commit 43e520b with an empty build folder and an empty HOME. It
synthesized revision 1's RTL with the power patch, laid the stepping out in
``build/lp`` and ran the sign-off at 8 threads. The sign-off took 2,419 s and
peaked at 17,279 MiB over five processes, the level's entry in the memory
table; the whole call took 44 min 45 s. The layout is byte-identical to run
lp-05 in the working tree (DEF ``f96674fe...``, GDS ``45364ea6...``).

The verdict was **SIGNOFF FAIL**: 28 checks passed, record was taken, and
mutants failed alone. Power, the die goals and throughput passed:

.. code-block:: text

   PASS  power        3 of 3 items passed, 529 s
   FAIL  mutants      1 of 2 items passed, 1030 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)
   PASS  goals        5 of 5 items passed
           power_mw 52.832 (at most 58), die_area_um2 3.9563e+06, die_aspect 1.5923,
           bench_host_beats_per_cycle 0.9995
   SIGNOFF FAIL viterbo_spe_compact_lp (not signed off): 28 passed; failed: mutants

An earlier clean checkout, of 72c9d33 (run lp-06), stopped after 228 s: the
make target built the layout, which needs only the patched RTL, but not the
design description that the sign-off reads. ``signoff-lp`` now makes both.

Power
-----

By class, from ``make power-table-compact`` on the two sign-off runs' instance
tables (mW, typical corner, the workload at 8.3333 ns):

.. list-table::
   :header-rows: 1

   * - Class
     - Compact (signoff-compact-03)
     - Stepping (signoff-lp-01)
   * - SRAMs
     - 24.26
     - 24.27
   * - Flops without a gate
     - 17.52 (3,402)
     - 6.53 (1,164)
   * - Flops behind a gate
     - 7.19 (4,817)
     - 7.23 (7,055)
   * - Clock tree
     - 9.89 (2,368 cells)
     - 7.11 (3,027 cells)
   * - Clock gates
     - 0.16 (63)
     - 0.49 (245)
   * - Logic
     - 6.97
     - 7.21
   * - Total
     - 65.99
     - 52.83

By unit (mW; logic and the clock tree have generated names and are shown
apart):

.. list-table::
   :header-rows: 1

   * - Unit
     - Compact
     - Stepping
   * - ``u_staging``
     - 32.33
     - 27.81
   * - ``u_cmd_front``
     - 7.42
     - 1.29
   * - ``u_reorder``
     - 5.63
     - 5.64
   * - ``u_stream_detect``
     - 1.30
     - 1.31
   * - ``u_free_list``
     - 1.13
     - 1.13
   * - ``u_prefetch_issue``
     - 0.43
     - 0.44
   * - ``u_geom_map``
     - 0.34
     - 0.35
   * - clock tree
     - 9.89
     - 7.11
   * - logic and spare flops
     - 7.52
     - 7.76

Each gated group, with the power of its flops before and after:

.. list-table::
   :header-rows: 1

   * - Group (gates)
     - Flops
     - Compact mW
     - Stepping mW
   * - Slot state (128)
     - 1,024
     - 4.679
     - 0.055
   * - Input buffer entries (2)
     - 152
     - 0.769
     - 0.001
   * - Command register (1)
     - 80
     - 0.401
     - 0.001
   * - Configuration registers (6)
     - 76
     - 0.391
     - 0.000
   * - Volume pairs (32)
     - 384
     - 1.980
     - 0.002
   * - Event counters (8)
     - 256
     - 1.320
     - 0.001
   * - Read-back queue entries (4)
     - 256
     - 1.320
     - 0.000
   * - Read-back queue control (1)
     - 10
     - 0.052
     - 0.000
   * - Total (182)
     - 2,238
     - 10.911
     - 0.060

Against the 10.85 mW taken off those flops stand 0.33 mW for the 182 new
gates and 0.24 mW more of logic (the enables' decodes). The tree lost 2.78 mW:
its leaves that toggle every cycle fell from 611 to 364. The sign-off's power
is 13.16 mW (19.9%) under the compact's, 5.17 mW under the goal.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Compact
     - Stepping
   * - Cells, buf 16 / 8 / 4 / 2 / 1
     - 33 / 218 / 542 / 27 / 46
     - 36 / 160 / 262 / 37 / 146
   * - Cells, inv 16 / 8 / 4 / 2 / 1
     - 32 / 368 / 833 / 197 / 72
     - 19 / 492 / 1,079 / 492 / 304
   * - Leaves above the gates (sinks: flops, gates, SRAM pins)
     - 611 for 3,479 sinks, 5.7 a leaf
     - 364 for 1,423 sinks, 3.9 a leaf (121 with one sink)
   * - Tree power, of it above the gates
     - 9.89, 8.82
     - 7.11, 5.99
   * - Mean insertion, slow / fast (clock report)
     - 1.740 / 0.776
     - 1.962 / 0.855
   * - Skew over all flops, slow (clocks check)
     - 0.251
     - 0.251
   * - Port registers from the mean, slow / fast
     - 0.070 / 0.042
     - 0.143 / 0.050
   * - Worst clock-pin slew, typical
     - 51.1 ps
     - 54.7 ps (``u_staging.state_low[367]``)
   * - SRAM leads, slow
     - 0.47 to 0.60
     - 0.44 to 0.62

The tree builder left one cell below every new gate, an inverter (108
``inv_2``, 54 ``inv_1``, 20 ``inv_4``), so the stage inserted none. Before
hold repair the stage measured, at the slow corner, the flops behind the new
gates at 2.003 ns on the mean (1.937 to 2.084), those behind the compact's
gates at 2.001 ns and those with no gate at 2.011 ns; at the fast corner
0.892, 0.913 and 0.921 ns.

Timing
------

* Setup +0.370 ns at the slow corner (``u_staging.update_slot[3]`` to
  ``complete_room``), hold +0.041 ns at the fast corner, both in the
  functional mode; the shift mode is met with more.
* Gate enables (``make lp-gating`` on this build, with the run's parasitics):
  the new gates' worst setup is +1.260 ns at the slow corner (``hc_valid``
  into the second input buffer entry's gate), their worst hold +0.441 ns at
  the fast corner; the compact's gates have +1.295 ns and +0.302 ns.
* Electrical, clocks, routing (0 violations), DRC (0), LVS, IR drop (0.047%),
  equivalence of the routed netlist with the RTL, gatesim from three random
  starts and all ones, coverage (lines 100%, branches 97.0%) all passed.

Mutants
-------

24 of 30 drawn over all modules were caught, against 26 needed; 18 of 20 in
control logic passed. The survivors:

* 1: ``reset_active || flush`` inverted in group 29's slot gate enable,
* 4: ``fetch_active`` stuck at 1 in the mapper (the known survivor),
* 14: the alloc hit stuck at 1 in the slot next state,
* 19 and 29: the flush branch of ``event_valid`` and ``event_slot``, which
  survived revision 1's draw too,
* 22: the return hit stuck at 1 in the slot next state,
* 99 (control): ``map_take`` stuck at 1 in the mapper, a survivor of
  revision 1's draw too,
* 101 (control): the drop decode stuck at 0 in group 99's enable.

In revision 1 (run signoff-meco-01) 14 and 22 were drawn and caught: every
slot took the wrong next state every cycle. Behind the gates only the four
slots of a group with an event take it, and revision 1's bench, locked for
this job, does not observe that. 1 and 101 leave one group's slots unchanged
across a flush or a drop, which the bench does not reach either.

Run lp-07 added to the power patch two assertions in ``spe_staging``: a slot
moves only on an event of its own, and a flush opens every slot gate. With
survivor 14 and survivor 1 written into copies of the RTL, the bench's runs
fail on them (``slot state moves with no event of its own`` and ``flush
leaves a slot gate closed``, each in all 12 runs). The sign-off's mutant runs
read the RTL without assertions, so the score stays at 24 of 30, and the
miss is the level's row in ``signoff/pending``. The synthesis netlist with
the assertions is the same file (``ac1ede42...``).

Own checks
----------

The make call stopped at the verdict, so ``make signoff-scripts-lp`` was run
afterwards on the same checkout and build (10 min 12 s). Every check up to
the power table's refusals passed:

* floorplan check 11 of 11 (regions, port stages, captures, scan, spares as
  the compact's),
* clock report on its own tree: 8,478 sinks (8,219 flops, 245 gates, 14 SRAM
  clock pins), port registers within 0.143 ns of the mean,
* scan shift, 8 chains in 4,132 cycles; the chains hold the 2,238 flops
  behind the new gates, so every new gate's test enable is exercised,
* views check: files, LEF, pins, netlists, constraints within 5 ps, and the
  Liberty models within -10.8 to +3.7 ps of the database at all three
  corners,
* the proof against revision 1 (27,994 of 27,994 points), the gate model
  with the test enable free and held, and the refusals of the flush bad case
  and of both bad gate models.

The power table's refusals then stopped on a missing ``build/compact/final.v``:
that checkout had built the stepping alone. ``scripts/lp_checks.mk`` now
gives the refusals of the power table and of the early estimate the
stepping's own netlist, and both were run so on this build from the working
tree: both bad tables and the three bad estimate inputs were refused. The
gate enable report (``make lp-gating``) was run the same way, with the
figures above.

Picture
-------

``signoff-lp-01.gates.png`` (``make lp-image`` on this build): the 182 new
gates in red, the 1,020 buffers and inverters below them in cyan and the
2,238 flops they clock in yellow. The slot-state groups fill the field above
the reorder SRAM, the front end's groups the west end of the band.

The excerpt of the sign-off report is ``signoff-lp-01.excerpt.txt``.

Not checked: glitch power (the activity comes from a run without delays), and
the assertions' reach into survivors 19, 22, 29 and 101, for which no copy was
run.
