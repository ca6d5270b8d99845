Runs
====

One row per run that decided something. Timing is at the slow corner (1.08 V,
125 C) with 5% derates and 3% setup uncertainty. Placed runs use ideal clocks,
since the tree is not built yet. WNS is given at the 8.6957 ns sign-off period
and, in brackets, at the 8.33 ns repair target (8.3333 ns, the ECO's period,
for the ECO rows, and 7.6923 ns for the 130 MHz rows; for the compact
derivative's rows the figure in brackets is at 8.3333 ns, its sign-off
period, and its repair target is 8.2 ns). From route-02 on, the
flow scales capacitance and reads Liberty as the sign-off does.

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
   * - route-02
     - routed base, RTL of 9bccee8, outline from utilization (die one site narrower); flow against sign-off
     - +1.407 (+1.052), flow
     - 0
     - +0.031
     - 175 tracks at global route
     - 0 router violations
     - 55.5% utilization
     - `route-02 <route-02.rst>`_
   * - signoff-02
     - full sign-off of route-02's base, clean checkout of e016eda
     - +1.405
     - 0
     - +0.027
     - not applicable
     - 0 DRC, LVS clean
     - 0.975 mm2 cells, 62.0 mW
     - `signoff-02 <signoff-02.rst>`_
   * - mutants-02
     - mutants and coverage after CR-1 and CR-2
     - not run
     - not run
     - not run
     - not run
     - not run
     - 27 of 30, 19 of 20; 100% lines and branches
     - `mutants-02 <mutants-02.rst>`_
   * - route-02 (frozen outline)
     - routed base on the frozen outline, commit 45085fd
     - +0.662 (+0.308), flow
     - 0
     - +0.047
     - 135 tracks at global route
     - 0 router violations
     - 55.8% utilization
     - `route-02 <route-02.rst>`_
   * - signoff-03
     - full sign-off of the base on the frozen outline, clean checkout of 68dd6fe
     - +0.692 (+0.341 by the sign-off's parasitics)
     - 0
     - +0.041
     - not applicable
     - 0 DRC, LVS clean
     - 0.987 mm2 cells, 63.2 mW
     - `signoff-03 <signoff-03.rst>`_
   * - eco-01
     - ECO round 1 at 8.3333 ns on signoff-03's base
     - (+0.341 before, +0.311 after by the round's extraction)
     - 0
     - +0.041 before, +0.055 after
     - not applicable
     - 0 router violations
     - 1 cell resized (0.002%), proved equal
     - `eco-01 <eco-01.rst>`_
   * - signoff-eco-01
     - full sign-off of viterbo_spe_eco, clean checkout of 68dd6fe
     - (+0.341 at 8.3333 ns)
     - 0
     - +0.051
     - not applicable
     - 0 DRC, LVS clean
     - 0.987 mm2 cells, 65.9 mW; frozen 0 changes
     - `signoff-eco-01 <signoff-eco-01.rst>`_
   * - release-1.0
     - release runs (--release) of viterbo_spe and viterbo_spe_eco on d4733e6's files
     - +0.692; (+0.341 at 8.3333 ns, ECO)
     - 0
     - +0.041 base, +0.051 ECO
     - not applicable
     - 0 DRC, LVS clean, both
     - SIGNOFF PASS both, record 17 of 17
     - `release-1.0 <release-1.0.rst>`_
   * - eco130-01
     - ECO round 1 at 7.6923 ns on the released 120 MHz database
     - (-0.281 before by the sign-off's parasitics, +0.142 after by the round's extraction)
     - -0.672 before, 0 after
     - +0.051 before, +0.055 after
     - not applicable
     - 0 router violations
     - 23 cells resized, 24 over both rounds (0.04%), proved equal
     - `eco130-01 <eco130-01.rst>`_
   * - signoff-eco130-01
     - full sign-off of viterbo_spe_eco130, clean checkout of 55bcb0e
     - (+0.148 at 7.6923 ns)
     - 0
     - +0.051
     - not applicable
     - 0 DRC, LVS clean
     - 0.987 mm2 cells, 71.4 mW; frozen 0 changes
     - `signoff-eco130-01 <signoff-eco130-01.rst>`_
   * - release-1.1
     - release runs (--release) of all three levels on 682b1d9
     - +0.692; (+0.341 at 8.3333 ns; +0.148 at 7.6923 ns)
     - 0
     - +0.041 base, +0.051 both ECO levels
     - not applicable
     - 0 DRC, LVS clean, all three
     - SIGNOFF PASS all three, record 17 of 17 each
     - `release-1.1 <release-1.1.rst>`_
   * - compact-01
     - compact derivative placed: control macros stacked on the east edge, regions kept through repair
     - (-6.645 at 8.3333 ns)
     - not run
     - not run
     - 19,897 (estimate)
     - not run
     - 961,077 um2 cells placed
     - `compact-01 <compact-01.rst>`_
   * - compact-02
     - reorder SRAM on the band facing the field, regions released before repair; stopped at global route
     - (+0.654 at 8.3333 ns placed, -0.989 at 8.2 ns at global route)
     - 0 placed
     - not run
     - 11,821 (estimate); 30,189 tracks over the reserves at global route
     - not run
     - 956,677 um2 cells placed
     - `compact-02 <compact-02.rst>`_
   * - compact-03
     - regions released before timing-driven placement, lower layer reserves; routed
     - (+0.794 at 8.3333 ns, flow's extraction)
     - 0
     - +0.072
     - 327 tracks over the reserves, none short of tracks
     - 0 router violations
     - 994,313 um2 cells, 66.1%
     - `compact-03 <compact-03.rst>`_
   * - signoff-compact-01
     - full sign-off of viterbo_spe_compact, clean checkout of ef96567
     - (+0.841 at 8.3333 ns)
     - 0
     - +0.072
     - not applicable
     - 0 DRC, LVS clean
     - die 3,956,286 um2, 1.592:1, 66.0 mW; views check fails at mc_ready hold
     - `signoff-compact-01 <signoff-compact-01.rst>`_
   * - compact-04
     - mc output stage given a region at its pins, released before the timing-driven placement; working build
     - (+0.530 at 8.3333 ns, sign-off slack alone)
     - 0
     - +0.063
     - not run
     - not run
     - floorplan check refused: 48.6% of the stage within 100 um of its pins
     - `compact-04 <compact-04.rst>`_
   * - compact-05
     - the mc output stage's region held until repair, hold margin 0.12 ns; routed
     - (+0.425 at 8.3333 ns, flow's extraction)
     - 0
     - +0.082
     - 827 tracks over the reserves, none short of tracks
     - 0 router violations
     - 995,093 um2 cells, 66.2%; taken back
     - `compact-05 <compact-05.rst>`_
   * - signoff-compact-02
     - full sign-off of compact-05, clean checkout of 7b39425
     - (+0.474 at 8.3333 ns)
     - 0
     - +0.077
     - not applicable
     - 0 DRC, LVS clean
     - SIGNOFF FAIL: clock slew 185 ps at 4 cp pin register clocks
     - `compact-05 <compact-05.rst>`_
   * - compact-06
     - compact-05's cp clock slew traced: four rebuilds, each change alone
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - clocks check: 185.1 ps only with both changes
     - a leaf across the reorder SRAM, detoured 1,273 um on Metal5
     - `compact-06 <compact-06.rst>`_
   * - compact-07
     - port stages at their pins, the issuer whole at the mc pins; three layouts
     - (+0.239, +0.218, +0.214 at 8.3333 ns)
     - 0
     - +0.045 to +0.072
     - 2,891 tracks over, 36 edges short; then 753 and 679, none short
     - 0 router violations
     - the detector needs a region of two boxes
     - `compact-07 <compact-07.rst>`_
   * - compact-08
     - the free list's occupancy count left with the free list; routed
     - (+0.484 at 8.3333 ns, flow's extraction)
     - 0
     - +0.059
     - 100 tracks over the reserves, none short of tracks
     - 0 router violations
     - 994,262 um2 cells, 66.1%; views within 10 ps
     - `compact-08 <compact-08.rst>`_
   * - signoff-compact-03
     - full sign-off of compact-08, clean checkout of 7c70f4f
     - (+0.497 at 8.3333 ns)
     - 0
     - +0.056
     - not applicable
     - 0 DRC, LVS clean
     - SIGNOFF PASS, 29 checks; every own check passes
     - `signoff-compact-03 <signoff-compact-03.rst>`_
   * - memory-01
     - peak memory of each level's sign-off run
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - 16,377 to 19,290 MiB a level at 4 threads
     - `memory-01 <memory-01.rst>`_
   * - release-1.2.1
     - make signoff --release, one call, clean checkout of bff36d3
     - every level met
     - 0
     - every level met
     - not applicable
     - 0 DRC, LVS clean at every level
     - SIGNOFF PASS at all four levels, exit 0, 83 min, 27,940 MiB peak
     - `release-1.2.1 <release-1.2.1.rst>`_
   * - meco-01
     - first full sign-off of revision 1, working tree at 737682a
     - (+0.497 at 8.3333 ns)
     - 0
     - +0.056
     - not applicable
     - Metal2 faults where tie wires were cut back
     - SIGNOFF FAIL: routing, drc, parasitics (and record); peak 16,984 MiB at 4 threads
     - `meco-01 <meco-01.rst>`_
   * - meco-02
     - routing, parasitics and antenna of the fixed patch
     - not run
     - not run
     - not run
     - not applicable
     - routing 6 of 6
     - SIGNOFF PARTIAL, the three checks pass
     - `meco-01 <meco-01.rst>`_
   * - signoff-meco-01
     - full sign-off of revision 1, clean checkout of 4a1cf6e
     - (+0.497 at 8.3333 ns)
     - 0
     - +0.056
     - not applicable
     - 0 DRC, LVS clean
     - SIGNOFF PASS, 30 checks; every own check passes
     - `signoff-meco-01 <signoff-meco-01.rst>`_
   * - release-1.3
     - make signoff --release, one call, clean checkout of f3c5cdf
     - every level met
     - 0
     - every level met
     - not applicable
     - 0 DRC, LVS clean at every level
     - SIGNOFF PASS at all five levels, exit 0, 109 min, 26,600 MiB peak
     - `release-1.3 <release-1.3.rst>`_
   * - lp-01
     - the stepping with slot state gated, the compact's clock tree script
     - +0.230 (+0.360)
     - 0
     - +0.027
     - not applicable
     - not run
     - power check 60.87 mW
     - `lp-01 <lp-01.rst>`_
   * - lp-02
     - one buffer below each gate, sized down
     - +0.051 (+0.181)
     - 0
     - +0.039
     - not applicable
     - not run
     - skew 0.372 ns
     - `lp-01 <lp-01.rst>`_
   * - lp-03
     - the front end's gates added, 182 in all
     - -0.124 (+0.006)
     - -0.233
     - +0.063
     - not applicable
     - not run
     - power check 53.34 mW
     - `lp-01 <lp-01.rst>`_
   * - lp-04
     - the tree's own buffer below a gate kept; full sign-off, working tree
     - +0.428 (+0.598 sign-off)
     - 0
     - +0.046
     - not applicable
     - 0 DRC, LVS clean
     - SIGNOFF FAIL: bench, coverage, mutants (gated registers took no reset
       in simulation), goals, record; 53.28 mW
     - `lp-01 <lp-01.rst>`_
   * - lp-05
     - new gates open in reset
     - +0.193 (+0.322)
     - 0
     - +0.045
     - not applicable
     - not run
     - bench 15 of 15 on its RTL
     - `lp-01 <lp-01.rst>`_
   * - lp-06
     - make signoff-lp --record, clean checkout of 72c9d33
     - not run
     - not run
     - not run
     - not applicable
     - not run
     - stopped in 228 s: no design description built
     - `signoff-lp-01 <signoff-lp-01.rst>`_
   * - signoff-lp-01
     - full sign-off of the low-power stepping, clean checkout of 43e520b
     - (+0.370 at 8.3333 ns)
     - 0
     - +0.041
     - not applicable
     - 0 DRC, LVS clean
     - SIGNOFF FAIL: mutants 24 of 30 (26 needed), 28 checks pass; 52.83 mW;
       peak 17,279 MiB at 8 threads
     - `signoff-lp-01 <signoff-lp-01.rst>`_
   * - lp-07
     - two slot-state assertions, bench with survivors 1 and 14 written in
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - each caught in all 12 runs; netlist unchanged
     - `signoff-lp-01 <signoff-lp-01.rst>`_
   * - release-1.4
     - make signoff --release, one call, clean checkout of e789fce
     - every level met
     - 0
     - every level met
     - not applicable
     - 0 DRC, LVS clean at every level
     - five levels SIGNOFF PASS, the stepping SIGNOFF FAIL on mutants (pending);
       exit 2, 125 min, 26,004 MiB peak
     - `release-1.4 <release-1.4.rst>`_
   * - release-stall-01
     - release latency check mended; release stall trials in the backpressure
       run, on every level's RTL at 12 and 24 stream entries
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - before the mend the trials stopped on the check (F + 14, F + 22); after
       it every bench run passes; synthesis netlists unchanged
     - `release-stall-01 <release-stall-01.rst>`_
   * - lp-08
     - three faults-run tasks on the stepping's slot groups, working tree
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - mutant check of the stepping 27 of 30 (was 24), control 18 of 20;
       survivors 1, 14 and 22 caught
     - `lp-08 <lp-08.rst>`_
   * - release-1.5
     - make signoff --release, one call, clean checkout of 76e3840
     - every level met
     - 0
     - every level met
     - not applicable
     - 0 DRC, LVS clean at every level
     - five levels SIGNOFF PASS on the mended RTL and bench, the stepping
       SIGNOFF FAIL on mutants (pending); databases as release 1.4; exit 2,
       122 min, 26,627 MiB peak
     - `release-1.5 <release-1.5.rst>`_
   * - release-1.6
     - make signoff --release, one call, clean checkout of e750e19
     - every level met
     - 0
     - every level met
     - not applicable
     - 0 DRC, LVS clean at every level
     - six levels SIGNOFF PASS, the stepping's mutants 27 of 30; databases as
       release 1.5; exit 0, 126 min, 25,778 MiB peak
     - `release-1.6 <release-1.6.rst>`_
