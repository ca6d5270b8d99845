# Viterbo-SPE

Viterbo-SPE is the sequential-detect and stripe prefetch engine of a RAID
storage array controller, in IHP SG13G2. It watches the host's read commands,
finds sequential streams in 64 volumes of RAID 5 or RAID 6, reads whole
stripes ahead of each confirmed stream from the member disks into a 32 KiB
staging buffer, and delivers the data to the controller's cache in host order.
It is one flat level with one clock (`clk_core`), full scan and 12 SRAMs. The
base is signed off at 115 MHz and the timing ECO database at 120 MHz.

![Routed layout of the ECO database](doc/layout.png)

*The routed ECO database of run signoff-eco-01, drawn by `make layout-image
LAYOUT_DEF=build/eco/final.def` (`scripts/layout_image.tcl`); supply nets
hidden. Staging banks in two columns at the top left, the control field's
SRAMs on the right, logic below.*

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. Both
release runs (`signoff run ... --release`) gave **SIGNOFF PASS**: `viterbo_spe` with 30 checks passed and
`viterbo_spe_eco` with 31, the record check holding every main figure within
2% of `runs/signoff.csv` (run release-1.0). They ran on the files of commit
`d4733e6`, built from a clean checkout of `68dd6fe`; the later commits change
only documents and run records. Nothing is pending.

## Targets and results

Both levels come from the RTL of commit `9bccee8` and were built and signed
off from a clean checkout of commit `68dd6fe` with an empty build folder (runs
signoff-03 and signoff-eco-01). Timing is at the slow corner (1.08 V, 125 C)
with 5% OCV and 3% setup uncertainty, hold at the fast corner (1.32 V,
-40 C), in the functional and the shift mode.

| Target | Limit | Base, 115 MHz | ECO, 120 MHz |
|---|---|---|---|
| Clock | 8.6957 ns / 8.3333 ns | setup +0.692 ns, hold +0.041 ns (signoff-03) | setup +0.341 ns, hold +0.051 ns (signoff-eco-01) |
| ECO change count | 4% of standard cells | | 1 of 59,069 resized (0.002%), proved equal to the base (eco-01) |
| Cells | about 31,000 (ceiling 62,000) | 44,649 synthesized, 59,069 placed without fill (signoff-03) | 59,069 (signoff-eco-01) |
| SRAMs | 12 | 12 | 12, placement unchanged |
| Outline (goal: die at most 4,664,000 um2) | frozen at RTL freeze | die 2,723.52 x 1,712.34 um, 4,663,592 um2 (signoff-03) | same (frozen check) |
| Utilization | 53% at the start | 55.8% routed | 55.8% |
| Host data throughput | at least 0.9 data beats per cycle | 0.9995 (signoff-03) | 0.9995 (signoff-eco-01) |
| Static IR drop | 3% per rail | 0.072% VDD, 0.068% VSS (signoff-03) | 0.075% VDD, 0.071% VSS |
| DRC, LVS | clean | 0 markers, clean (signoff-03) | 0 markers, clean |
| Coverage | 90% lines and branches | 100% and 100%, 2 points excluded with reason (signoff-03) | 100% and 99.8%: this configuration has no exclusion (signoff-eco-01) |
| Mutants | 85% of 30, 70% of 20 control | 27 of 30, 19 of 20 (signoff-03) | 27 of 30, 19 of 20 (signoff-eco-01) |
| Power on the workload | | 63.2 mW (signoff-03) | 65.9 mW at 120 MHz |
| Hand-off views | built and checked | views check passed (signoff-03 build) | views check passed (signoff-eco-01 build) |

## Status

Closed:

- Specification, interface, review tables (DR, SR and CR findings) and
  integration notes for both databases (`doc/`).
- Reference model and Murphi models (`model/`, `make model`).
- RTL, frozen at commit `9bccee8` after the CR-1 fix (`rtl/`),
  `STREAM_ENTRIES` = 12. CR-2 corrected the interface and the bench.
- Constraints, synthesis, floorplan on the frozen outline, power grid, scan,
  placement, clock tree, routing and GDS (`constraints/`, `flow/`, `tools/`).
  The flow times as the sign-off does, within 30 ps at the base's worst path
  (route-02, signoff-03), and repeats byte for byte.
- Sign-off of the 115 MHz base (signoff-03) and of the 120 MHz ECO database
  (signoff-eco-01), and the project's own checks on both.
- The timing ECO (`eco/`, run eco-01) and its change count.
- Hand-off views of both databases and their check (`make views`,
  `make check-views`, `make check-views-eco`).

Open and weaknesses:

- The cell count is 44% over the planned 31,000 at the smallest allowed
  stream table (run synth-01 says where the cells are).
- The ECO had no setup path to mend: at 8.3333 ns the base meets setup by
  0.341 ns once the flow aims at the sign-off's figure (route-02), so the
  round only restored hold margin at one SRAM input. The setup repair of the
  round has not been exercised on a failing path.
- The IR drop is taken with every TopMetal1 strap fed, so the chip's grid is
  left out; the chip has the rest of the 3%.
- Mutant survivors: one (a 4-cycle longer mapper latency on an inactive
  volume) is caught by no test, and three are equivalent by reasoning (run
  mutants-02).
- The timing models hold the functional mode only, and their clock-to-output
  delays are nominal; the chip derates the instance.
- The abstract has not been routed to at chip level, and the supply netlist
  has not been through a chip LVS.
- The base's flow reads scan paths as held in its check before detailed
  routing (route-02, Open).

`signoff/pending` does not exist because nothing fails.

## Building and testing

The test command is `make ci` (CI calls it through `.ci/run`). It runs the
reference model's test, the sign-off command on lock, design, bench, coverage
and mutants, the flow through global placement, the floorplan check and its
failure on a bad input, equivalence of the placed netlist with the RTL, the
early constraint check, the scan shift simulation, the four-state check and
the ECO change count on its written bad inputs. A clean clone passed 18 of 18
steps in 9 min 43 s at commit 0a7419d, with two sign-off runs beside it.

`make signoff` rebuilds and signs off both levels from a clean checkout, with
the project's own checks and the hand-off views (about two hours, most of it
in the DRC deck). Other targets: `make help` lists them (`synth`, `final`,
`eco`, `views`, `check-views`, `layout-image`, `model` and more).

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
| `constraints/` | SDC for both modes |
| `flow/` | floorplan, pins, power grid, scan, placement, clock tree, routing, final stage; hand-off view scripts in `flow/views/` |
| `eco/` | the timing ECO round and its settings |
| `tools/` | tool-specific make includes, synthesis script, versions |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `scripts/` | CI driver, the project's own checks (floorplan, clock, scan shift, ECO change count, views), layout picture |
| `runs/` | table of runs and their records |
| `tests/cases/` | inputs written for the project's own checks |
