======================================
r20: the revised top, model notes, CI
======================================

Commits from bb951cd on (the record itself came in 1166e29 and was
completed after CI in the commits that follow). The RTL is that of
a14dfe6, as in r18 and r19. Figures are from the flow's stage summaries or
from the sign-off runs named with them; a timing run is ``signoff run ...
--only slack,clocks``, a whole run is ``signoff run ... --record``.

Model notes
===========

The reference model's notes (Model decisions) said that a stop of the host
counts only if it lasts until every position before it is written. Read as
a rule of the engine, that contradicts the engine specification (Positions
and step factors), under which the newest accepted position takes the last
flag once no accepted position waits behind it, however short the stop.
The note now says that the model takes only such long stops, and that a
shorter one follows the specification's rule all the same (bb951cd). No
RTL, bench or model code changed.

Revised top
===========

toprev-t9 (r19) missed two checks on the layout of r19:

- setup -1.9 ps at SS on ``objout_tready`` into ``u_xfer.occupancy[1]``.
  A probe of the same layout and parasitics in OpenSTA at FF, with the
  same constraints, read that end's hold at +7.7 ps (the +2.4 ps of the
  run is ``occupancy[0]``'s). Its path carries four hold buffers, among
  them an RVT HB2xp67 of 50.6 ps at SS and 23.5 ps at FF. The patch stage
  tried only the cell's own threshold (an RVT BUFx2 and HB1xp67, each of
  which took the end's hold under its target), kept the HB2xp67, and
  stopped at +5.6 ps in its view.
- clock slew 60.9 ps at TT against 60 on six hub register clock pins.
  The leaf ``clknet_leaf_215_clk`` (40 registers of ``u_tile2`` and
  ``u_tile3`` in the corridor, 772 to 786 um in x) was driven by a BUFx24
  at 789 um, 10.4 um from its loads' centre and past their east end: 32 ps
  at the near pins, 60.9 ps at the far ones. The clock tree stage moves a
  leaf driver to its loads' centre only beyond 15 um
  (``CLOCK_LEAF_CENTRE``).

Tried first: ``CLOCK_LEAF_CENTRE`` of 5 um for the revised top. The clock
tree stage then moved 19 leaf drivers, every later stage changed, and the
top came out of its patch stage 12.5 ps short of setup in this flow
(-14.0 ps at final, on ``u_xfer.occupancy[3]``, ``[2]`` and
``objout_tlast``), with hold at 0.5 ps. It was taken back without a
sign-off run.

What closed it, both in the patch stage (``flow/patch.tcl``), with the
stages before it unchanged (the patch stage started from -24.9 ps and
+6.4 ps, as in r19):

- ``PATCH_PORT_THRESHOLDS`` (the revised top: ``L``): the port path
  sizing also tries the same masters in the listed faster thresholds,
  after the cell's own. The HB2xp67 on ``occupancy[1]``'s path became an
  LVT one, and the stage read +17.0 ps there (+5.6 before). 98 cells
  changed on port paths (95 in r19); SLVT 32.5%.
- ``PATCH_LEAF_CENTRE`` (the revised top: 5 um): leaf drivers further than
  that from their registers' centre move there on the routed layout,
  ahead of the timing passes, which time them on their old wires until
  the stage routes and extracts at its end. Seven moved, 5.2 to 11.3 um,
  all in the corridor (``clkbuf_leaf_157`` to ``160`` and ``215`` to
  ``217``).

Flow final: setup and hold met (0 ps WNS and TNS), 52,010 cells, 81.98%
of the core (macros included), no router violations after the patch.
The base top and the revised ``spectral``, whose patch stage reran with
the new script, rebuilt to the same layouts (final.def 3ceaf548 and
9355a1e5, the layouts of top-base6 and specrev4).

========================  =======================  ==========  ==========  ============  ======================
timing run                layout                   setup (ps)  hold (ps)   clock slew    failed
========================  =======================  ==========  ==========  ============  ======================
toprev-t9 (r19)           r19                      -1.9        +2.4        60.9 ps       setup; slew, 6 pins
toprev-t10                patch: LVT port cells,   +5.1        +1.4        37.8 ps       pending rows only
                          leaf drivers centred
========================  =======================  ==========  ==========  ============  ======================

toprev-t10, ``--only slack,clocks``, on the working tree of a2e708a::

    FAIL  slack        42 of 43 items passed, 578 s
            fail pending/setup/func/SS: nothing fails under the pending row epie_engine-revision:slack:setup/func/SS: remove the row
    FAIL  clocks       16 of 18 items passed, 1692 s
            fail pending/slew/func/TT: nothing fails under the pending row epie_engine-revision:clocks:slew/func/TT: remove the row
    figures: period_ns=0.7407 setup_slack_ns=0.005062 hold_slack_ns=0.001419

Its worst setup end is now the unload gate's enable (``objout_tready`` to
``u_xfer.u_out_gate.u_icg/ENA``, +5.1 ps), its worst hold
``objout_tready`` into ``u_xfer.occupancy[0]`` at FF (+1.4 ps). The
slack, clock slew and levels rows of the revised top left the pending
list (4a681d9).

In the working build, on this layout: the final netlist is equivalent to
the RTL (EQUIVALENT with ``scan_en`` held at 0) and all 33 chains shift
(scan shift PASS).

Whole run
=========

toprev6, whole (``--record``), the only whole run at the time, on a
checkout of 4a681d9 (CI's clean clone ran its last minutes beside it),
with tile-rev7 and specrev4 present::

    PASS  slack        42 of 42 items passed, 372 s
    PASS  clocks       16 of 16 items passed, 1286 s
    PASS  ir           2 of 2 items passed, 1940 s
    PASS  drc          3 of 3 items passed, 4182 s
    PASS  levels       2 of 2 items passed, 0 s
    SIGNOFF PASS epie_engine-revision: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

**SIGNOFF PASS epie_engine-revision: 29 passed**: setup +5.1 ps, hold
+1.4 ps, clock slew 37.8 ps, drop 1.80% on VDD (at
``port_clock_buffer_21``) and 1.32% on VSS against 2%, 769.3 mW with the
four tiles' and ``spectral``'s power from their own runs. The drop that
r19 left unmeasured is in, and its pending row left the list. With this
run both outlines are signed off at every level.

The flow's and sign-off's clock arrivals at the revised top's registers
are now in the integration notes, beside the base outline's.

CI
==

``.ci/run`` on a clean clone of a2e708a with an empty HOME: exit 0,
3,614 s of steps, no step failed (60 min in all; toprev-t10 ran beside
its first half, and toprev6 beside its last minutes). Again on a clean
clone of 21203a1, which changes only comments in the flow after toprev6
(the three patched layouts rebuilt in the working build to the GDS of
top-base6, specrev4 and toprev6), alone: exit 0, 3,706 s of steps, no
step failed, and the clone's base top came out with the final.def of
top-base6 (3ceaf548). Once more on a clean clone of 5e05cc7, after the
clock leaf procedure was shared, alone: exit 0, 2,655 s of steps, no step
failed, and the clone's base tile, ``spectral`` and top came out with the
final.def of tile-base11, spectral-base10 and top-base6. The later
commits change documents only.

CI's ``patch_drc`` step (``scripts/ci_flow.sh``) had not been seen to fail.
Its function and the two it calls were run from an export of bb951cd on
hand-made reports: a clean report passed, a report with one violation
and no pending row failed, a missing report failed, and a level without a
patch stage passed::

    clean report: status 0 (0 violations)
    one violation: status 1 (1 violations)
    no report build/epie_engine/revision/patch_drc.rpt
    no report: status 1 (1 violations)
    no patch stage: status 0 (no patch stage)

(The third call's note is left from the second; in CI each step starts
with an empty note.)

Weaknesses found in this run
============================

- The revised top meets setup by 5.1 ps and hold by 1.4 ps in sign-off,
  the base top by 0.6 and 0.9 ps.
- A change to the clock tree stage's leaf limit moved every later stage,
  and the top's objout_tready paths came out 14 ps short: these paths'
  closure depends on where the tree lands, not on a margin.
- The patch stage's leaf move and its threshold list are per-level
  settings read off one run each (toprev-t9).
- The leaf move is judged on distance, not on the slew that sign-off
  measures at TT, which the flow's two corners do not load.
- ``centre_leaf_drivers`` in the patch stage had first copied the clock
  tree stage's loop over the leaves held in one region; both now call
  ``region_leaves`` (``flow/clock_leaves.tcl``). Every level's clock tree
  stage and the three patched levels reran on that change and gave the
  same ``cts.odb``, ``final.def`` and ``final.gds`` at all six
  level-outlines.
