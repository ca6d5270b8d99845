release-1.2.1: make signoff with the release bars, all four levels
===================================================================

``make signoff SIGNOFF_FLAGS=--release`` was run once, as one call, on a
clean checkout of commit bff36d3 (release 1.2.1) with an empty build folder
and an empty HOME, on the 15-core machine with 47 GB. It built the four
databases one after another (16 minutes), then found 44,314 MiB free after
its 3 GiB reserve and ran two levels side by side at 4 threads each
(``scripts/signoff_slots.py`` on the peaks of run memory-01). The call took
83 min 20 s in all, peaked at 27,940 MiB over its processes
(``scripts/peak_memory.py``) and ended with exit 0. The base's, the 120 MHz
and the 130 MHz database's DEF and GDS have the sha256 of release 1.2's
builds, and the compact database's DEF that of run signoff-compact-03.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Record check
     - Sign-off run, peak
   * - ``viterbo_spe``
     - SIGNOFF PASS, 30 checks passed
     - 17 of 17 figures within 2% of runs/signoff.csv
     - 26 min 56 s, 12,916 MiB
   * - ``viterbo_spe_eco``
     - SIGNOFF PASS, 31 checks passed
     - 17 of 17
     - 26 min 56 s, 15,553 MiB
   * - ``viterbo_spe_eco130``
     - SIGNOFF PASS, 31 checks passed
     - 17 of 17
     - 20 min 3 s, 14,773 MiB
   * - ``viterbo_spe_compact``
     - SIGNOFF PASS, 30 checks passed
     - 18 of 18
     - 19 min 3 s, 14,518 MiB

Every own check in the call passed: the floorplan checks of all four levels
(the compact one with its 11 bad cases and release 1.2's layout refused on
its mc stage), the clock reports and their bad input, scan shift, the
four-state check, the change counts, the floorplan budget, the crossing
report's bad input and the views checks of all four databases. The peaks
here lie 14 to 21% under those of run memory-01; the scheduler keeps the
larger figures.

Release 1.2's call, as reported from a later try on a clean checkout of 0b4fc02 on the same
size of machine with all four levels side by side, lost the 120 MHz and
130 MHz runs to the kernel with the memory full and ended with exit 2 after
132 minutes.
