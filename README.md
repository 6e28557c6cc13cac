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

Figures come from run r15 (commits 4c2f1ba to the commit that adds
`runs/r15_amplitude_slice_and_port_clocks.rst`) unless the last column
names another. The partitions' base layouts and the revised tile are those
of r14, rebuilt unchanged in r15. A figure from the flow is the flow's own
extraction at the slow corner alone; a sign-off figure is from the
`signoff` command's run named there.

| target | requirement | measured | run |
|---|---|---|---|
| core clock, slow corner (SS, 0.63 V, 100 C, 5% OCV, 22 ps setup uncertainty) | no negative slack at sign-off | `obj_tile` base +6.3 ps (tile-base8), revision +7.0 ps (tile-rev3); `spectral` base +1.5 ps (spectral-base6), revision -4.5 ps on 26 endpoints (timing run specrev-t1); top base -22.6 ps on 85 endpoints behind `objout_tready` (top-base2), revision met in sign-off's timing (toprev-1); flat across the hierarchy -8.0 ps into `spectral` (r14 layouts) | r15 |
| hold, all corners (8 ps uncertainty) | no negative slack | `obj_tile` +9.5 ps (tile-base8); `spectral` +2.5 ps (spectral-base6), revision +9.6 ps (specrev-t1); top base met at every corner (top-base2), revision met (toprev-1) | r15 |
| throughput | cycles a position x lanes <= 16,384 | 4,096 x 4 = 16,384 | bench `workload` |
| release latency (requirement 5) | <= 16 cycles | 13 | bench `overlap_chain` |
| utilization, base outline | 60% a partition | routed: `obj_tile` 55.2% (macro-limited), `spectral` 59.3% | r14 |
| utilization, revised outline | <= 66% | routed: `obj_tile` 61.2%; `spectral` 66.04% (over by 0.04 points) | r14, r15 |
| channels between partitions | <= 12 um | 12 um | floorplan check |
| SLVT share | <= 35% of cells | routed: `obj_tile` 32.8%, `spectral` 31.0%, top 27.0% (base), 22.5% (revision) | r14, r15 |
| scan chains | <= 2,500 flops | tile 1,505; shift simulation passes on every chain of the routed tile, `spectral` and top (33 chains) | r12, CI |
| clock insertion | balanced at the registers | top's flops at 1,077 ps mean (slow, placement estimate), its 214 stream input registers 17 to 102 ps ahead on purpose; skew at a partition's registers 19.6 ps (tile), 28.4 ps (`spectral`) | r14, r15 |
| static IR drop | <= 3% (1% a partition, 2% at the top) | `obj_tile` 0.71%; `spectral` 0.89%; top 1.86% on VDD, 1.32% on VSS (top-base3) | r14, r15 |
| coverage | 90% of lines and branches | `obj_tile` 96.5% / 100%, `spectral` 99.8% / 98.4%, top passes (top-base3) | r12, r15 |
| size | about 310,000 cells, 92 SRAMs | 237,650 cells synthesized at LANES = 4 (tile 25,401 x 4, `spectral` 97,763, top 38,283); 92 SRAMs | r11, r15 |
| sign-off | SIGNOFF PASS at every level, both outlines | `obj_tile` both outlines and `spectral` base PASS; see below | r15 |

## What is closed and what is open

The design is **not signed off**. The figures here are from run r15 unless
named otherwise.

Closed:

- The specification with its review table, the reference model, the RTL at
  LANES = 4, the Murphi models, the testbench and its coverage, the flow
  from synthesis to GDS, the scan shift simulation, the four-state reset
  check, the revision pin check and the flat timing script.
- `obj_tile`, base outline: `SIGNOFF PASS obj_tile-base: 28 passed` (tile-
  base8).
- `obj_tile`, revised outline: `SIGNOFF PASS obj_tile-revision: 27 passed`
  (tile-rev3).
- `spectral`, base outline: `SIGNOFF PASS spectral-base: 28 passed` (spectral-
  base6).
- The top's drop from the planned bumps (review finding B3): 1.86% on VDD and
  1.32% on VSS against its 2%, with the tiles' and `spectral`'s power (top-
  base3).
- The amplitude stream's setup and hold at the top. A register slice in the
  hub now takes the stream before `spectral` (an RTL change), and the top's
  load, position and amplitude pin registers are clocked 17 to 102 ps ahead
  of the mean on purpose, so that their inputs hold without delay cells. All
  of those inputs meet in top-base2, and the top's hold meets at every
  corner.
- A clean clone with an empty HOME passes `.ci/run` (commit 3f0eb85, exit 0,
  flow 1,574 s) and rebuilds the top's base DEF and the tile's GDS byte for
  byte.

Open (every miss is in `signoff/pending` with its figure):

- The top, base outline: the whole run top-base3 (with `--record`) ends
  `SIGNOFF FAIL epie_engine-base: 26 passed; failed: levels; open: slack,
  clocks`. DRC, LVS, the drop and every other check pass. Setup misses
  by 22.6 ps on 85 endpoints behind `objout_tready`: the ready drives the
  unload stage's enable of about 130 registers through three gates and a
  buffer tree, their hold needs delay cells, and setup then misses. A clock
  gate on the unload stage's data registers would leave the ready one enable
  pin to drive; that RTL change is not made. One clock leaf is 1.8 ps over
  the 60 ps slew limit at the typical corner.
- The revised outline: the top passes sign-off's timing, clocks, LVS,
  equivalence and gate-level runs without DRC (toprev-1). Its drop, with
  this outline's own four rows of bumps, is 2.11% on VDD and 2.07% on VSS
  against 2% (toprev-ir1). Its `levels` check fails: the partitions'
  passes predate the RTL change of r15, which sign-off holds them to, so
  `obj_tile` (both outlines) and `spectral` (base) each need a new whole
  run, as will the base top's. `spectral`'s revision has had no whole run
  since spectral-rev1; its r15 layout reads -4.5 ps (specrev-t1) and stands
  at 66.04% utilization against 66%.
- The placement stage gives every port buffer the first region on VDD, because
  it walks the buffer's supply pin (r15). The one-line fix changes every
  level's placement, and with it the partitions' signed-off layouts, so it
  is not made; `spectral`'s revision makes its input buffers at the
  floorplan instead.
- The flow's extraction of the top gives its long clock nets up to 17% less
  capacitance than sign-off's (r14).
- RTL freeze is not declared: the clock gate on the unload stage above is an
  RTL change that sign-off's timing of the top calls for.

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
