# Dhanbad-PRE

Dhanbad-PRE is one ePIE update engine of a live ptychography reconstruction
processor, built in ASAP7 for a 1.35 GHz core clock. For every scan position
it gathers a 64x64 patch of a 256x256 complex object, multiplies it by the
probe, takes the 2D FFT, replaces the Fourier modulus with the measured
amplitude, transforms back and scatters the object and probe updates, one
position every 4,096 cycles at four lanes. The block has two levels: the top
`epie_engine` (hub, register port, bus corridor) over four `obj_tile`
partitions and one `spectral` partition, with 92 SRAM macros.

![Top level, base outline, routed](doc/images/epie_engine_base_final.png)

## Targets and results

Figures come from run r14 (commits 4e11e08 to 653773d,
see `runs/r14_port_references_and_top_grid.rst`) unless the last column
names another. A figure from the flow is the flow's own extraction at the
slow corner alone; a sign-off figure is from the `signoff` command's run
named there.

| target | requirement | measured | run |
|---|---|---|---|
| core clock, slow corner (SS, 0.63 V, 100 C, 5% OCV, 22 ps setup uncertainty) | no negative slack at sign-off | `obj_tile` base +6.3 ps (tile-base8), revision +7.0 ps (tile-rev3); `spectral` base +1.5 ps (spectral-base6), revision -30.8 ps on 35 input paths (spectral-rev1); top base -11.0 ps on 41 input paths (top-base1), revision -4.2 ps on 22 `amp_data` inputs (timing run toprev-t1); flat across the hierarchy -8.0 ps into `spectral` | r14 |
| hold, all corners (8 ps uncertainty) | no negative slack | `obj_tile` +9.5 ps (tile-base8); `spectral` +2.5 ps (spectral-base6); top -0.4 ps on one `amp_data` input at the fast corner (top-base1); flat +7.9 ps at the fast corner | r14 |
| throughput | cycles a position x lanes <= 16,384 | 4,096 x 4 = 16,384 | bench `workload` |
| release latency (requirement 5) | <= 16 cycles | 13 | bench `overlap_chain` |
| utilization, base outline | 60% a partition | routed: `obj_tile` 55.2% (macro-limited), `spectral` 59.3% | r14 |
| utilization, revised outline | <= 66% | routed: `obj_tile` 61.2%; `spectral` 66.3% (over by 0.3 points) | r14 |
| channels between partitions | <= 12 um | 12 um | floorplan check |
| SLVT share | <= 35% of cells | routed: `obj_tile` 32.8%, `spectral` 31.0%, top 20.7% (base) | r14 |
| scan chains | <= 2,500 flops | tile 1,505; shift simulation passes on every chain of the routed tile, `spectral` and top (33 chains) | r12, CI |
| clock insertion | balanced at the registers | mean arrival at every partition's registers and the top's within 16 ps (904.7 to 920.3 ps slow, 505.5 to 520.6 ps fast), flat timing; skew at a partition's registers 19.6 ps (tile), 28.4 ps (`spectral`) | r14 |
| static IR drop | <= 3% (1% a partition, 2% at the top) | `obj_tile` 0.71%; `spectral` 0.89%; top 1.72% on VDD, 1.53% on VSS, fed from the planned bumps with every partition's power (top-base1) | r14 |
| coverage | 90% of lines and branches | `obj_tile` 96.5% / 100%, `spectral` 99.8% / 98.4%, top 98.9% / 98.5% | r12, r13 |
| size | about 310,000 cells, 92 SRAMs | 237,489 cells synthesized at LANES = 4 (tile 25,401 x 4, `spectral` 97,763, top 38,122); 92 SRAMs | r11 |
| sign-off | SIGNOFF PASS at every level, both outlines | `obj_tile` base and `spectral` base PASS; see below | r14 |

## What is closed and what is open

The design is **not signed off**. The figures here are from run r14 unless
named otherwise.

Closed:

- The specification with its review table, the reference model, the RTL at
  LANES = 4, the Murphi models, the testbench and its coverage, the flow
  from synthesis to GDS, the scan shift simulation, the four-state reset
  check, the revision pin check and the flat timing script.
- `obj_tile`, base outline: `SIGNOFF PASS obj_tile-base: 28 passed`
  (tile-base8).
- `spectral`, base outline: `SIGNOFF PASS spectral-base: 28 passed`
  (spectral-base6). Its exit-wave inputs closed once the flow chose its port
  reference register after extraction, as sign-off does, and its
  single-corner repairs stopped using delay cells.
- The top's drop from the planned bumps (review finding B3): 1.72% on VDD
  against its 2%, with the tiles' and `spectral`'s power (top-base1). The
  partitions' abstracts write their supply straps in 5.4 um pieces, and the
  top's M8 and M9 pairs stand every 10 um.
- `obj_tile`, revised outline: `SIGNOFF PASS obj_tile-revision: 27 passed`
  (tile-rev3).
- A clean clone with an empty HOME passes `.ci/run` (commit 9db5daf, exit 0,
  1,378 s) and rebuilds the base outline's three DEFs and the tile's GDS
  byte for byte.

Open (every miss is in `signoff/pending` with its figure):

- The top's whole sign-off run (top-base1) fails. It passes DRC, LVS,
  equivalence, gate-level runs, mutants, clocks, electrical and the drop.
  Its structure and crossings failures are mended in the configuration
  (both pass in top-cx1), its two stale drop rows are removed, and its
  record item still needs a run with `--record`.
- The top, base outline: setup -11.0 ps on 41 input paths and hold -0.4 ps
  on one `amp_data` input (top-base1). An input path gets no credit for the
  clock path that its reference register shares with the capture register,
  so it pays the 5% derate on about 910 ps of insertion at each end. The 20
  `amp_data` paths into `spectral` miss setup and hold at once, so no
  padding closes them: they need a register stage on the amplitude stream
  in the hub, an RTL change not yet made. The others need later clocks on
  the top's input port registers or a shallower top tree.
- The flow's extraction of the top gives its long clock nets up to 17% less
  capacitance than sign-off's, so the flow reads the top's clock 50 ps
  early at the slow corner; the published port latency
  (`doc/integration.rst`) says so.
- The revised outline: `spectral` fails its whole run (spectral-rev1,
  25 passed) on setup -30.8 ps over 35 input paths and 3 router violations
  (Lef58EolKeepOut on M2 at one flop), at 66.3% utilization against 66%.
  The revised top routes clean and meets in the flow; sign-off's timing of it
  (toprev-t1) reads -4.2 ps on `amp_data` and `spectral`'s minimum period
  24.6 ps over the clock's. It has had no whole run.
- RTL freeze is not declared: the amplitude stream's register stage above
  is an RTL change that sign-off's timing of the top calls for.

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
| `bash .ci/run` | the test command: model self-tests, sign-off's lock, design, bench and mutant checks at every level; the flow through detailed routing in the base outline (as far as a level goes) and through placement in the revision, with floorplan checks, early sign-off, router DRC, slack against `signoff/pending`, scan shift and equivalence |
| `make sim TEST=workload` | one bench run in the four-state simulator |
| `make model-test` | reference model self-tests |
| `make cases` | regenerate `tests/cases/` from the model |
| `make model` | Murphi models of the scheduler (not in CI) |
| `make place LEVEL=obj_tile OUTLINE=base` | synthesis and the flow through placement of one level |
| `make gds abstract LEVEL=obj_tile OUTLINE=base` | clock tree, routing, ECO, the slow and the fast corner's repairs, final views, GDS and the partition's views |
| `make doc-images` | the layout pictures in `doc/images/` |
| `make port-latency LEVEL=epie_engine OUTLINE=base` | mean clock arrival at the registers, slow and fast corner |
| `make flat-timing OUTLINE=base CORNER=slow` | setup across the hierarchy (`CORNER=fast`: hold), from every level's final netlist and parasitics |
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
