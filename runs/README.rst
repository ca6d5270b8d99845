Runs
====

One row per run that decided something. Timing is at the slow corner
(1.08 V, 125 C) with 5% derates and 3% setup uncertainty. Placed runs use
ideal clocks, since the tree is not built yet. WNS is given at the 8.6957 ns
sign-off period and, in brackets, at the 8.33 ns repair target.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow (gcells)
     - DRC
     - Area
     - Record
   * - synth-01
     - synthesis, STREAM_ENTRIES 16
     - met by estimate (8.33)
     - 0
     - not run
     - not run
     - not run
     - 45,359 cells, 0.770 mm2
     - `synth-01 <synth-01.rst>`_
   * - synth-02
     - synthesis, STREAM_ENTRIES 12
     - met by estimate (8.33)
     - 0
     - not run
     - not run
     - not run
     - 44,466 cells, 0.739 mm2
     - `synth-01 <synth-01.rst>`_
   * - place-01
     - detailed placement on synth-02
     - +0.621 (+0.266)
     - 0
     - not run
     - 392 in the four pair channels (estimate)
     - not run
     - 54% utilization
     - `place-01 <place-01.rst>`_
   * - place-02
     - detailed placement, netlist of 44,531 cells
     - +0.759 (+0.404)
     - 0
     - not run
     - 2,514 (estimate)
     - not run
     - 54% utilization
     - `place-01 <place-01.rst>`_
   * - place-03
     - detailed placement, netlist of 44,584 cells (RTL of commit 2f8c7db)
     - +0.453 (+0.098)
     - 0 at 8.6957 ns
     - not run
     - 3,379 (estimate)
     - not run
     - 54% utilization
     - `place-03 <place-03.rst>`_
   * - route-01
     - routed base, GDS (RTL of 2f8c7db)
     - +0.448 (+0.094), flow extraction
     - 0
     - +0.074 (fast)
     - 10 tracks at global route
     - 0 router violations
     - 55.5% utilization
     - `route-01 <route-01.rst>`_
   * - signoff-01
     - full sign-off run on route-01, both modes, every corner
     - +0.202 (sign-off extraction, 8.6957 ns)
     - 0
     - +0.068
     - not applicable
     - 0 DRC, LVS clean
     - 0.972 mm2 cells, 62.1 mW
     - `signoff-01 <signoff-01.rst>`_
