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

Figures come from run r13 (commits 3e1961b to the commit that records it,
see `runs/r13_repeatable_layouts.rst`) unless the last column names another.
A figure from the flow is the flow's own extraction at the slow corner
alone; a sign-off figure is from the `signoff` command's run named there.

| target | requirement | measured | run |
|---|---|---|---|
| core clock, slow corner (SS, 0.63 V, 100 C, 5% OCV, 22 ps setup uncertainty) | no negative slack at sign-off | `obj_tile` base +8.1 ps (tile-base6), revision +3.9 ps (tile-rev2); `spectral` base -4.8 ps (spectral-base4); top -2.1 ps on one input (top-s4); flat across the hierarchy -2.8 ps | r12, r13 |
| hold, all corners (8 ps uncertainty) | no negative slack | `obj_tile` +9.5 ps both outlines; `spectral` +9.7 ps; top -3.7 ps on 12 `amp_data` inputs at the fast corner (top-s4); flat +4.4 ps at the fast corner | r12, r13 |
| throughput | cycles a position x lanes <= 16,384 | 4,096 x 4 = 16,384 | bench `workload` |
| release latency (requirement 5) | <= 16 cycles | 13 | bench `overlap_chain` |
| utilization, base outline | 60% a partition | routed: `obj_tile` 55.2% (macro-limited), `spectral` 59.3% | r13 |
| utilization, revised outline | <= 66% | routed: `obj_tile` 61.1%; `spectral` 66.3% (over by 0.3 points, not signed off) | r13 |
| channels between partitions | <= 12 um | 12 um | floorplan check |
| SLVT share | <= 35% of cells | routed: `obj_tile` 33.0%, `spectral` 31.1%, top 19.5% | r13 |
| scan chains | <= 2,500 flops | tile 1,505; shift simulation passes on every chain of the routed tile, `spectral` and top (33 chains) | r12, CI |
| clock insertion | balanced at the registers | mean arrival at every partition's registers and the top's within 32 ps (907.5 to 939.4 ps slow) and 18 ps (513.7 to 531.1 ps fast), flat timing | r13 |
| static IR drop | <= 3% (1% a partition, 2% at the top) | `obj_tile` 0.71% (base), 0.78% (revision); `spectral` 0.89%; top 7.69% on VDD at `spectral`'s supply pins (top-s4) | r13 |
| coverage | 90% of lines and branches | `obj_tile` 96.5% / 100%, `spectral` 99.8% / 98.4%, top 98.9% / 98.5% | r12, r13 |
| size | about 310,000 cells, 92 SRAMs | 237,489 cells synthesized at LANES = 4 (tile 25,401 x 4, `spectral` 97,763, top 38,122); 92 SRAMs | r11 |
| sign-off | SIGNOFF PASS at every level, both outlines | `obj_tile` PASS in both outlines; see below | r12, r13 |

## What is closed and what is open

The design is **not signed off**. The figures here are from run r13 unless
named otherwise.

Closed:

- The specification with its review table, the reference model, the RTL at
  LANES = 4, the Murphi models, the testbench and its coverage, the flow
  from synthesis to GDS, the scan shift simulation, the four-state reset
  check, the revision pin check and the flat timing script.
- `obj_tile`, base outline: `SIGNOFF PASS obj_tile-base: 27 passed`
  (tile-base6, r12), on the layout that the flow now rebuilds byte for byte
  from a clean checkout (its GDS differs only in the time stamps that the
  flow no longer writes).
- `obj_tile`, revised outline: `SIGNOFF PASS obj_tile-revision: 27 passed`
  (tile-rev2).
- Layouts repeat: every stage sets its corners itself, so a clean checkout
  rebuilds the signed-off tile exactly. In r12 it did not, because make
  handed the later stages' corners on to a placement reached through them.
- The top routes to GDS with no overflow and no router violation, and
  meets setup and hold in the flow. The partitions' abstracts had drawn
  their obstructions 23 nm past their pin edges, which had cost 5,160
  violations at the pins. A clean CI build (commit 54377b6) repeats the
  layout, passes the scan shift of all 33 chains and proves the final
  netlist equal to the RTL.

Open (every miss is in `signoff/pending` with its figure):

- `spectral`, base outline: its whole sign-off run spectral-base4 passes
  25 checks, the drop (0.89%), DRC, LVS, gate-level runs and mutants among
  them, and misses setup by 4.8 ps on 10 exit-wave inputs (in r12 by
  11.8 ps on 57). Its ir item failed only on a pending row that the run had
  made stale, which is now gone.
- The top, base outline: it meets setup and hold in the flow, and a clean
  CI build repeats its layout. Sign-off's timing (top-s4) reads setup
  -2.1 ps on one `objin_tdata` input and hold -3.7 ps at the fast corner on
  12 `amp_data` inputs that pass straight to `spectral`; flat timing reads
  -2.8 ps into `spectral`. Fed from the planned bumps, the top drops 7.69%
  on VDD against its 2%, worst at `spectral`'s supply pins, so the grid over
  the partitions needs more metal. No whole sign-off run has been made.
- The revised outline: `spectral` reaches GDS with 2 router violations and
  -30.8 ps at 66.3% utilization; the top is placed only. Neither has a
  sign-off run.
- Review finding B3 (drop at the top) stays open, as above. Case R2 is
  settled: the top is timed from the mean clock arrival, which is published
  per corner in `doc/integration.rst` (851.4 ps slow, 549.2 ps fast).
- RTL freeze is not declared: the top's whole sign-off and the revised
  outline's routes may still call for RTL changes.
- `make signoff` (every level and outline in turn) has not been run as a
  whole.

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
