release-1.2: make signoff with the release bars, all four levels
=================================================================

``make signoff SIGNOFF_FLAGS=--release`` was run once, as one call, on a
clean checkout of commit 74f9f0c (release 1.2) with an empty build folder
and an empty HOME. It built the four databases one after another (14
minutes), then ran the four levels' sign-off runs with the release bars and
their own checks side by side, four threads for each run. The call took
48 minutes in all and ended with exit 2, because the compact derivative's
views check failed as in run signoff-compact-01; every other step passed.
The base's, the 120 MHz, the 130 MHz and the compact database's DEF have the
sha256 of the builds of release 1.1 and of run signoff-compact-01. Memory in
use peaked at about 43 of the machine's 47 GB while the four sign-off runs
were in their layout checks.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup
     - Hold
     - Record check
   * - ``viterbo_spe``
     - SIGNOFF PASS, 30 checks passed
     - +0.692 ns at 8.6957 ns
     - +0.041 ns
     - 17 of 17 figures within 2% of runs/signoff.csv
   * - ``viterbo_spe_eco``
     - SIGNOFF PASS, 31 checks passed
     - +0.341 ns at 8.3333 ns
     - +0.051 ns
     - 17 of 17
   * - ``viterbo_spe_eco130``
     - SIGNOFF PASS, 31 checks passed
     - +0.148 ns at 7.6923 ns
     - +0.051 ns
     - 17 of 17
   * - ``viterbo_spe_compact``
     - SIGNOFF PASS, 30 checks passed
     - +0.841 ns at 8.3333 ns
     - +0.072 ns
     - 18 of 18

The release bars leave nothing open at any level. The rows of the three
earlier levels in runs/signoff.csv are those of releases 1.0 and 1.1,
unchanged.

.. list-table:: Own checks in the same call
   :header-rows: 1

   * - Level
     - Results
   * - base
     - floorplan 6 of 6, clock report, scan shift, four-state check, views
       check passed
   * - 120 MHz
     - floorplan 6 of 6, clock report (8,210 sinks within 5 ps of the base),
       scan shift, change count, views check passed
   * - 130 MHz
     - floorplan 6 of 6, clock report (8,210 sinks within 5 ps of the base),
       its bad cases refused, scan shift, change count, views check passed
   * - compact
     - floorplan 10 of 10 and its 9 bad cases refused, clock report, scan
       shift, floorplan budget and its bad input refused; **views check
       failed**: the Liberty hold of ``mc_ready`` is 34.3 ps (slow) and
       29.6 ps (typical) better than the database's, over +25 ps

The lines are in ``release-1.2.excerpt.txt``.
