release-1.3: make signoff with the release bars, all five levels
================================================================

``make signoff SIGNOFF_FLAGS=--release`` was run once, as one call, on a
clean checkout of commit f3c5cdf (release 1.3) with an empty build folder
and an empty HOME, on the 15-core machine with 47 GB. The commit's own
``.ci/run`` on a clean clone passed 29 of 29 steps in 11 min 16 s. The call
built the five databases one after another (about 15 minutes), then found
44,583 MiB free after its 3 GiB reserve and ran two levels side by side at
4 threads each (``scripts/signoff_slots.py`` on the memory table, with
revision 1's peak from run meco-01). It took 108 min 47 s in all, peaked at
26,600 MiB over its processes (``scripts/peak_memory.py`` around the whole
call) and ended with exit 0.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Record check
     - Sign-off run, peak
   * - ``viterbo_spe``
     - SIGNOFF PASS, 30 checks passed
     - 17 of 17 figures within 2% of runs/signoff.csv
     - 24 min 16 s, 13,888 MiB
   * - ``viterbo_spe_eco``
     - SIGNOFF PASS, 31 checks passed
     - 17 of 17
     - 25 min 0 s, 14,630 MiB
   * - ``viterbo_spe_eco130``
     - SIGNOFF PASS, 31 checks passed
     - 17 of 17
     - 21 min 53 s, 13,740 MiB
   * - ``viterbo_spe_compact``
     - SIGNOFF PASS, 30 checks passed
     - 18 of 18
     - 20 min 23 s, 12,042 MiB
   * - ``viterbo_spe_compact_meco``
     - SIGNOFF PASS, 31 checks passed
     - 18 of 18
     - 18 min 16 s, 14,847 MiB

The four earlier databases are release 1.2.1's byte for byte. The base's,
the 120 MHz and the 130 MHz database's DEF and GDS have the sha256 of a build
of release 1.2.1's commit bff36d3 made in the same session (``git archive``
of bff36d3, ``make final eco eco130``, 56ce5abb..., 8eef3500... and
06362aee... for the DEFs). The compact database's DEF has that of run
signoff-compact-03 (e47d6be3...). Revision 1's DEF and GDS have those of run
signoff-meco-01 (5a326b87... and 6a7fe9ea...).

Every own check in the call passed: the floorplan checks of all five levels,
the clock reports (the ECO grades' 8,210 sinks and revision 1's 8,296 within
5 ps of the database they start from), scan shift, the four-state check, the
change counts, the compact derivative's floorplan budget, crossing report and
bad cases, revision 1's footprint, structure, spare report, paths and branch
checks with their bad inputs, and the views checks of all five databases.
The splice's written bad case (``make meco-splice-fails``) came after the
release commit and was not part of the call. The lines are in ``release-1.3.excerpt.txt``.
