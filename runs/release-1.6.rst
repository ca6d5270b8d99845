release-1.6: make signoff with the release bars, the stepping signed off
=======================================================================

``make signoff SIGNOFF_FLAGS=--release`` was run once, as one call, on a
clean checkout of commit e750e19 with an empty build folder and an empty
HOME, on the 15-core machine with 47 GB. The commit adds the faults run's
slot-group tasks of run lp-08 to release 1.5 and removes the stepping's
pending row. The call built the six databases one after another, then found
44,420 MiB free after its 3 GiB reserve and ran two levels side by side at
4 threads each. It took 126 min 4 s (7,564 s), peaked at 25,778 MiB over its
processes (``scripts/peak_memory.py`` around the whole call) and ended with
**exit 0**. A clean clone of 4fee2fe, which holds the same sources, passed 37
of 37 CI steps in 21 min 6 s beside it.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Mutants, all and control
     - Coverage, lines and branches
     - Record check
     - Sign-off run, peak
   * - ``viterbo_spe``
     - SIGNOFF PASS, 30 checks
     - 27 of 30, 19 of 20
     - 100%, 100%
     - 17 of 17
     - 1,472 s, 13,269 MiB
   * - ``viterbo_spe_eco``
     - SIGNOFF PASS, 31 checks
     - 27 of 30, 19 of 20
     - 99.8%, 99.8%
     - 17 of 17
     - 1,432 s, 13,361 MiB
   * - ``viterbo_spe_eco130``
     - SIGNOFF PASS, 31 checks
     - 27 of 30, 19 of 20
     - 100%, 100%
     - 17 of 17
     - 1,465 s, 13,013 MiB
   * - ``viterbo_spe_compact``
     - SIGNOFF PASS, 30 checks
     - 27 of 30, 19 of 20
     - 100%, 100%
     - 18 of 18
     - 1,402 s, 11,128 MiB
   * - ``viterbo_spe_compact_meco``
     - SIGNOFF PASS, 31 checks
     - 27 of 30, 19 of 20
     - 100%, 100%
     - 18 of 18
     - 1,239 s, 14,361 MiB
   * - ``viterbo_spe_compact_lp``
     - **SIGNOFF PASS**, 30 checks
     - 27 of 30, 18 of 20
     - 100%, 97.0%
     - 18 of 18
     - 1,372 s, 12,594 MiB

The stepping is signed off for the first time: its mutant check catches 27
of 30 (was 24 in run release-1.5) with survivors 4, 19 and 29, which every
level has, and 18 of 20 in control logic with survivors 99 and 101. Its
power is 52.83 mW against the goal of at most 58.0 mW, setup +0.370 ns and
hold +0.041 ns, as in run signoff-lp-01. The longer faults run (145,162
cycles) passed at every level in the bench and in gatesim on both netlists.
Every own check of the six levels ran and passed.

The synthesis netlists (283178f8, 40cbe254, ac1ede42) and every final DEF
and GDS are byte-identical to releases 1.4 and 1.5: DEF 56ce5abb, 8eef3500,
06362aee, e47d6be3, 5a326b87, f96674fe; GDS 9d753f4d, f929d22c, 5ec0bab4,
0ef24490, 6a7fe9ea, 45364ea6.

The excerpts are ``release-1.6.excerpt.txt`` (verdict lines of every level)
and ``release-1.6.lp-excerpt.txt`` (the stepping's check lines and mutant
notes).
