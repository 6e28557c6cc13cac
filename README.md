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

Figures come from runs r18 to r20. In r20 (commits from bb951cd on,
recorded in `runs/r20_revised_top.rst`) the timing patch stage closed the
revised top, signed off in toprev6 on commit 4a681d9; r19 (8582ecd to
e9926ff) closed the base top and the revised partitions; the base
partitions' layouts are those of r18. A figure from the flow is the
flow's own extraction; a sign-off figure is from the `signoff` command's
run named there. The RTL is that of commit a14dfe6.

| target | requirement | measured | run |
|---|---|---|---|
| core clock, slow corner (SS, 0.63 V, 100 C, 5% OCV, 22 ps setup uncertainty) | no negative slack at sign-off | `obj_tile` base +6.4 ps (tile-base11), revision +4.6 ps (tile-rev7); `spectral` base +1.3 ps (spectral-base10), revision +11.4 ps (specrev4); top base +0.6 ps (top-base6), revision +5.1 ps (toprev6) | r18 to r20 |
| hold, all corners (8 ps uncertainty) | no negative slack | `obj_tile` base +10.3 ps, revision +6.4 ps; `spectral` base +7.2 ps, revision +1.8 ps; top base +0.9 ps, revision +1.4 ps (same runs) | r18 to r20 |
| throughput | cycles a position x lanes <= 16,384 | 4,096 x 4 = 16,384 | bench `workload` |
| release latency (requirement 5) | <= 16 cycles | 13 | bench `overlap_chain` |
| utilization, base outline | 60% a partition | routed: `obj_tile` 55.4% (macro-limited), `spectral` 59.9% | r18 |
| utilization, revised outline | <= 66% | routed: `obj_tile` 61.0%; `spectral` 65.90% | r19 |
| channels between partitions | <= 12 um | 12 um | floorplan check |
| SLVT share | <= 35% of cells, checked by CI and `make signoff` | routed: `obj_tile` 32.3% (base), 32.1% (revision); `spectral` 32.7%, 33.0%; top 25.6%, 32.5% | r18 to r20 |
| scan chains | <= 2,500 flops | tile 1,505; shift simulation and the scan control check pass on every chain of the routed tile, `spectral` and top (33 chains) | CI |
| scan inputs in shift | hold at the partitions' first flops | +83.9 ps, flat timing of the base top at the fast corner | r19 |
| static IR drop | <= 3% (1% a partition, 2% at the top) | `obj_tile` base 0.67% on VSS (tile-base11), revision 0.95% on VDD (tile-rev7); `spectral` base 0.79% on VSS (spectral-base10), revision 0.79% on VDD (specrev4); top base 1.90% on VDD (top-base6), revision 1.80% on VDD (toprev6), each with its partitions' power | r18 to r20 |
| coverage | 90% of lines and branches | passes at every level (tile-base11, spectral-base10, top-base6, tile-rev7, specrev4, toprev6, CI) | r18 to r20 |
| size | about 310,000 cells, 92 SRAMs | 237,353 cells synthesized at LANES = 4 (tile 25,401 x 4, `spectral` 97,763, top 37,986); 92 SRAMs | r18 |
| sign-off | SIGNOFF PASS at every level, both outlines | base: `obj_tile` PASS (tile-base11), `spectral` PASS (spectral-base10), top PASS (top-base6); revision: `obj_tile` PASS (tile-rev7), `spectral` PASS (specrev4), top PASS (toprev6) | r18 to r20 |

## What is closed and what is open

Both outlines are signed off at every level on the RTL of a14dfe6. The figures here are from runs r18 to r20.

Closed:

- The specification with its review table, the reference model, the RTL at
  LANES = 4, the Murphi models, the testbench and its coverage, the flow
  from synthesis to GDS, the scan shift simulation and scan control check,
  the four-state reset check, the revision pin check and the flat timing
  script.
- The stop requests at the ports (r18): positions accepted before
  CTRL.RUN is cleared finish, the newest one finishes when RUN is clear or
  a transfer is requested, and a stopped unload holds its beat until it is
  taken. Each has a bench run that fails on the earlier RTL.
- The partitions take `scan_in` with no hold margin outside their pins, as
  the top gives none, and the flat timing of the base top holds it
  (+83.9 ps). The func false paths of the scan ports rest on the scan
  control check.
- Base outline: `SIGNOFF PASS epie_engine-base: 29 passed` (top-base6:
  setup +0.6 ps, hold +0.9 ps, drop 1.90% on VDD and 1.48% on VSS with
  both base partitions' power, 769.4 mW), over `SIGNOFF PASS
  obj_tile-base: 27 passed` (tile-base11) and `SIGNOFF PASS spectral-base:
  27 passed` (spectral-base10), which its `levels` check took. A timing
  patch stage after the holds stage closed the top (r19): the unload
  clock gate's enable has its own driver, port paths are sized, and hold
  is padded where the repair found no room; the hub's clock leaf buffers
  stand in their registers' region (clock slew 84 ps before, 53.5 ps
  after).
- Revised outline: `SIGNOFF PASS obj_tile-revision: 27 passed`
  (tile-rev7: drop 0.95% on VDD and 0.69% on VSS, after the M5 pairs moved
  onto the rows' first sites), and `SIGNOFF PASS spectral-revision: 27
  passed` (specrev4: setup +11.4 ps, hold +1.8 ps, drop 0.79% on VDD,
  220.0 mW, 65.90% routed), closed by the patch stage's hold repair at
  both corners and its area and design-rule passes. The revised top:
  `SIGNOFF PASS epie_engine-revision: 29 passed` (toprev6: setup
  +5.1 ps, hold +1.4 ps, drop 1.80% on VDD and 1.32% on VSS with every
  partition's power, 769.3 mW), over tile-rev7 and specrev4, which its
  `levels` check took. Its patch stage (r20) gives port paths LVT masters
  of their buffers and delay cells where RVT ones leave an end short, and
  moves clock leaf drivers that stand over 5 um from their registers'
  centre there (clock slew 60.9 ps before, 37.8 ps after).
- The reference model's notes on stops of the host agree with the engine
  specification (r20).
- SLVT share held to 35% by CI and `make signoff`; coverage and mutants
  run in CI at every level.

Open:

- The bench's runs take 82 s together under sign-off's load, against the
  40 s that sign-off asks for (top-base6), and about 34 s on a quiet
  machine.
- The flow reads input ports better than sign-off: it picks a port
  reference register clocked earlier, and its extraction puts about 15%
  less load on long wires (r14, r17). Margins in the ports and patch
  stages stand in for it (r19 names them). `spectral` base's flow reads
  -1.8 ps on `df_data[88]`, where sign-off passes. The base top passes
  sign-off by 0.6 ps of setup and 0.9 ps of hold, the revised top by
  5.1 and 1.4 ps, both on `objout_tready`'s paths, whose closure at the
  revised top moved with where the clock tree landed (r20); the revised
  tile's drop on VDD is 0.95% against 1%.
- Mutant survivors: three of the top's four cannot be caught by any bench
  run; `spectral`'s six and the tile's three have no better test yet
  (tb/README.rst).
- Left in the code as found: the clock tree stage's second choice of taps
  repeats `lead_tap`; the top's `keep_registers` repeats the floorplan's
  `keep_port_registers`; the holds stage's delay-cell walk repeats the
  ports stage's, and the patch stage's port path walks repeat it again;
  the RTL repeats a `reset_seen` flag in nine modules.
- CI: `.ci/run` passes on a clean clone of 5e05cc7 with an empty HOME
  (exit 0, 2,655 s of steps, none failed), and its base tile, `spectral`
  and top rebuild to the signed-off layouts (final.def as in tile-base11,
  spectral-base10 and top-base6); the later commits change documents
  only. Its `patch_drc` step was seen to fail on a report
  with a violation and on a missing report, run by hand on made-up reports
  (r20); no CI step runs that self-test.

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
| `bash .ci/run` | the test command: model self-tests, sign-off's lock, design, bench, coverage and mutant checks at every level; the flow through detailed routing in the base outline (as far as a level goes) and through placement in the revision, with floorplan checks, early sign-off, router DRC, slack against `signoff/pending`, scan shift and equivalence |
| `make sim TEST=workload` | one bench run in the four-state simulator |
| `make model-test` | reference model self-tests |
| `make cases` | regenerate `tests/cases/` from the model |
| `make model` | Murphi models of the scheduler (not in CI) |
| `make place LEVEL=obj_tile OUTLINE=base` | synthesis and the flow through placement of one level |
| `make gds abstract LEVEL=obj_tile OUTLINE=base` | clock tree, routing, ECO, the slow and the fast corner's repairs, a level's timing patch, final views, GDS and the partition's views |
| `make doc-images` | the layout pictures in `doc/images/` |
| `make port-latency LEVEL=epie_engine OUTLINE=base` | mean clock arrival at the registers, slow and fast corner |
| `make flat-timing OUTLINE=base CORNER=slow` | setup across the hierarchy (`CORNER=fast`: hold, `MODE=shift`: the scan mode, with the scan inputs' hold), from every level's final netlist and parasitics |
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
