release-1.0: release runs of both levels
========================================

``signoff run signoff/viterbo_spe.toml --release`` and ``signoff run
signoff/viterbo_spe_eco.toml --release``, side by side with 7 cores each, on
the build of signoff-03 and signoff-eco-01: the clean checkout of commit
68dd6fe with runs/signoff.csv as committed in d4733e6. The commits between
68dd6fe and d4733e6 change only documents, run records and runs/signoff.csv,
so every file that the sign-off reads is that of d4733e6. The release bars
leave nothing open; no fault is configured for release.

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
     - 17 of 17 figures within 2% of runs/signoff.csv

The runs took about 65 minutes, most of it in the DRC deck. Their lines are
in ``release-1.0.excerpt.txt``.
