release-1.1: release runs of all three levels
=============================================

``signoff run signoff/NAME.toml --release`` for ``viterbo_spe``,
``viterbo_spe_eco`` and ``viterbo_spe_eco130``, side by side with 5 cores
each, on the clean checkout of commit 682b1d9 (release 1.1). Its build is
that of run signoff-eco130-01, made from the clean checkout of 55bcb0e with
an empty build folder; the commits between 55bcb0e and 682b1d9 change only
documents, run records, runs/signoff.csv and the capture table's header line
of ``scripts/eco_endpoints.py``, so every file that the sign-off and the
build read is that of 682b1d9. The base's and the 120 MHz database's DEF,
netlist and GDS in that build have the sha256 of release 1.0's build. The
release bars leave nothing open; no fault is configured for release.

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
   * - ``viterbo_spe_eco130``
     - SIGNOFF PASS, 31 checks passed
     - +0.148 ns at 7.6923 ns
     - +0.051 ns
     - 17 of 17 figures within 2% of runs/signoff.csv

Every figure of the base and the 120 MHz level equals its entry of release
1.0 in runs/signoff.csv to the digits recorded there (setup, hold, power,
areas, wire length and the rest), and those entries are unchanged. The runs took 28 minutes side by side, most of it in the DRC deck. Their lines are in
``release-1.1.excerpt.txt``.
