# Viterbo-SPE

Viterbo-SPE is the sequential-detect and stripe prefetch engine of a RAID
storage array controller, in IHP SG13G2. It watches the host's read commands,
finds sequential streams in 64 volumes of RAID 5 or RAID 6, reads whole
stripes ahead of each confirmed stream from the member disks into a 32 KiB
staging buffer, and delivers the data to the controller's cache in host order.
It is one flat level with one clock (`clk_core`), full scan and 12 SRAMs. The
base closes at 115 MHz and a timing ECO raises it to 120 MHz.

![Placed layout, run place-03](doc/layout.png)

## Targets and results

Figures come from the RTL of commit `2f8c7db` and the runs named in `runs/`.
Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and 3% setup
uncertainty. Nothing below is signed off yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, base | 115 MHz (8.6957 ns) | WNS +0.453 ns after placement, ideal clocks | place-03 |
| Clock, repair target | 8.33 ns | WNS +0.098 ns after placement | place-03 |
| Clock, after ECO | 120 MHz (8.333 ns) | not run | |
| Cells | about 31,000 (ceiling 62,000) | 44,584 (41,105 without buffers) | synthesis of place-03 |
| SRAMs | 12 | 12 placed | place-03 |
| Starting utilization | 53% | 53% at floorplan, 54% after placement | place-03 |
| Outline | about 1.6:1 | core 2,701.9 x 1,689.7 um (1.60:1) | place-03 |
| Detector loop | at most 6.5 ns at placement | 6.52 ns | place-03 |
| Host data throughput | at least 0.9 data beats per cycle | 0.9995 | bench, workload run |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | mutant check |
| Static IR drop | 3% per rail | not run | |
| Hold (fast corner) | 0 violations | not run | |
| DRC, LVS | clean | not run | |

## Status

Closed:

- Specification, interface, review table and integration notes (`doc/`).
- Reference model and its hand-worked cases, Murphi models of the slot life
  cycle and the staging pipeline (`model/`, `make model`).
- Full RTL of every unit (`rtl/`), at `STREAM_ENTRIES` = 12.
- Constraints for both modes (`constraints/`), synthesis, floorplan, pins,
  power grid, scan swap and stitching, and placement through detailed
  placement (`flow/`, `tools/`).

Open:

- The cell count is 43% over the planned 31,000 at the smallest allowed
  stream table (run synth-01 explains where the cells are).
- The lower-east pair channel and the corner between the band and the control
  field show congestion at placement (runs place-01, place-03).
- The detector loop is 17 ps over its 6.5 ns placement budget (run place-03).
- Coverage is not measured yet.
- Clock tree, routing, GDS, power and IR drop, and the full sign-off run.
- The 120 MHz timing ECO.

The listed misses of the sign-off command stand in `signoff/pending`.

## Building and testing

The test command is `make ci` (CI calls it through `.ci/run`). It runs the
reference model's test, the sign-off command on lock, design and bench, the
flow through global placement, the floorplan check and its failure on a bad
input, equivalence of the placed netlist with the RTL, and the early
constraint check.

Other targets: `make synth`, `make floorplan`, `make place`, `make model`
(Murphi models, outside CI), `make signoff` (the full sign-off run).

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
| `flow/` | floorplan, pins, power grid, scan and placement stages |
| `tools/` | tool-specific make includes, synthesis script, versions |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `scripts/` | CI driver, floorplan check, layout picture |
| `runs/` | table of runs and their records |
| `tests/cases/` | inputs written for the project's own checks |
