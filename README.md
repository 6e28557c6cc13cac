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

Figures come from runs r16 and r17 (commits e49a509 to the commit that
adds `runs/r17_top_signoff_and_revised_ports.rst`) unless the last column
names another. The partitions' layouts are those of r16, rebuilt unchanged
in r17. A figure from the flow is the flow's own extraction at the slow
corner alone; a sign-off figure is from the `signoff` command's run named
there. The RTL is frozen at commit e49a509.

| target | requirement | measured | run |
|---|---|---|---|
| core clock, slow corner (SS, 0.63 V, 100 C, 5% OCV, 22 ps setup uncertainty) | no negative slack at sign-off | `obj_tile` base +6.3 ps (tile-base9), revision +7.0 ps (tile-rev4); `spectral` base +1.5 ps (spectral-base8), revision +4.8 ps (specrev-4); top base +17.8 ps (top-base5), revision +0.5 ps (toprev-5); flat across the hierarchy +9.3 ps (`make flat-timing`, base layouts) | r16, r17 |
| hold, all corners (8 ps uncertainty) | no negative slack | `obj_tile` +9.5 ps (tile-base9, tile-rev4); `spectral` +2.5 ps (spectral-base8), revision +2.1 ps (specrev-4); top base +3.5 ps (top-base5), revision +1.1 ps (toprev-5); flat +9.7 ps at the fast corner | r16, r17 |
| throughput | cycles a position x lanes <= 16,384 | 4,096 x 4 = 16,384 | bench `workload` |
| release latency (requirement 5) | <= 16 cycles | 13 | bench `overlap_chain` |
| utilization, base outline | 60% a partition | routed: `obj_tile` 55.2% (macro-limited), `spectral` 59.3% | r16 |
| utilization, revised outline | <= 66% | routed: `obj_tile` 61.2%; `spectral` 65.55% | r16 |
| channels between partitions | <= 12 um | 12 um | floorplan check |
| SLVT share | <= 35% of cells | routed: `obj_tile` 32.8% (base), 33.0% (revision); `spectral` 31.0%, 32.9%; top 27.5%, 29.2% | r16, r17 |
| scan chains | <= 2,500 flops | tile 1,505; shift simulation passes on every chain of the routed tile, `spectral` and top (33 chains) | r12, CI |
| clock insertion | balanced at the registers | top's mean arrival 814.0 ps (flow) and 847.5 ps (sign-off's reference register) at the slow corner, its 215 stream input registers 45 to 117 ps ahead on purpose; skew at a partition's registers 19.6 ps (tile), 28.4 ps (`spectral`) | r14, r16 |
| static IR drop | <= 3% (1% a partition, 2% at the top) | `obj_tile` 0.71%; `spectral` 0.89%; top base 1.74% on VDD, 1.45% on VSS (top-base5); top revision unmeasured: toprev-5 read 1.80% / 1.55% without the tiles' power, about 37% of the block's current | r14 to r17 |
| coverage | 90% of lines and branches | `obj_tile` 96.5% / 100%, `spectral` 99.8% / 98.4%, top passes (top-base5) | r12, r17 |
| size | about 310,000 cells, 92 SRAMs | 237,499 cells synthesized at LANES = 4 (tile 25,401 x 4, `spectral` 97,763, top 38,132); 92 SRAMs | r11, r16 |
| sign-off | SIGNOFF PASS at every level, both outlines | base outline: `obj_tile` (tile-base9), `spectral` (spectral-base8) and the top (top-base5) PASS on the frozen RTL; revised outline: `obj_tile` (tile-rev4) and `spectral` (specrev-4) PASS, the top FAIL on clock slew and `levels` (toprev-5), see below | r16, r17 |

## What is closed and what is open

The base outline is **signed off** at every level; the revised outline's
partitions pass and its top does not. The figures here are from runs r16
and r17 unless named otherwise.

Closed:

- The specification with its review table, the reference model, the RTL at
  LANES = 4, the Murphi models, the testbench and its coverage, the flow
  from synthesis to GDS, the scan shift simulation, the four-state reset
  check, the revision pin check and the flat timing script.
- RTL freeze at commit e49a509 (r16).
- Base outline, every level, on the frozen RTL, each recorded in
  `runs/signoff.csv`: `SIGNOFF PASS obj_tile-base: 27 passed` (tile-base9),
  `SIGNOFF PASS spectral-base: 27 passed` (spectral-base8) and
  `SIGNOFF PASS epie_engine-base: 29 passed` (top-base5: setup +17.8 ps,
  hold +3.5 ps, drop 1.74% on VDD and 1.45% on VSS, DRC on 725 windows,
  LVS, `levels`). The r17 flow rebuilds all three base layouts byte for
  byte.
- Revised outline, partitions: `SIGNOFF PASS obj_tile-revision: 27 passed`
  (tile-rev4) and `SIGNOFF PASS spectral-revision: 27 passed` (specrev-4,
  65.55% utilization), recorded.
- The revised top's timing: its ports are now repaired one corner at a
  time (r17), and sign-off's timing run toprev-t6 reads setup +0.5 ps and
  hold +1.1 ps, where r16's layout missed setup by 8.7 ps.
- A clean clone of ebc0656 with an empty HOME passes `.ci/run` (exit 0,
  flow 2,977 s) and rebuilds the three base DEFs byte for byte. The later
  commits change documents, a picture, the pending list and
  `runs/signoff.csv`.

Open:

- The revised top: its whole run toprev-5 ended `SIGNOFF FAIL` with 27
  checks passed (DRC, LVS, slack +0.46 ps setup and +1.1 ps hold among
  them). Its drop check passed at 1.80% on VDD and 1.55% on VSS, but
  without the tiles' power: the power of a hardened block comes from its
  own run, and the tile's had been removed, so the figure stands for about
  37% of the block's current and the drop is unmeasured. Clock slew is 82.4 ps at TT
  against 60 on 108 pins of three corridor leaf nets whose buffers stand
  at one end of their loads; and `levels` failed because the tile's
  passing run folder (tile-rev4) had been removed before the top's run.
  Both are in `signoff/pending`, so the revised outline is not signed off.
  Its timing margins are thin.
- The flow reads input ports better than sign-off: it picks a port
  reference register clocked about 8 ps earlier, and its extraction puts
  about 15% less load on long wires (r14, r17). Margins in the ports stage
  stand in for it (5 to 30 ps by level and outline).
- The placement stage gives every port buffer the first region on VDD,
  because it walks the buffer's supply pin (r15). The one-line fix changes
  every level's placement, and with it the signed-off layouts, so it is not
  made; `spectral`'s revision makes its input buffers at the floorplan
  instead.
- Mutant survivors: three of the top's four cannot be caught by any bench
  run; `spectral`'s six and the tile's three have no better test yet
  (tb/README.rst).
- Left in the code as found: the clock tree stage's second choice of taps
  repeats `lead_tap`; the top's `keep_registers` repeats the floorplan's
  `keep_port_registers`; the RTL repeats a `reset_seen` flag in nine
  modules. Each change would rerun every level's layout or void the RTL
  freeze.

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
