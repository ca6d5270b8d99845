release-1.5: make signoff with the release bars, after the release latency check's mend
=======================================================================================

``make signoff SIGNOFF_FLAGS=--release`` was run once, as one call, on a
clean checkout of commit 76e3840 with an empty build folder and an empty
HOME, on the 15-core machine with 47 GB. The commit holds the mended release
latency check, the backpressure run's release stall trials and the corrected
interface document (run release-stall-01). The call built the six databases
one after another, then found 43,922 MiB free after its 3 GiB reserve and ran
two levels side by side at 4 threads each. It took 121 min 55 s (7,315 s),
peaked at 26,627 MiB over its processes (``scripts/peak_memory.py`` around
the whole call) and ended with **exit 2**, because the low-power stepping's
sign-off failed on its listed mutant score. The commit's own ``.ci/run`` on a
clean clone passed 37 of 37 steps in 18 min 55 s, beside the next release
run.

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
     - 1,306 s, 13,105 MiB
   * - ``viterbo_spe_eco``
     - SIGNOFF PASS, 31 checks
     - 27 of 30, 19 of 20
     - 99.8%, 99.8%
     - 17 of 17
     - 1,431 s, 14,059 MiB
   * - ``viterbo_spe_eco130``
     - SIGNOFF PASS, 31 checks
     - 27 of 30, 19 of 20
     - 100%, 100%
     - 17 of 17
     - 1,350 s, 14,727 MiB
   * - ``viterbo_spe_compact``
     - SIGNOFF PASS, 30 checks
     - 27 of 30, 19 of 20
     - 100%, 100%
     - 18 of 18
     - 1,240 s, 11,939 MiB
   * - ``viterbo_spe_compact_meco``
     - SIGNOFF PASS, 31 checks
     - 27 of 30, 19 of 20
     - 100%, 100%
     - 18 of 18
     - 1,145 s, 16,337 MiB
   * - ``viterbo_spe_compact_lp``
     - SIGNOFF FAIL, 29 checks passed, mutants failed (the pending row)
     - 24 of 30, 18 of 20
     - 100%, 97.0%
     - 18 of 18
     - 1,213 s, 13,809 MiB

Every level's bench, gatesim, coverage and mutant checks ran on the mended
RTL and the bench with the release stall trials. Each figure of the record
check lies within 2% of ``runs/signoff.csv``: the slack, power, area, cell
and throughput figures are those of the levels' own runs, and the bench's
cycle figure is the workload run's 24,326. Every own check of the six levels
ran and passed, the stepping's after its verdict (floorplan, clock report,
scan shift, views at three corners, the proof and its refusals, the power
table and the estimate's refusals, the gate enables).

The synthesis netlists (283178f8, 40cbe254, ac1ede42) and every final DEF
and GDS are byte-identical to release 1.4's: DEF 56ce5abb, 8eef3500,
06362aee, e47d6be3, 5a326b87, f96674fe; GDS 9d753f4d, f929d22c, 5ec0bab4,
0ef24490, 6a7fe9ea, 45364ea6 (base, 120 MHz, 130 MHz, compact, revision 1,
stepping). No level was laid out again.

The excerpt is ``release-1.5.excerpt.txt``. Release 1.5 therefore releases
the five earlier levels signed off on the mended RTL and bench, and the
stepping with its mutant score still open, as in release 1.4.
