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

Figures come from run r18 (commits 4046a5f to the commit that adds
`runs/r18_stop_requests_and_scan_inputs.rst`), in which the RTL's stop
requests were mended and every level and outline was laid out again,
unless the last column names another run. A figure from the flow is the
flow's own extraction; a sign-off figure is from the `signoff` command's
run named there. The RTL is that of commit a14dfe6.

| target | requirement | measured | run |
|---|---|---|---|
| core clock, slow corner (SS, 0.63 V, 100 C, 5% OCV, 22 ps setup uncertainty) | no negative slack at sign-off | `obj_tile` base +6.4 ps (tile-base11), revision +8.2 ps (tile-rev5); `spectral` base +1.3 ps (spectral-base10), revision +12.1 ps (specrev-t1); top base -13.4 ps on `objout_tready` (top-base-t1), revision passes (toprev-t7) | r18 |
| hold, all corners (8 ps uncertainty) | no negative slack | `obj_tile` +10.3 ps (tile-base11, tile-rev5); `spectral` base +7.2 ps, revision -0.9 ps at SS; top base passes (top-base-t1), revision -3.0 ps at FF on `pos_valid` (toprev-t7) | r18 |
| throughput | cycles a position x lanes <= 16,384 | 4,096 x 4 = 16,384 | bench `workload` |
| release latency (requirement 5) | <= 16 cycles | 13 | bench `overlap_chain` |
| utilization, base outline | 60% a partition | routed: `obj_tile` 55.4% (macro-limited), `spectral` 59.9% | r18 |
| utilization, revised outline | <= 66% | routed: `obj_tile` 61.3%; `spectral` 66.14%, over | r18 |
| channels between partitions | <= 12 um | 12 um | floorplan check |
| SLVT share | <= 35% of cells, checked by CI and `make signoff` | routed: `obj_tile` 32.3% (base), 32.9% (revision); `spectral` 32.7%, 33.0%; top 32.9%, 24.5% | r18 |
| scan chains | <= 2,500 flops | tile 1,505; shift simulation and the scan control check pass on every chain of the routed tile, `spectral` and top (33 chains) | CI |
| scan inputs in shift | hold at the partitions' first flops | +77.9 ps, flat timing of the base top at the fast corner | r18 |
| static IR drop | <= 3% (1% a partition, 2% at the top) | `obj_tile` base 0.67% on VSS (tile-base10, same layout), revision 1.101% on VSS, over (tile-rev5); `spectral` base 0.79% on VSS (spectral-base10); the tops have no whole run on the mended RTL | r18 |
| coverage | 90% of lines and branches | passes at every level (tile-base11, spectral-base10, CI) | r18 |
| size | about 310,000 cells, 92 SRAMs | 237,353 cells synthesized at LANES = 4 (tile 25,401 x 4, `spectral` 97,763, top 37,986); 92 SRAMs | r18 |
| sign-off | SIGNOFF PASS at every level, both outlines | base: `obj_tile` PASS (tile-base11), `spectral` PASS (spectral-base10), the top not run whole (its timing misses setup); revision: `obj_tile` FAIL on drop (tile-rev5), `spectral` and the top not run whole | r18 |

## What is closed and what is open

Neither outline is signed off on the mended RTL. The figures here are from
run r18.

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
  (+77.9 ps). The func false paths of the scan ports rest on the scan
  control check.
- `SIGNOFF PASS spectral-base: 27 passed` (spectral-base10: setup
  +1.3 ps, hold +7.2 ps, drop 0.79%, 220.7 mW), recorded.
- `SIGNOFF PASS obj_tile-base: 27 passed` (tile-base11, on the mended
  RTL; the earlier tile-base10 had run before the mends, and the top's
  `levels` check took it as changed since). With spectral-base10, both base
  partitions pass the top's `levels` check (run alone).
- SLVT share held to 35% by CI and `make signoff`; coverage and mutants
  run in CI at every level.

Open:

- Base top: sign-off's timing misses setup by 13.4 ps on `objout_tready`
  into the unload clock gate's enable (top-base-t1), through a 25 ps hold
  buffer that the clock tree stage's hold repair put on the port's shared
  trunk. The fix that r18 points to is an ECO that moves it onto the
  branches that need it.
  It has no whole run on the mended RTL: the first whole run of
  `spectral`'s base (spectral-base9) was killed for memory (19.5 GB) with CI
  beside it, and the time went to its rerun.
- Revised outline: the tile's drop is 1.101% on VSS at a tree buffer at a
  row end (tile-rev5); `spectral` misses hold by 0.9 ps at SS and is at
  66.14% (specrev-t1); the top misses hold by 3.0 ps at FF on `pos_valid`,
  whose pin register is clocked 22 ps after the mean (toprev-t7). Neither
  `spectral`'s revision nor the revised top has a whole run, so the
  revised top's drop with every partition's power is still unmeasured.
  Each is in `signoff/pending`.
- The bench's runs take about 34 s together on a quiet machine, and up to
  89 s on a loaded one, against the 40 s that sign-off asks for.
- The flow reads input ports better than sign-off: it picks a port
  reference register clocked about 8 ps earlier, and its extraction puts
  about 15% less load on long wires (r14, r17). Margins in the ports stage
  stand in for it (5 to 30 ps by level and outline). `spectral` base's
  flow reads -1.8 ps on `df_data[88]`, where sign-off passes.
- Mutant survivors: three of the top's four cannot be caught by any bench
  run; `spectral`'s six and the tile's three have no better test yet
  (tb/README.rst).
- Left in the code as found: the clock tree stage's second choice of taps
  repeats `lead_tap`; the top's `keep_registers` repeats the floorplan's
  `keep_port_registers`; the holds stage's delay-cell walk repeats the
  ports stage's; the RTL repeats a `reset_seen` flag in nine modules.
- CI: `.ci/run` on a clean clone of b397446 with an empty HOME passes
  (exit 0, 3,320 s, no failed step). The later commits change documents
  only.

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
| `make gds abstract LEVEL=obj_tile OUTLINE=base` | clock tree, routing, ECO, the slow and the fast corner's repairs, final views, GDS and the partition's views |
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
