release-1.4: make signoff with the release bars, all six levels
===============================================================

``make signoff SIGNOFF_FLAGS=--release`` was run once, as one call, on a
clean checkout of commit e789fce with an empty build folder and an empty
HOME, on the 15-core machine with 47 GB. The commit's own ``.ci/run`` on a
clean clone passed 35 of 35 steps in 16 min 47 s. The call built the six
databases one after another, then found 44,332 MiB free after its 3 GiB
reserve and ran two levels side by side at 4 threads each. It took
124 min 49 s (7,489 s), peaked at 26,004 MiB over its processes
(``scripts/peak_memory.py`` around the whole call) and ended with **exit 2**,
because the low-power stepping's sign-off failed on its listed mutant score:
with the release bars, a pending row counts as a failure.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Record check
     - Sign-off run, peak
   * - ``viterbo_spe``
     - SIGNOFF PASS, 30 checks
     - 17 of 17
     - 1,346 s, 13,406 MiB
   * - ``viterbo_spe_eco``
     - SIGNOFF PASS, 31 checks
     - 17 of 17
     - 1,382 s, 13,907 MiB
   * - ``viterbo_spe_eco130``
     - SIGNOFF PASS, 31 checks
     - 17 of 17
     - 1,237 s, 13,833 MiB
   * - ``viterbo_spe_compact``
     - SIGNOFF PASS, 30 checks
     - 18 of 18
     - 1,237 s, 12,006 MiB
   * - ``viterbo_spe_compact_meco``
     - SIGNOFF PASS, 31 checks (``make meco-splice-fails`` among its own checks)
     - 18 of 18
     - 1,464 s, 16,460 MiB
   * - ``viterbo_spe_compact_lp``
     - SIGNOFF FAIL, 29 checks passed, mutants 24 of 30 (the pending row)
     - 18 of 18
     - 1,496 s, 12,351 MiB

Every level's own checks ran and passed, the stepping's included (floorplan,
clock report, scan shift, views at three corners, the proof against revision
1 and its bad cases, the power table and the estimate's refusals, the gate
enable report with the figures of run signoff-lp-01).

The base, 120 MHz, 130 MHz, compact and revision 1 final DEF and GDS are
byte-identical to release 1.3's (run release-1.3 build): DEF 56ce5abb,
8eef3500, 06362aee, e47d6be3, 5a326b87; GDS 9d753f4d, f929d22c, 5ec0bab4,
0ef24490, 6a7fe9ea. The stepping's DEF (f96674fe) and GDS (45364ea6) are
those of run signoff-lp-01.

The excerpt is ``release-1.4.excerpt.txt``. Release 1.4 therefore releases
the five earlier levels unchanged and the stepping with its mutant score
open; the stepping is not signed off.
