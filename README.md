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

Figures come from run r16 (commits e49a509 to the commit that adds
`runs/r16_unload_gate_and_rtl_freeze.rst`) unless the last column names
another. The partitions' base layouts and the revised tile are those of
r14, rebuilt unchanged in r15 and r16. A figure from the flow is the flow's
own extraction at the slow corner alone; a sign-off figure is from the
`signoff` command's run named there. The RTL is frozen at commit e49a509.

| target | requirement | measured | run |
|---|---|---|---|
| core clock, slow corner (SS, 0.63 V, 100 C, 5% OCV, 22 ps setup uncertainty) | no negative slack at sign-off | `obj_tile` base +6.3 ps (tile-base9), revision +7.0 ps (tile-rev3, before the freeze); `spectral` base +1.5 ps (spectral-base8), revision +4.8 ps (timing run specrev-h3); top base +17.8 ps (top-t3), revision -8.7 ps on 7 `objin_tdata` inputs (toprev-t3); flat across the hierarchy +9.3 ps (`make flat-timing`, base layouts) | r16 |
| hold, all corners (8 ps uncertainty) | no negative slack | `obj_tile` +9.5 ps (tile-base9); `spectral` +2.5 ps (spectral-base8), revision +2.1 ps (specrev-h3); top base +3.5 ps (top-t3), revision +5.9 ps (toprev-t3); flat +9.7 ps at the fast corner | r16 |
| throughput | cycles a position x lanes <= 16,384 | 4,096 x 4 = 16,384 | bench `workload` |
| release latency (requirement 5) | <= 16 cycles | 13 | bench `overlap_chain` |
| utilization, base outline | 60% a partition | routed: `obj_tile` 55.2% (macro-limited), `spectral` 59.3% | r16 |
| utilization, revised outline | <= 66% | routed: `obj_tile` 61.2%; `spectral` 65.55% | r16 |
| channels between partitions | <= 12 um | 12 um | floorplan check |
| SLVT share | <= 35% of cells | routed: `obj_tile` 32.8% (base), 33.0% (revision); `spectral` 31.0%, 32.9%; top 27.5%, 29.3% | r16 |
| scan chains | <= 2,500 flops | tile 1,505; shift simulation passes on every chain of the routed tile, `spectral` and top (33 chains) | r12, CI |
| clock insertion | balanced at the registers | top's mean arrival 814.0 ps (flow) and 847.5 ps (sign-off's reference register) at the slow corner, its 215 stream input registers 45 to 117 ps ahead on purpose; skew at a partition's registers 19.6 ps (tile), 28.4 ps (`spectral`) | r14, r16 |
| static IR drop | <= 3% (1% a partition, 2% at the top) | `obj_tile` 0.71%; `spectral` 0.89%; top base 1.86% on VDD, 1.32% on VSS (top-base3, r15 layout); top revision 1.67% on VDD, 1.51% on VSS (toprev-ir4) | r14 to r16 |
| coverage | 90% of lines and branches | `obj_tile` 96.5% / 100%, `spectral` 99.8% / 98.4%, top passes (top-base3) | r12, r15 |
| size | about 310,000 cells, 92 SRAMs | 237,499 cells synthesized at LANES = 4 (tile 25,401 x 4, `spectral` 97,763, top 38,132); 92 SRAMs | r11, r16 |
| sign-off | SIGNOFF PASS at every level, both outlines | `obj_tile` base (tile-base9) and `spectral` base (spectral-base8) PASS on the frozen RTL; the tops open, see below | r16 |

## What is closed and what is open

The design is **not signed off**. The figures here are from run r16 unless
named otherwise.

Closed:

- The specification with its review table, the reference model, the RTL at
  LANES = 4, the Murphi models, the testbench and its coverage, the flow
  from synthesis to GDS, the scan shift simulation, the four-state reset
  check, the revision pin check and the flat timing script.
- RTL freeze at commit e49a509 (r16). The unload stage's data registers now
  take a gated clock, so `objout_tready` drives one enable pin. That closed
  the top's 85 setup misses behind the ready (-22.6 ps in r15, +17.8 ps in
  top-t3).
- `obj_tile`, base outline: `SIGNOFF PASS obj_tile-base: 27 passed` on the
  frozen RTL (tile-base9, recorded in `runs/signoff.csv`).
- `spectral`, base outline: `SIGNOFF PASS spectral-base: 27 passed` on the
  frozen RTL (spectral-base8, recorded).
- The top, base outline, in sign-off's timing run top-t3: setup +17.8 ps,
  hold +3.5 ps at every corner. The clock slew miss of r15 went with the new
  tree (top-t1).
- The revised top's drop: 1.67% on VDD and 1.51% on VSS (toprev-ir4, on
  `spectral`'s r16 revision), after its clock buffers were kept out of
  each other's rows (2.04% before, toprev-ir2).
- A clean clone with an empty HOME passes `.ci/run` (commit 7eb00d8, exit 0,
  flow 2,895 s) and rebuilds the top's and `spectral`'s base DEFs and the
  tile's GDS byte for byte. The later commits change `spectral`'s revision
  (its floorplan and placement density) and documents.

Open (every miss is in `signoff/pending` with its figure):

- The top, base outline: both partitions pass on the frozen RTL, and the
  top passes sign-off's timing (top-t3), but no whole sign-off run of the
  r16 top had ended at this commit. In the whole run top-base4 on it, all
  26 checks that had ended passed (slack, clocks, LVS, equivalence,
  gate-level runs, mutants, the drop among them); DRC, `levels` and the
  record were still running, so the top is not signed off.
- The revised outline: the tile's pass (tile-rev3) predates the freeze, and
  `spectral`'s revision has never passed a whole run. Its r16 layout passes
  sign-off's slack, placement, clocks and routing (specrev-h3) at 65.55%
  utilization; its DRC was not finished. The revised top, rebuilt on those
  views, meets hold and misses setup by 8.7 ps on 7 `objin_tdata` pin
  registers, which its tree clocks up to 110 ps ahead of the mean
  (toprev-t3). It has had no DRC.
- The placement stage gives every port buffer the first region on VDD, because
  it walks the buffer's supply pin (r15). The one-line fix changes every
  level's placement, and with it the partitions' signed-off layouts, so it
  is not made; `spectral`'s revision makes its input buffers at the
  floorplan instead.
- The flow's extraction of the top gives its long clock nets up to 17% less
  capacitance than sign-off's (r14), so the flow's port clock arrivals are
  about 30 ps early (doc/integration.rst).
- Three of the mutants check's four survivors cannot be caught by any bench
  run (tb/README.rst). One of them, a probe store offset, fails `workload`
  in the four-state simulator but not in the mutant runs' simulator.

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
