==========================================================
r13: repeatable layouts, one corner at a time, partition pins
==========================================================

Commits 3e1961b to the commit that adds this record (LANES = 4). Figures
are from the flow's stage summaries or from the sign-off runs named with
them.

Layouts that rebuild exactly
============================

In r12 a clean checkout placed the tile with 33,583 cells where the
signed-off layout had 33,969, from stage inputs with the same checksums.
The placement logs differed in one way: the working build's placement had
read the fast corner's Liberty as well as the slow one's. make hands a
target's own variables on to its prerequisites, and only the stages from
the clock tree on set ``STAGE_CORNERS``. A placement reached through
``make gds`` therefore loaded two corners, and one made by ``make place``
(as CI does first) loaded one.

Every stage now sets its corners itself, and the value is one of the
stage's hashed inputs. Placing the tile from the clean clone's power grid
with both corners gave the signed-off ``place.odb`` byte for byte, and
rebuilding the tile and ``spectral`` from their floorplans gave every
database and DEF of r12 unchanged. The GDS is now written without time
stamps, so that it repeats too.

Partition pins at the top
=========================

The top's detailed route of r12 left 5,160 violations at the partitions'
pins. The router reached every pin on M5 with a via up to M6 and M7 inside
the pin, which the partition's obstruction covers. The abstract writer had
drawn that obstruction over the bounding box of the grown shapes, 23 nm
past the south edge, so a wire from the corridor met the obstruction before
it met the pin. With the obstructions on M3 and above cut back to the
outline, the top's detailed route ended with 40 violations, all of them
spacing between the 1.6 um supply straps on M8 and M9. The rules ask 1 um
between such wide wires where they run side by side, and the straps now
keep it.

The top's reset ports had a settling limit of two periods that ignored the
capture latency, while the input delay, counted from the register at the
mean arrival, carried 1.1 ns of it. Both ends now keep their latency.

``spectral``: one corner at a time
==================================

The flow's stages load the slow and the fast corner together. The port
budgets then count from the register nearest the mean arrival at both
corners, which in ``spectral`` was clocked 16 ps ahead of the slow
corner's own mean (412.4 against 428.2 ps). That is why the ECO read
+0.7 ps on the exit-wave inputs where sign-off read -11.8 ps. The same
choice made fast-corner hold look worse than sign-off reads it, so the
input paths carried delay cells (55 ps at the slow corner) that sign-off
did not need.

Two stages now follow the ECO. ``ports`` loads the slow corner alone,
takes the hold delay cells off input paths that miss setup, and repairs
setup towards 5 ps and hold. ``holds`` loads the fast corner alone and
repairs hold. The final views and setup figures come from the slow corner.
The tile's layouts in both outlines pass through both stages unchanged.

==============  ====================================================  =============  ==========================
sign-off run    layout                                                flow, slow     sign-off timing
==============  ====================================================  =============  ==========================
spectral-base2  r12, two-corner ECO                                   -15.1 ps       -11.8 ps
slack-s12       the same, delay cells off, setup and hold repaired    -10.5 ps       -4.8 ps, hold -0.8 ps (SS)
slack-box1      exit-wave registers held in the first channel         -0.9 ps        -0.8 ps
spectral-base4  box1 with every input buffered, delay cells cleared   -0.9 ps        -4.8 ps, hold +9.7 ps
==============  ====================================================  =============  ==========================

With the exit-wave registers left to the placer, they stood up to 90 um
from their pins, pulled towards the frame buffers. Held in the first
channel beside the command registers, their own fan-out keeps 130 to 270 ps
of slack and the input paths close to within a picosecond.

What did not pay, and was taken back:

- M5 strap pairs at the start of every row beside an SRAM pin edge, for the
  1.056% drop at a clock leaf buffer there. The via stacks walled in the
  SRAM pins and the ECO ended at -39.2 ps.
- Moving clock buffers out of the row ends that only the rails feed, after
  the tree (145 buffers, -13.6 ps) or on the routed layout (-23.6 ps).
- Moving the cells of failing input paths to their pins on the routed
  layout: 45 to 143 cells moved, -24.5 to -43.4 ps, and once 77 router
  violations. A moved scan flop's chain neighbours stay where they were.
- A higher price of period for the slow corner's repair (30% of area for
  1% in place of 10%): its last steps were taken back all the same.

The whole sign-off run of that layout (spectral-base4) passes 25 checks::

  OPEN  slack        35 of 36 items passed
        fail setup/func/SS: -0.004823 ns (at least 0), ew_data[67] to ew_data_q[67]$_DFF_P_/D; 10 of 39441 endpoints miss, by 0.01549 ns in all
  FAIL  ir           2 of 3 items passed
        fail pending/drop/VDD: nothing fails under the pending row spectral-base:ir:drop/VDD: remove the row
  SIGNOFF FAIL spectral-base (not signed off): 25 passed; failed: ir; open: slack

The drop is now 0.89%, so the pending row for it is gone. The remaining
miss sits on an exit-wave input that the slow corner's hold repair gives a
delay cell: sign-off counts the input budgets from a register about 10 ps
later than the flow (384.0 against 374.4 ps), so it reads that input's
setup worse and its hold better than the flow does. We have not found why
the two pick different registers.

The ports stage also puts a buffer on any input that reaches other logic
(placement's logic rebuilding had folded the buffer of ``amp_valid`` into an
AND2, which sign-off's electrical check failed in spectral-base3), and a
stage with one corner now loads that corner's libraries; before that fix
the holds stage had timed hold at the slow corner. With the fix
``spectral`` reads +10.0 ps of hold at the fast corner alone and the tile
+9.7 ps, and no layout changed.

The top
=======

The top's timing work moved the nets at the tiles' ``dn_``, ``up_`` and
``rst_n`` pins and the core reset to M4-M7 from placement on, kept each
tile's hub registers in a corridor region on its side of the hub, and let
the top's clock tree take BUFx16f and BUFx24. Before, a hop of 720 um to
``u_tile3`` took 14 buffers on every layer at about 0.7 ps/um. The
top's own timing views of the run before the partitions' last changes
read +14.0 ps of setup and -0.74 ps of hold in sign-off's timing.

The single-corner stages did not serve the top. They took 403 delay cells
off its input paths, and sign-off's timing then read setup -49.2 ps and hold
-23.3 ps at the fast corner (top-slack-s2), so at the top those stages only
report.

The working build then ended the top at -39.7 ps in the flow, and
sign-off's timing of it read -60.2 ps on the ``objin_tdata`` inputs
(top-s3), while a clean CI build of the same commit met setup and hold. Its
placement had not been redone when ``spectral``'s timing view changed,
because only the floorplan and the clock tree counted the partitions'
views among their inputs. Every stage now counts them. Rebuilt so, the
working build gives the CI build's layout byte for byte, with no router
violation, and sign-off's timing reads (top-s4)::

  FAIL  slack        39 of 42 items passed
        fail hold/func/FF: -0.003662 ns (at least 0), amp_data[20] to u_spectral/amp_data[20]; 12 of 22619 endpoints miss, by 0.01832 ns in all
        fail setup/func/SS: -0.00208 ns (at least 0), objin_tdata[26] to u_objin_inlet.pin_data[26]$_DFF_P_/D; 1 of 22588 endpoints miss, by 0.00208 ns in all
  PASS  clocks       16 of 16 items passed
  PASS  electrical   13 of 13 items passed

The hold misses are on the amplitude inputs that pass from the north pins
straight to ``spectral``'s pins. That run checked slack, clocks, electrical
and the drop only. Flat timing across the hierarchy (``make flat-timing``)
reads setup -2.8 ps at the slow corner on 13 endpoints into ``spectral`` and
hold +4.4 ps at the fast corner, with the mean clock arrival at every
partition's registers and the top's within 32 ps (907.5 to 939.4 ps slow)
and 18 ps (513.7 to 531.1 ps fast). The top's reset ports meet in sign-off's
timing (``rst_n`` +173 ps, ``reg_rst_n`` +735 ps), and the clean CI build
passes the scan shift of all 33 chains and the equivalence of the final
netlist. No whole sign-off run has been made on the top.

The drop check with the planned bumps (750 feed points a rail, written by
``scripts/bump_sources.py``) fails far over the top's 2%::

  OPEN  ir           0 of 2 items passed
        fail drop/VDD: 7.6864 % (at most 2), 53.8 mV at u_spectral (797.184, 129.466)
        fail drop/VSS: 6.586 % (at most 2), 46.1 mV at u_spectral (796.684, 119.581)

The worst places are ``spectral``'s own supply pins, through which its
218 mW (spectral-base4) come from the top's M7 straps. An earlier run on the
stale layout (top-ir1), made before ``spectral``'s whole run had recorded
that power, read 2.71%, worst in the hub. The top grid above the partitions
needs more metal or more vias into their pins; that is not done.

The revised outline
===================

``obj_tile`` passes its whole sign-off run in the revised outline::

  SIGNOFF PASS obj_tile-revision: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

With the exit-wave registers beside their pins, ``spectral`` in the revised
outline went from -254 ps at global route and 3,645 router violations (r12)
to -49.0 ps at global route and 2 violations, both Lef58EolKeepOut on M2 at
one flop's pin, which the ECO did not clear. It reaches GDS at -30.8 ps and
66.3% utilization, over the 66% limit. That run was made in a second build
folder at commit 9a19f02 (the scripts of this record less the buffer and
delay-cell steps of the ports stage). The revised top is placed only.

Not run or not finished
=======================

- The whole sign-off run of the top, in either outline, and of
  ``spectral`` in the revised outline.
- ``make signoff``, which runs every level and outline in turn.
- The tile's base outline was not signed off again; its DEF is byte for
  byte that of tile-base6, and its GDS differs only in time stamps.
