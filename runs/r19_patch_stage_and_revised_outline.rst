==================================================
r19: timing patch stage, base top, revised outline
==================================================

Commits 8582ecd to the commit that adds this record. The RTL is that of
a14dfe6, as in r18. Figures are from the flow's stage summaries or from
the sign-off runs named with them; a timing run is ``signoff run ...
--only slack`` (with ``clocks`` where named), a whole run is ``signoff run
... --record``.

Base top
========

Sign-off's timing of the r18 layout (top-base-t1) missed setup by
13.4 ps on ``objout_tready`` into the unload clock gate's enable, and by up
to 9.3 ps on four ``objin_tdata`` inputs. Its clocks check, run in
top-base-t3 on that layout, also failed: 84.4 ps of clock slew at TT on
165 hub register clock pins against 60 ps. The r18 record and pending list
had not named that miss, since the r18 timing run of the base top was
made without ``clocks``.

Three causes, each mended in the flow:

- The hub registers' leaf buffers stood up to tens of um past their loads,
  as at the revised top before r18. The base top now sets
  ``CLOCK_LEAF_CENTRE`` too (9 leaf buffers moved); clock slew 53.5 ps
  (top-base-t4, clocks passes).
- The unload gate is clocked a whole gated branch ahead of the register
  that sets the port budget (224 ps in this flow). Its enable came from an
  OR2 that also drove six other loads 60 um away, reached from
  ``objout_tready`` through two more BUFx12f on a 120 um detour, and in
  r18 through a 25 ps hold buffer on the port's trunk as well. The new
  patch stage (``flow/patch.tcl``, between the holds and the final stage,
  for a level that names gates, margins or a utilization in
  ``flow/flow.mk``) takes hold buffers off such a path onto the branches
  that need them, and gives the gate's enable its own copy of the OR2,
  beside the gate and fed from the port's own buffer.
- Port buffers of 2x drive on 13 to 24 fF wires and delay cells that hold
  no longer needed: the patch stage sizes input port paths to 15 ps in
  its view, keeping the hold of every end behind each changed cell.

Sign-off reads this top's input ports about 14 ps worse for setup and
4 ps worse for hold (fast corner) than the flow, and the patch stage's
two-corner view reads hold a further 3 ps better than the fast corner
alone. The stage's margins stand on those offsets: setup 15 ps, hold 5 ps,
and a setup floor of 20 ps for hold padding. Where the hold repair finds
no room, the stage pads the hold path ahead of its input pin with the most
setup slack (``u_xfer.occupancy[2]``: a BUFx2 at ``_60224_/B``, where one
at the D pin would have taken 32 of its 34 ps of setup slack).

========================  ========================  ==========  ==========  ===========================
timing run                layout                    setup (ps)  hold (ps)   failed
========================  ========================  ==========  ==========  ===========================
top-base-t1 (r18)         r18                       -13.4       +4.0        setup: gate enable, objin
top-base-t3               hold buffer moved,        -6.9        +4.2        setup: objin_tdata[59];
                          ports sized                                       clocks: slew 84.4 ps
top-base-t4               leaf buffers centred      -15.0       -3.0        setup: gate enable; hold:
                                                                            unload_done, 4 ends
top-base-t5               own enable driver         +0.5        -2.0        hold: occupancy, 3 ends
top-base-t6               hold margin 5             +0.6        -2.2        hold: occupancy[2]
top-base-t7, t8           hold path padded          +0.6        +0.9        none
========================  ========================  ==========  ==========  ===========================

A hold margin of 10 in the patch stage added 248 hold buffers and still
left ``occupancy[2]``; it was taken back. The margins at the top are thin
(+0.6 ps setup, +0.9 ps hold).

Revised outline
===============

Tile drop
---------

tile-rev5 failed drop on VSS, 1.101% at ``clkbuf_5_0__f_clk``, a BUFx12f at
the west end of a row beside the SRAMs of bank 4. The tile's M5 pairs stand
5.4 um apart from 0.3 um; the first pair of the three eastern logic columns
falls 0.1 um short of the rows' west ends, so the ground rail there
reaches its first via 5.3 um in, along 18 nm M1 and M2 rails. The revised
tile's pairs now start at 0.6 um, on those rows' first sites (base outline
unchanged). An OpenROAD static analysis of the flow's own (a probe at
10% activity, not a sign-off figure) read 1.30% on VSS at the same buffer
before and 0.89% after. Sign-off: drop 0.95% on VDD and 0.69% on VSS
(tile-rev6, tile-rev7).

tile-rev6 failed only because the pending list still held the drop row,
under which nothing failed; the row was removed and tile-rev7 ran whole:
**SIGNOFF PASS obj_tile-revision: 27 passed** (setup +4.6 ps, hold
+6.4 ps, 121.2 mW).

Spectral
--------

specrev-t1 (r18) missed hold by 0.9 ps at SS on ``amp_data[49]``, and the
layout was at 66.14% against 66%. The patch stage, for this outline:

- repairs hold at both corners to 2 ps; where the repair found no room
  (the amplitude inputs are a port buffer and a short wire, held by the
  floorplan), it takes 16 port buffers from LVT to RVT, lifting the hold on
  them for that swap only;
- sizes cells down, within their kind and threshold, where every output
  keeps over 40 ps of setup slack and hold does not get worse, until the
  utilization is 65.9%: 8,445 cells, 182.7 um2;
- repairs design rules after that pass. Without this step the whole run
  specrev3 failed its electrical check on 211 pins over the cells'
  320 ps of slew at the slow corner (up to 514 ps, behind the smaller
  drivers), and was stopped there; the repair resized 80 cells and added
  16 buffers, and the utilization stayed at 65.90%.

specrev-t2 (before the design-rule repair): setup +12.5 ps, hold +2.9 ps;
65.90% routed, no router violations.

Top
---

The revised top was laid out again on the new tile and ``spectral``
views, with a patch hold margin of 5 ps (no end needed it). toprev-t8:
setup +4.3 ps, hold +6.6 ps (the -3.0 ps on ``pos_valid`` of toprev-t7 is
gone with the new layout), clocks pass.

Laid out once more on ``spectral``'s views after its design-rule repair,
the revised top came out of its stages 25 ps short of setup in this flow
on ``objin_tdata`` inputs, behind BUFx2 port buffers on long wires whose
registers the tree clocks about 200 ps ahead of the port reference. Its
patch stage now also sizes its port paths (30 ps, as its ports stage):
95 cells, +5.1 ps in the stage's view. toprev-t9 then missed setup by
1.9 ps on one end, ``objout_tready`` into ``u_xfer.occupancy[1]``, whose
path carries four hold buffers (an HB2xp67 among them, 50 ps at SS) that
its hold needs: +2.4 ps at FF, the worst hold of the run. The register is
clocked about 110 ps ahead of the port reference, and the window between
the two corners is 4.3 ps wide; no change of the padding's cells fits it.
Its clocks check missed too: 60.9 ps of clock slew at TT against 60 on
six clock pins of ``u_tile2``'s hub registers (toprev-t8 had passed on the
earlier views). The revised top was not run whole.

Whole runs
==========

============  ==========================================================
run           verdict
============  ==========================================================
tile-rev6     FAIL, 26 passed: drop passes (0.95% VDD, 0.69% VSS), and
              the pending row of the drop, under which nothing failed any
              more, failed the run
tile-rev7     **SIGNOFF PASS obj_tile-revision: 27 passed**: setup
              +4.6 ps, hold +6.4 ps, drop 0.95% VDD, 121.2 mW
top-base6     **SIGNOFF PASS epie_engine-base: 29 passed**: setup
              +0.6 ps, hold +0.9 ps, drop 1.90% VDD and 1.48% VSS,
              769.4 mW with tile-base11 and spectral-base10 present, whose
              runs its ``levels`` check took
specrev3      stopped after its electrical check failed (211 pins over
              320 ps of slew at SS)
specrev4      **SIGNOFF PASS spectral-revision: 27 passed**: setup +11.4 ps, hold +1.8 ps, drop 0.79% VDD, 220.0 mW
============  ==========================================================

Excerpts of the reports:

tile-rev7, whole (``--record``), alone on a checkout of 72f2571::

    PASS  ir           2 of 2 items passed, 2236 s
    SIGNOFF PASS obj_tile-revision: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

top-base6, whole (``--record``), alone on a checkout of efa729d::

    PASS  slack        42 of 42 items passed, 365 s
    PASS  clocks       16 of 16 items passed, 1587 s
    PASS  ir           2 of 2 items passed, 2428 s
    SIGNOFF PASS epie_engine-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

specrev4, whole (``--record``), on a checkout of 986b4c8, with the
revised top's layout and toprev-t9 running beside it::

    PASS  slack        36 of 36 items passed, 873 s
    PASS  ir           2 of 2 items passed, 3310 s
    SIGNOFF PASS spectral-revision: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

toprev-t9, ``--only slack,clocks``, on the working tree of 986b4c8 with
the revised top's setup margin of 0b0119e::

    fail setup/func/SS: -0.001932 ns (at least 0), objout_tready to u_xfer.occupancy[1]$_DFF_P_/D; 1 of 22725 endpoints miss
    fail slew/func/TT: 60.863 ps (at most 60), g_tile[2].dn_data_q[42]$_DFF_P_/CLK; 6 of 10700 pins over

The first whole run of the base top stopped at once: sign-off's netlist
reader refused a cell and a net that the patch stage had both named
``_44135__enable``; the net is now ``_44135__enable_y``.

Other checks of the r19 layouts in the working build: the base top's
final netlist is equivalent to the RTL (EQUIVALENT, with ``scan_en`` held
at 0) and its 33 chains shift (scan shift PASS); the flat timing of the
base top in shift holds ``scan_in`` at the partitions' first flops by
83.9 ps at the fast corner, and its worst hold is +5.4 ps (r18 listed
-4.2 ps on ``objout_tdata`` outputs there). The patch stage's switch from
``-sequence size`` to OpenROAD's ``sizeup`` gave another base top
(final.def 022b88e0 against 3ceaf548), so the sizing pass is a hook in
``tools/`` with the tool's own name, and both patched levels rebuild to
the layouts signed off and timed.

CI (``.ci/run`` on a clean clone) was not run on these commits: the whole
runs took the machine, and a whole run beside CI had run out of memory
before (r18). Its new step, ``patch_drc``, which counts the router
violations of a level's patch stage, has not been run, nor seen to fail on
a bad report; the two patch reports of the base top and the revised
``spectral`` hold 0 violations.

Weaknesses found in this run
============================

- The patch stage's margins are offsets between this flow's extraction
  and reference register and sign-off's, read off the runs above; they are
  not derived.
- The patch stage loads both corners, whose port reference reads hold
  about 3 ps better than the fast corner alone and 7 ps better than
  sign-off on the top's ``objout_tready`` paths.
- The area pass resized 8,445 of ``spectral``'s cells on the routed
  database; it only shrinks cells with over 80 ps of setup slack.
- The revised tile's drop on VDD is 0.95% against 1%, at ``up_data[20]``
  at a row's east end in the south-west logic column (a strap pair 3.5 um
  away), now its worst point.
- The base top meets setup by 0.6 ps and hold by 0.9 ps in sign-off.
