# Dhanbad-PRE

Dhanbad-PRE is one ePIE update engine of a live ptychography reconstruction
processor, built in ASAP7 for a 1.35 GHz core clock. For every scan position
it gathers a 64x64 patch of a 256x256 complex object, multiplies it by the
probe, takes the 2D FFT, replaces the Fourier modulus with the measured
amplitude, transforms back and scatters the object and probe updates, one
position every 2,048 cycles. The block has two levels: the top
`epie_engine` (hub, register port, bus corridor) over four `obj_tile`
partitions and one `spectral` partition, with 92 SRAM macros.

![Top level after placement, base outline](doc/images/epie_engine_base_place.png)

## Targets and results

Figures come from the runs in the last column; each record in `runs/`
names the commit it ran at (r11: commits b03d42b to f718bc2, at LANES = 4;
r09: commit 1fc0802 and r08: commit 382b22c, both at LANES = 8). CI repeats the bench, mutant, placement, floorplan, early sign-off and equivalence checks on every landing.

| target | requirement | measured | run |
|---|---|---|---|
| core clock, slow corner (SS, 0.63 V, 100 C, 5% OCV, 22 ps setup uncertainty) | no negative slack at sign-off | base, routed: `obj_tile` -4.1 ps at sign-off (0 in the flow); `spectral` -39.2 ps in the flow; top -226.7 ps at global route | r11 |
| hold, fast corner (8 ps uncertainty) | no negative slack | base, routed: `obj_tile` +9.9 ps at sign-off; `spectral` 0 in the flow; top -7.1 ps at global route | r11 |
| throughput | cycles a position x lanes <= 16,384 | 4,096 x 4 = 16,384 | bench `workload`, r11 |
| release latency (requirement 5) | <= 16 cycles | 13 | bench `overlap_chain`, r11 |
| utilization, base outline | 60% a partition | routed: `obj_tile` 55.8% (macro-limited), `spectral` 59.4% | r11 |
| utilization, revised outline | <= 66% | floorplan estimate at LANES = 4: `obj_tile` 60.2%, `spectral` 65.6%; placed at LANES = 8: 60.5%, 64.7% | r11, r09 |
| channels between partitions | <= 12 um | 12 um | r09, floorplan check |
| SLVT share | <= 35% of cells | routed: `obj_tile` 33.0%, `spectral` 32.9%; top 30.2% at global route | r11 |
| scan chains | <= 2,500 flops | tile 1,505 (shift simulation passes on the routed netlist, r11); `spectral` 1,797 and hub 1,780 at LANES = 8 | r11, r09 |
| static IR drop | <= 3% (1% a partition, 2% at the top) | `obj_tile` 1.61% (VDD), others not analysed | r11 |
| size | about 310,000 cells, 92 SRAMs | 237,489 cells synthesized at LANES = 4 (tile 25,401 x 4, `spectral` 97,763, top 38,122); 92 SRAMs | r11 |
| sign-off | SIGNOFF PASS at every level, both outlines | `obj_tile` base: FAIL, 22 checks pass; `spectral` base: to be re-run; top and revision: not run | r11 |

## What is closed and what is open

Figures in this section come from run r11 (commits b03d42b to f718bc2).
The engine now has four lanes: at eight, `spectral` was about 140,000
cells, beyond what the sign-off command judges in one level on this
machine. A position takes 4,096 cycles (4,096 x 4 = 16,384), and the bench
passes all eleven runs at the release latency of 13 cycles.

Closed: the specification with its review table, the reference model, the
RTL at LANES = 4, the Murphi models, the testbench, constraints, the flow
from synthesis to GDS (clock tree with the SRAMs on branches of the
register tree, global and detailed routing, a timing ECO on extracted
parasitics, fill, final views and the per-corner partition views), the
scan shift simulation, the four-state reset check, the revision pin check
and the flat timing script. `obj_tile` routes with no overflow and no
router violation and meets setup and hold in the flow's own extraction.

Open (every miss is in `signoff/pending` with its figure):

- The design is **not signed off**. The tile's whole sign-off run ends
  FAIL: setup -4.1 ps on input ports, 1.61% static drop at the SRAM clock
  drivers, two DRC rules beside the SRAM pins, and gate-level runs that
  stopped before reset (a bench fault, fixed since, not yet re-run).
- `spectral` ends at -39.2 ps after the ECO with 2 router violations; its
  sign-off run must be repeated.
- The top is placed and its clock tree built (about 1 ns of insertion,
  balanced to the partitions' views), but global route overflows on 3
  edges under `spectral`'s pins, so it is not routed in detail.
- No level of the revised outline has been taken past placement.
- Review findings B2, B3 and B4 and case R2 wait for a routed top.

## Building and testing

The project needs the installed synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), Verilator,
OpenROAD, Python 3 with NumPy, and the sign-off command `signoff`, which
judges every level (`signoff help`). Only a `SIGNOFF PASS` from it counts as
signed off.

`build/` holds every result and is rebuilt from the committed files. Make
it a link to a scratch folder before the first build.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: model self-tests, sign-off's lock, design, bench and mutant checks at every level, the flow through placement at every level, floorplan checks, early sign-off and equivalence |
| `make sim TEST=workload` | one bench run in the four-state simulator |
| `make model-test` | reference model self-tests |
| `make cases` | regenerate `tests/cases/` from the model |
| `make model` | Murphi models of the scheduler (not in CI) |
| `make place LEVEL=obj_tile OUTLINE=base` | synthesis and the flow through placement of one level |
| `make gds abstract LEVEL=obj_tile OUTLINE=base` | clock tree, routing, ECO, final views, GDS and the partition's views |
| `make doc-images` | the layout pictures in `doc/images/` |
| `make signoff` | every level from a clean checkout, with sign-off |

## Where things are

| folder | contents |
|---|---|
| `doc/` | specification, interface, floorplan and clocking, design review |
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | the top-level testbench and simulation models of kit cells |
| `model/` | bit-accurate reference model, case generator, Murphi models |
| `tests/cases/` | vectors written by the model |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, pins, scan, placement, clock tree and routing stages |
| `tools/` | tool commands, synthesis script, tool versions |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `runs/` | run table and records |
