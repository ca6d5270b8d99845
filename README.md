# Viterbo-SPE

Viterbo-SPE is the sequential-detect and stripe prefetch engine of a RAID
storage array controller, in IHP SG13G2. It watches the host's read commands,
finds sequential streams in 64 volumes of RAID 5 or RAID 6, reads whole
stripes ahead of each confirmed stream from the member disks into a 32 KiB
staging buffer, and delivers the data to the controller's cache in host order.
It is one flat level with one clock (`clk_core`), full scan and 12 SRAMs. The
base is signed off at 115 MHz, and two timing ECO databases on the same
layout at 120 MHz and 130 MHz. A compact derivative lays the same netlist out
again at 120 MHz on 85% of the base's die, with spare cells for metal-only
changes; its layout picture is in run compact-08. Its first metal revision,
`viterbo_spe_compact_meco`, stops ageing at an age interval of 0 and reads
its revision in register 7, on six spare cells and five new masks (Metal1 to
Metal3, Via1, Via2). Its low-power stepping, `viterbo_spe_compact_lp`, has
revision 1's function and puts 2,238 flops that hold most cycles behind 182
new clock gates, for 52.8 mW on the sustained workload at 120 MHz against the
compact's 66.0 mW (goal: at most 58.0 mW). All six levels are signed off
(release 1.6).

![Layout of the 130 MHz database: eight staging banks in two columns at the top left, the volume table below them, the free list, stripe table and reorder SRAM on the right, and the logic band along the south edge coloured by unit](doc/layout.png)

*The routed 130 MHz database of run signoff-eco130-01, drawn by `make
layout-image LAYOUT_DEF=build/eco130/final.def` (`scripts/layout_image.tcl`).
SRAMs are pale green and labelled; standard cells are coloured by unit
(legend on the right); routing, supplies and fill are hidden.*

## Releases

Release 1.6 is commit `e750e19`. It adds three faults-run tasks that reach
the low-power stepping's slot groups (run lp-08), and with them the stepping
is signed off. `make signoff SIGNOFF_FLAGS=--release`, run once as one call on
a clean checkout with an empty build folder and an empty HOME, gave
**SIGNOFF PASS** at all six levels with their records within 2%, the
stepping's mutants at 27 of 30, rebuilt every database byte for byte as in
release 1.5, passed every own check and ended with **exit 0**. It ran two
levels side by side in 126 min 4 s with a peak of 25,778 MiB (run
release-1.6). A clean clone of 4fee2fe, with the same sources, passed 37 of 37
CI steps.

Release 1.5 is commit `76e3840`. It mends the release latency check in
`spe_reorder`, which the backpressure run's new release stall trials stopped
before the mend (run release-stall-01), and corrects the interface document.
`make signoff SIGNOFF_FLAGS=--release`, run once as one call on a clean
checkout with an empty build folder and an empty HOME (its own CI passed 37
of 37 steps), signed off the five earlier levels again on the mended RTL and
bench (**SIGNOFF PASS**, records within 2%), rebuilt all six synthesis
netlists, DEF and GDS byte for byte as in release 1.4, passed every own check
of the six levels, and ran two levels side by side in 121 min 55 s with a
peak of 26,627 MiB. It ended with **exit 2**, because the stepping's sign-off
failed on its mutant score (24 of 30), which was still a pending row then
(run release-1.5).

Release 1.4 is commit `e789fce`. It adds the low-power stepping,
`viterbo_spe_compact_lp`. `make signoff SIGNOFF_FLAGS=--release`, run once as
one call on a clean checkout with an empty build folder and an empty HOME
(its own CI passed 35 of 35 steps), gave **SIGNOFF PASS** at the five earlier
levels with their records within 2%, rebuilt their databases byte for byte
as released in 1.3, passed every own check of all six levels, and ran two
levels side by side in 124 min 49 s with a peak of 26,004 MiB. It ended with
**exit 2**: the stepping's sign-off fails on its mutant score (24 of 30, the
row in `signoff/pending`), which the release bars do not allow (run
release-1.4). The stepping's power, 52.8 mW, meets its goal.

Release 1.3 is commit `f3c5cdf`. It adds revision 1 of the compact
derivative, `viterbo_spe_compact_meco`, made in metal only on release
1.2.1's compact database (run signoff-meco-01); the four earlier databases
are release 1.2.1's. `make signoff SIGNOFF_FLAGS=--release`, run once as one
call on a clean checkout of that commit with an empty build folder and an
empty HOME on a 15-core, 47 GB machine, gave **SIGNOFF PASS** at all five
levels with the record check holding every main figure within 2% of
`runs/signoff.csv`, rebuilt the four earlier databases byte for byte, passed
every own check and ended with exit 0. It ran two levels side by side and
took 108 min 47 s, with a peak of 26,600 MiB (run release-1.3). The
commit's own CI passed 29 of 29 steps.

Release 1.2.1 is commit `bff36d3`. It replaces release 1.2's compact
derivative with the layout of run compact-08 (port stages at their pins, the
clock tree held at the typical corner, direct spare ties); the three other
databases are those of release 1.2. `make signoff SIGNOFF_FLAGS=--release`,
run once as one call on a clean checkout of that commit with an empty build
folder and an empty HOME on a 15-core, 47 GB machine, gave **SIGNOFF PASS**
at all four levels with the record check holding every main figure within 2%
of `runs/signoff.csv`, rebuilt the three earlier databases byte for byte,
passed every own check and ended with exit 0. It ran two levels side by side
and took 83 min 20 s, with a peak of 27,940 MiB (run release-1.2.1).

Release 1.2 is commit `74f9f0c`. It adds the compact derivative,
`viterbo_spe_compact`. `make signoff SIGNOFF_FLAGS=--release`, run once as
one call on a clean checkout of that commit, gave **SIGNOFF PASS** at all four
levels with the record check holding every main figure within 2% of
`runs/signoff.csv`, and rebuilt the three earlier databases byte for byte
with their records unchanged (run release-1.2). The call ended with exit 2,
because the compact derivative's views check failed; release 1.2.1 closes
that.

Release 1.1 is commit `682b1d9`. It adds the 130 MHz speed grade,
`viterbo_spe_eco130`. The release runs (`signoff run ... --release`) of all
three levels on that commit gave **SIGNOFF PASS**, with the record check
holding every main figure within 2% of `runs/signoff.csv` (run release-1.1).
The base and the 120 MHz database are rebuilt byte for byte as released in
1.0, and their records are unchanged.

Release 1.0 is commit `82e1a8e` (the base and the 120 MHz database, run
release-1.0).

## Targets and results

The four released levels come from the RTL of commit `9bccee8`. The base and the
120 MHz database were built and signed off from a clean checkout of commit
`68dd6fe` with an empty build folder (runs signoff-03 and signoff-eco-01), the
130 MHz database from a clean checkout of commit `55bcb0e` (run
signoff-eco130-01), whose build repeats the other two byte for byte, and the
compact derivative from a clean checkout of commit `7c70f4f` (run
signoff-compact-03, the layout of run compact-08), and its revision 1 from a
clean checkout of commit `4a1cf6e` with the patched RTL of `eco/meco/`
(run signoff-meco-01), and its low-power stepping from a clean checkout of
commit `43e520b` with revision 1's RTL and the power patch of `eco/lp/` (run
signoff-lp-01). Since then the RTL changed only in the release latency
assertion (commit 5d8e558), which synthesis drops, and the bench gained the
release stall trials and the slot-group tasks: runs release-1.5 and
release-1.6 signed every level off again on them, with every database and
figure unchanged. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV
and 3% setup uncertainty, hold at the fast corner (1.32 V, -40 C), in the
functional and the shift mode.

| Target | Limit | Base, 115 MHz | ECO, 120 MHz | ECO, 130 MHz | Compact, 120 MHz | Compact rev. 1, 120 MHz | Low-power stepping, 120 MHz |
|---|---|---|---|---|---|---|---|
| Clock | 8.6957 / 8.3333 / 7.6923 / 8.3333 ns | setup +0.692 ns, hold +0.041 ns (signoff-03) | setup +0.341 ns, hold +0.051 ns (signoff-eco-01) | setup +0.148 ns, hold +0.051 ns (signoff-eco130-01) | setup +0.497 ns, hold +0.056 ns (signoff-compact-03) | setup +0.497 ns, hold +0.056 ns (signoff-meco-01) | setup +0.370 ns, hold +0.041 ns (signoff-lp-01) |
| Port budgets outside the block | shares of the period; at 130 MHz 4.2, 3.3, 4.6, 3.75 ns | 4.38, 3.44, 4.80, 3.91 ns | 4.20, 3.30, 4.60, 3.75 ns | 4.20, 3.30, 4.60, 3.75 ns, worst port +0.733 ns (signoff-eco130-01) | 4.20, 3.30, 4.60, 3.75 ns, worst port +1.424 ns setup, +0.093 ns hold (signoff-compact-03) | as the compact derivative (same pins and tree) | as the compact derivative, worst port register 0.143 ns from the mean (signoff-lp-01) |
| ECO change count | 4% of standard cells, cumulative | | 1 of 59,069 resized (0.002%), proved equal to the base (eco-01) | 24 of 59,069 resized (0.04%), proved equal to the base (eco130-01) | not an ECO: laid out again by the flow | metal only: 0 cells added, removed, resized or moved, 6 spares taken, 17 nets rerouted (signoff-meco-01) | not an ECO: laid out again from its own netlist |
| Clock sinks against the base | a few ps | | within 0.12 ps (build of signoff-eco130-01) | within 2.4 ps, least SRAM lead unchanged (signoff-eco130-01) | its own tree: port registers within 0.070 ns of the mean, SRAM leads 0.47 to 0.60 ns, worst clock-pin slew 51.1 ps at typical (signoff-compact-03) | all 8,296 sinks within 5 ps of the compact database (signoff-meco-01) | its own tree: 8,219 flops and 245 gates, SRAM leads 0.44 to 0.62 ns, worst clock-pin slew 54.7 ps at typical (signoff-lp-01) |
| Cells | about 31,000 (ceiling 62,000) | 44,649 synthesized, 59,069 placed without fill (signoff-03) | 59,069 (signoff-eco-01) | 59,069 (signoff-eco130-01) | 59,221 placed without fill, 516 of them spare cells (signoff-compact-03) | 59,221, the compact derivative's; 510 spares left | 44,407 synthesized, 60,322 placed without fill, 182 new clock gates (signoff-lp-01) |
| SRAMs | 12 | 12 | 12, placement unchanged | 12, placement unchanged | 12, arranged again (specification, compact derivative) | 12, placement unchanged | 12, the compact's placement |
| Outline | frozen at RTL freeze; compact: at most 3,964,000 um2, 1.55 to 1.65 | die 2,723.52 x 1,712.34 um, 4,663,592 um2 (signoff-03) | same (frozen check) | same (frozen check) | die 2,509.92 x 1,576.26 um, 3,956,286 um2, 1.592:1 (signoff-compact-03) | same (frozen check) | the compact's: 3,956,286 um2, 1.592:1 (signoff-lp-01) |
| Utilization | 53% at the start | 55.8% routed | 55.8% | 55.8% | 62.6% at the start, 66.1% routed | 66.1% routed | 66.5% routed |
| Host data throughput | at least 0.9 data beats per cycle | 0.9995 (signoff-03) | 0.9995 (signoff-eco-01) | 0.9995 (signoff-eco130-01) | 0.9995 (signoff-compact-03) | 0.9995 (signoff-meco-01) | 0.9995 (signoff-lp-01) |
| Static IR drop | 3% per rail | 0.072% VDD, 0.068% VSS (signoff-03) | 0.075% VDD, 0.071% VSS | 0.082% VDD, 0.077% VSS | 0.049% VDD, 0.049% VSS (signoff-compact-03) | 0.049% VDD, 0.049% VSS (signoff-meco-01) | 0.047% (signoff-lp-01) |
| DRC, LVS | clean | 0 markers, clean (signoff-03) | 0 markers, clean | 0 markers, clean | 0 markers, clean (signoff-compact-03) | 0 markers, clean (signoff-meco-01) | 0 markers, clean (signoff-lp-01) |
| Coverage | 90% lines and branches | 100% and 100%, 2 points excluded with reason (signoff-03) | 100% and 99.8%: this configuration has no exclusion (signoff-eco-01) | 100% and 100%, the base's exclusion (signoff-eco130-01) | 100% and 100%, the base's exclusion (signoff-compact-03) | 100% and 100% on the patched RTL, the base's exclusion (signoff-meco-01) | 100% and 97.0% (signoff-lp-01) |
| Mutants | 85% of 30, 70% of 20 control | 27 of 30, 19 of 20 (signoff-03) | 27 of 30, 19 of 20 (signoff-eco-01) | 27 of 30, 19 of 20 (signoff-eco130-01) | 27 of 30, 19 of 20 (signoff-compact-03) | 27 of 30, 19 of 20 on the patched RTL (signoff-meco-01) | 27 of 30, 18 of 20 (release-1.6; 24 of 30 on the earlier bench, signoff-lp-01) |
| Power on the workload | | 63.2 mW (signoff-03) | 65.9 mW at 120 MHz | 71.4 mW at 130 MHz | 66.0 mW at 120 MHz (signoff-compact-03) | 66.0 mW at 120 MHz (signoff-meco-01) | **52.8 mW** at 120 MHz, goal at most 58.0 mW (signoff-lp-01) |
| Hand-off views | built and checked | views check passed (signoff-03 build) | views check passed (signoff-eco-01 build) | views check passed (signoff-eco130-01 build) | views check passed, Liberty hold within 10 ps of the database at every corner (signoff-compact-03 build) | views check passed (signoff-meco-01 build) | views check passed (signoff-lp-01 build) |

## Status

Closed:

- Specification, interface, review tables (DR, SR, CR, SG and CD findings)
  and integration notes for all four databases (`doc/`).
- Reference model and Murphi models (`model/`, `make model`).
- RTL, frozen at commit `9bccee8` after the CR-1 fix (`rtl/`),
  `STREAM_ENTRIES` = 12. CR-2 corrected the interface and the bench. The
  release latency assertion was mended after that (commit 5d8e558), with
  the synthesis netlists unchanged.
- Constraints, synthesis, floorplan on the frozen outline, power grid, scan,
  placement, clock tree, routing and GDS (`constraints/`, `flow/`, `tools/`).
  The flow times as the sign-off does, within 30 ps at the base's worst path
  (route-02, signoff-03), and repeats byte for byte.
- Sign-off of the 115 MHz base (signoff-03), of the 120 MHz ECO database
  (signoff-eco-01) and of the 130 MHz grade (signoff-eco130-01), and the
  project's own checks on all three.
- The timing ECO (`eco/`, runs eco-01 and eco130-01) and its change count.
  At 130 MHz the round repaired four failing staging paths and the weakest
  SRAM read capture (on its data net) by 23 resizes, registers and clock
  gates held.
- The clock report holds every clock sink of an ECO database to the base and
  gives the least clock lead per SRAM; `make clock-report-fails` shows it
  failing on a database with one clock wire moved (signoff-eco130-01).
- Hand-off views of all three databases and their check (`make views`,
  `make check-views`, `make check-views-eco`, `make check-views-eco130`).
- The compact derivative `viterbo_spe_compact` (`flow/compact/`, runs
  compact-01 to compact-08, signoff-compact-03): outline fixed in sites and
  rows below both goals, the reorder SRAM at the band's east end facing the
  slot-state field, placement regions per unit and bank pair, 43 spare-cell
  clusters (0.95% of the cell area) with held tie nets, setup repaired at
  8.2 ns. Since release 1.2 every port's stage, taken from the netlist, sits
  in a strip of rows at its pins, with the issuer whole and the free list's
  pop queue beside the mc pins (PS-1, PS-4); the 140 connections that cross
  from there to the control SRAMs are listed with their slack (compact-08,
  at least +1.312 ns). The cp register slew of compact-05 was traced to a
  clock leaf spanning the reorder SRAM (compact-06); the flow loads the
  typical corner and holds every flop clock pin to 130 ps there (PS-3, PS-5).
  SIGNOFF PASS with +0.497 ns setup and +0.056 ns hold, and every own check
  passes: floorplan with 11 bad cases and release 1.2's layout refused,
  clock report, scan shift with the spare flops skipped, floorplan budget,
  crossing report, and the views check at all three corners.
- Revision 1 of the compact derivative, `viterbo_spe_compact_meco`
  (`eco/meco/`, runs meco-01 and signoff-meco-01): the RTL and testbench
  patches applied to copies by make, the reference model and the
  specification with both revisions, and a scripted metal-only stage on the
  released compact database. Six spares in four clusters carry the change,
  seven released nets get a branch on Metal1 to Metal3 from a piece that
  reaches their driver below Metal4, and every other shape is the released
  one. SIGNOFF PASS with 30 checks, frozen included (0 cells changed,
  Metal4 to TopMetal1 and the base layers unchanged), and every own check
  passes: the compact floorplan check, the clock report against the compact
  database, scan shift, the footprint by the equivalence tool (exactly
  `age_tick` and `read_stage_value[0]` differ), the structural comparison
  against the change list, the spare report, the paths through the spares
  and the views, each with its bad inputs refused.
- The low-power stepping `viterbo_spe_compact_lp` (`eco/lp/`, `flow/lp/`,
  runs lp-01 to lp-08, signoff-lp-01 and release-1.6): a power patch over revision 1's RTL
  puts slot state (128 gates of four slots), the front end's input buffer,
  command, configuration, volume, counter and read-back registers (54 gates)
  behind instances of the project's clock gate with `scan_en` as test
  enable. The stepping's synthesis netlist is proved equal to revision 1's
  register by register with the new gates read as enables (`make lp-equiv`,
  27,994 points, with a refused bad patch that drops flush), on a gate model
  proved once. Revision 1's bench passes on its RTL and netlists. Its
  own layout stages over the compact's scripts give each gate one cell below
  it and measure gated against ungated arrivals before hold repair. The
  sign-off gives 52.83 mW (the compact 65.99 mW), setup +0.370 ns, hold
  +0.041 ns, and with the faults run's slot-group tasks (run lp-08) every
  check passes, mutants 27 of 30 (SIGNOFF PASS, run release-1.6); the own
  checks (floorplan, clock report, scan shift, views, proof) pass. A power
  table by class, unit
  and group and an early power estimate (0.13% under the sign-off on the
  compact's final database, 1.1% on lp-04's clock tree stage) support the
  work.
- The release latency check in `spe_reorder` skips a release when, in its
  own decision cycle or in any cycle up to the load of its first beat,
  `hd_ready` is 0 or a read-back beat is loaded, as the interface's bound
  says (run release-stall-01). The backpressure run ends with 34 release
  stall trials, two back-to-back releases each with `hd_ready` low in their
  own cycle among them, which stopped the run before the mend.
  `make release-stall` runs them on the RTL of every level at 12 and 24
  stream entries (six runs), and `make release-stall-fails` shows the check
  as it was stopping in exactly those trials. The check drives nothing, and
  the synthesis netlists of rtl/, revision 1 and the stepping are byte for
  byte those of release 1.4's RTL.
- `make signoff` runs the levels side by side only as far as the measured
  peaks (16.4 to 19.3 GiB a level, run memory-01) fit in the memory
  available at the start: two on a 47 GB machine.
- CI runs the early constraint check on all six levels, the stepping's CI
  flow, revision 1's bench on the stepping's RTL, its proof and the proof's
  bad inputs, the compact flow
  through global placement with its floorplan check, revision 1's bench on
  the patched RTL and its age_off run failing on the frozen RTL, and the
  sign-off scheduler's refusal of bad inputs.

Open and weaknesses:

- The release latency check follows one release at a time, and takes the
  first beat that reaches the FIFO after the watch starts. By reasoning, not
  by a run: a header that was not watched, its error beat from the head
  timeout and the next request's header, back to back within three cycles,
  would make the watch follow the earlier header's beat, so a late beat of
  the watched one could go unseen. The check can miss a late beat there; it
  does not stop a legal run.
- The stepping keeps a control survivor that came with its gates, the drop
  decode of one group stuck at 0 (18 of 20 in control logic pass, run
  release-1.6).
- In the stepping 121 of the 364 clock leaves above the gates drive a single
  sink, mostly one gate's clock pin; clustering gates onto shared leaves is
  the next lever for its clock power (7.1 mW). Its branch coverage fell to
  97.0%, since the `if` kept inside each gated block has an else that the
  gate never lets happen. Its hold is +0.041 ns, 15 ps under the compact's.

- The cell count is 44% over the planned 31,000 at the smallest allowed
  stream table (run synth-01 says where the cells are).
- The 130 MHz grade has +0.148 ns of setup. The staging lookup paths still
  hold a `nand4_1` into about 80 fF (run eco130-01), the next lever for a
  faster grade.
- The placer did not keep the planned west-to-east order of the base's band
  units (the specification's floorplan section gives both); the base's band
  has no placement regions.
- Release 1.2's `make signoff`, tried from a clean checkout of 0b4fc02 on a
  15-core, 47 GB machine, lost the 120 MHz and 130 MHz sign-off runs to the
  kernel with the memory full (132 min, exit 2), and its views check of the
  derivative failed at `mc_ready`. Both are closed in release 1.2.1; release
  1.2 itself stays as it was recorded.
- In the compact derivative 18 of the 140 connections between the issuer's
  strip and the control SRAMs leave the strip from a gate that the strip
  shares with a north-east register (the reorder's flush, the free list's
  occupancy update, the request head), so those paths go to the strip and
  back, with +1.3 to +3.5 ns of slack (compact-08). Leaving such gates to the
  placer cut them to 6 but raised the global-route overflow from 100 to 668
  tracks over the reserve, and was not taken.
- The compact hold is +0.056 ns at bank 3 `A_DIN[2]`, 16 ps under release
  1.2's; the SRAM inputs remain the tightest hold (PS-5).
- The compact flow holds the clock-pin slew on its placement estimate; a
  router detour after that, as in compact-06, is seen only by the sign-off's
  clocks check.
- On the compact CI placement (before repair) one free-list capture register
  lies 123 um from its SRAM's pin edge, over the 120 um reach: the
  timing-driven pass draws it towards the pop queue at the mc pins. The
  floorplan check lists it and leaves captures not judged at that stage;
  the final layout passes (634 within 120 um, signoff-compact-03 build).
- The compact level's memory peak was taken at 8 threads (signoff-compact-03)
  and stands as the bound of its 4-thread run.
- Revision 1: the tie wires that still run over many unused spare inputs
  leave fewer clusters usable for a gate than the 510 spares suggest; the
  patch takes only spares whose pins no tie wire covers once they leave it.
  The slack of the paths through the spares comes from the patch stage's
  extraction, which reads the block's worst path 13 ps under the sign-off.
  Mutant survivor 4 still has no test; the patched bench, at its twelve-run
  cap, does not add one.
- The compact flow keeps back fewer routing tracks than the base's (50%,
  40%, 10%, 10% on Metal2 to Metal5), so the global-route overflow figures of
  the two are not on one scale; neither has an edge short of real tracks.
- The IR drop is taken with every TopMetal1 strap fed, so the chip's grid is
  left out; the chip has the rest of the 3%.
- Mutant survivors: one (survivor 4, a 4-cycle longer mapper latency on an
  inactive volume) is caught by no test, and three are equivalent by
  reasoning (run mutants-02). The testbench was locked for the 130 MHz job,
  so survivor 4 stays listed.
- The 2.3 ps move of the clock arrival at bank 4 `capture_data[29]` in the
  130 MHz database was not traced to its cause; no clock cell or clock net
  changed (eco130-01).
- The timing models hold the functional mode only, and their clock-to-output
  delays are nominal; the chip derates the instance.
- The abstract has not been routed to at chip level, and the supply netlist
  has not been through a chip LVS.
- The base's flow reads scan paths as held in its check before detailed
  routing (route-02, Open).

There is no pending row: the sign-off command gives SIGNOFF PASS at all six
levels (run release-1.6), and none of the project's own checks misses.

## Building and testing

The test command is `make ci` (CI calls it through `.ci/run`). It runs the
reference model's test, the sign-off command on lock, design, bench, coverage
and mutants, the flow through global placement, the floorplan check and its
failure on a bad input, equivalence of the placed netlist with the RTL, the
early constraint check of all six levels, the compact derivative's flow
through global placement and its floorplan check, revision 1's bench on the
patched RTL, its age_off run failing on the frozen RTL and its branch check
on a bad report, the stepping's flow through global placement, revision 1's
bench on its RTL, its proof against revision 1 and the proof's bad inputs,
the release stall runs on every level's RTL and their refusal of the check
before its mend, the scan shift simulation, the four-state check, the ECO
change count and the endpoint classes of the ECO records on their written bad
inputs, and the sign-off scheduler on its bad inputs. A clean clone passed
37 of 37 steps in 18 min 30 s at commit 34db812 (and in 18 min 55 s at
76e3840, with a release run beside it).

`make signoff` rebuilds all six databases from a clean checkout, one after
another, and then runs the six levels' sign-off runs and own checks, the
hand-off views included, as many side by side as the measured peaks in
`scripts/signoff_memory.txt` fit in the memory available at the start, at
four threads each (`SIGNOFF_SHARE`). On a clean checkout of f3c5cdf on a
15-core, 47 GB machine it ran two at a time and took 108 min 47 s, about
15 of them building the databases, with a peak of 26,600 MiB (run
release-1.3). `make signoff-lp` builds and signs off the low-power stepping
alone, `make signoff-meco` revision 1 (with the compact database it starts
from), `make signoff-compact` the
compact derivative, and `make signoff-eco130` the 130 MHz grade (with the
base and the 120 MHz database it starts from). Other targets: `make help`
lists them (`synth`, `final`, `eco`, `eco130`, `compact-final`,
`meco-final`, `meco-bench`, `lp-final`, `lp-equiv`, `lp-image`,
`power-table-compact`, `power-estimate`, `release-stall`, `views`, `check-views`, `clock-report`,
`floorplan-budget`, `layout-image`, `meco-image`, `model` and more).

The project needs the `signoff` command, the four flow tools described in
`tools/README.rst` (synthesis, place and route, simulation, equivalence),
Verilator, OpenROAD, KLayout, Python 3 and, for `make model`, Debian's
`rumur`. `build/` holds every result and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | RTL, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | reference model and Murphi models |
| `doc/` | specification, interface, review table, integration notes |
| `constraints/` | SDC for both modes, and the 130 MHz port budgets |
| `flow/` | floorplan, pins, power grid, scan, placement, clock tree, routing, final stage; the compact derivative's floorplan, regions, placement and spare cells in `flow/compact/`; hand-off view scripts in `flow/views/`; the low-power stepping's clock tree stage in `flow/lp/` |
| `eco/` | the timing ECO round and its settings per level; revision 1's RTL and testbench patches, gate-level patch and metal-only stage in `eco/meco/`; the low-power stepping's power patch in `eco/lp/` |
| `tools/` | tool-specific make includes, synthesis script, versions |
| `signoff/` | sign-off configuration and locked limits |
| `scripts/` | CI driver, the project's own checks (floorplan, clock, scan shift, ECO change count, views), floorplan budget and congestion map, layout picture |
| `runs/` | table of runs and their records |
| `tests/cases/` | inputs written for the project's own checks |
