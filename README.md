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

The 115 MHz base is signed off: the full sign-off run gave SIGNOFF PASS on the
routed base (run signoff-01, RTL frozen at commit `2f8c7db`, layout from the
flow at commit `a4cb7d8`). Timing is at the slow corner (1.08 V, 125 C) with
5% OCV and 3% setup uncertainty; hold at the fast corner.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, base | 115 MHz (8.6957 ns) | setup +0.202 ns, hold +0.068 ns, both modes | signoff-01 |
| Clock, after ECO | 120 MHz (8.333 ns) | not run | |
| Cells | about 31,000 (ceiling 62,000) | 44,572 synthesized | signoff-01 |
| SRAMs | 12 | 12 placed | route-01 |
| Starting utilization | 53% | 53% at floorplan, 55.5% routed | route-01 |
| Outline | about 1.6:1 | core 2,703.36 x 1,689.66 um (1.600), die 2,723.52 x 1,712.34 um | route-01 |
| Host data throughput | at least 0.9 data beats per cycle | 0.9995 | signoff-01 |
| Static IR drop | 3% per rail | 0.04% VDD, 0.04% VSS | signoff-01 |
| DRC, LVS | clean | 0 markers, LVS clean | signoff-01 |
| Coverage | 90% lines and branches | 99.8% lines, 99.6% branches | signoff-01 |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 19 of 20 | signoff-01 |
| Power on the workload | | 62.1 mW | signoff-01 |

## Status

Closed:

- Specification, interface, review table and integration notes (`doc/`).
- Reference model and Murphi models (`model/`, `make model`).
- RTL, frozen at commit `2f8c7db` (`rtl/`), `STREAM_ENTRIES` = 12.
- Constraints, synthesis, floorplan, power grid, scan, placement, clock tree,
  routing and GDS (`constraints/`, `flow/`, `tools/`).
- Full sign-off of the 115 MHz base (run signoff-01), and the project's own
  checks on the same layout.

Open:

- The cell count is 44% over the planned 31,000 at the smallest allowed
  stream table (run synth-01 says where the cells are).
- The 120 MHz timing ECO and its sign-off configuration.
- Hand-off views (LEF, Liberty) for the base.

`signoff/pending` is empty because nothing fails.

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
