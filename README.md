# Dhanbad-PRE

Dhanbad-PRE is one ePIE update engine of a live ptychography reconstruction
processor, built in ASAP7 for a 1.35 GHz core clock. For every scan position
it gathers a 64x64 patch of a 256x256 complex object, multiplies it by the
probe, takes the 2D FFT, replaces the Fourier modulus with the measured
amplitude, transforms back and scatters the object and probe updates, one
position every 4,096 cycles at four lanes. The block has two levels: the top
`epie_engine` (hub, register port, bus corridor) over four `obj_tile`
partitions and one `spectral` partition, with 92 SRAM macros.

![Top level after its clock tree, base outline](doc/images/epie_engine_base_cts.png)

## Targets and results

Figures come from run r12 (commits 23514e0 to the commit that records it,
see `runs/r12_signoff_closing.rst`) unless the last column names another.
A figure from the flow is the flow's own extraction; a sign-off figure is
from the `signoff` command's whole run named there.

| target | requirement | measured | run |
|---|---|---|---|
| core clock, slow corner (SS, 0.63 V, 100 C, 5% OCV, 22 ps setup uncertainty) | no negative slack at sign-off | `obj_tile` base +8.1 ps at sign-off (tile-base6); `spectral` base -11.8 ps at sign-off (spectral-base2), 0 in the flow; top -202 ps at global route | r12 |
| hold, fast corner (8 ps uncertainty) | no negative slack | `obj_tile` +9.5 ps at sign-off; `spectral` +6.3 ps at sign-off; top 0 at global route | r12 |
| throughput | cycles a position x lanes <= 16,384 | 4,096 x 4 = 16,384 | bench `workload` |
| release latency (requirement 5) | <= 16 cycles | 13 | bench `overlap_chain` |
| utilization, base outline | 60% a partition | routed: `obj_tile` 55.2% (macro-limited), `spectral` 59.6% | r12 |
| utilization, revised outline | <= 66% | routed: `obj_tile` 60.9%; `spectral` 65.8% at global route | r12 |
| channels between partitions | <= 12 um | 12 um | floorplan check |
| SLVT share | <= 35% of cells | routed: `obj_tile` 33.0%, `spectral` 33.0% | r12 |
| scan chains | <= 2,500 flops | tile 1,505; shift simulation passes on the routed tile and `spectral` | r12, CI |
| static IR drop | <= 3% (1% a partition, 2% at the top) | `obj_tile` under 1% at sign-off; `spectral` 1.056% (VDD); top not analysed | r12 |
| coverage | 90% of lines and branches | `obj_tile` 96.5% / 100%, `spectral` 99.8% / 98.4%, top 98.9% / 98.5% | r12 |
| size | about 310,000 cells, 92 SRAMs | 237,489 cells synthesized at LANES = 4 (tile 25,401 x 4, `spectral` 97,763, top 38,122); 92 SRAMs | r11 |
| sign-off | SIGNOFF PASS at every level, both outlines | see below | r12 |

## What is closed and what is open

The design is **not signed off**. The figures here are from run r12.

Closed:

- The specification with its review table, the reference model, the RTL at
  LANES = 4, the Murphi models, the testbench and its coverage, the flow
  from synthesis to GDS, the scan shift simulation, the four-state reset
  check, the revision pin check and the flat timing script.
- `obj_tile`, base outline: the whole sign-off run tile-base6 passes every
  check it judges: `SIGNOFF PASS obj_tile-base: 27 passed`. Its
  figures are in `runs/signoff.csv`.
- The mutant check at the top passes again: Yosys's reading of the frame
  buffers differed from the simulator's until their part-selects were
  written with constant offsets.

Open (every miss is in `signoff/pending` with its figure):

- `spectral`, base outline, routes with no router violation and meets
  setup and hold in the flow's own extraction, but its whole sign-off run
  spectral-base2 misses setup by 11.8 ps on 57 exit-wave input ports
  (TNS -221 ps) and static drop by a little (1.056% on VDD at a clock leaf
  buffer). Its other 25 checks pass, DRC, LVS, gate-level runs, coverage
  and mutants among them: `SIGNOFF FAIL spectral-base: 25 passed; failed:
  ir, slack`. Its figures are in `runs/signoff.csv`.
- The top routes globally with no overflow, but its detailed route leaves
  5,160 violations, nearly all at the partitions' pins, which stop the
  ECO's extraction. Setup is -202 ps at global route (the unload registers
  in the hub). It has no whole sign-off run. Its clock tree has about
  900 ps of insertion to the hub's registers.
- The revised outline: `obj_tile` routes clean and meets timing in the
  flow; `spectral` misses by 254 ps at global route and leaves 3,645
  detailed-route violations; the top is placed only. No sign-off has run on
  it.
- Review findings B2 (flat timing), B3 (IR at the top) and B4 (reset port
  timing), and case R2 (the published clock arrival, `make port-latency`),
  wait for a routed top.
- RTL freeze is not declared.
- The signed-off layouts are not what make rebuilds from a clean
  checkout. Three clean rebuilds agree with each other, but they placed the
  tile with 33,583 cells where the signed-off layout, from a working build
  folder, had 33,969, from stage inputs with the same checksums; their ECO
  left 2 router violations on M2, and their `spectral` ends at -8.7 ps in
  the flow. The cause is not found.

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
| `make gds abstract LEVEL=obj_tile OUTLINE=base` | clock tree, routing, ECO, final views, GDS and the partition's views |
| `make doc-images` | the layout pictures in `doc/images/` |
| `make port-latency LEVEL=epie_engine OUTLINE=base` | mean clock arrival at the registers, slow and fast corner |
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
