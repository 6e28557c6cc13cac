=====================================================
r14: port references after extraction, the top's grid
=====================================================

Commits 4e11e08 to the commit that adds this record (LANES = 4). Figures
are from the flow's stage summaries or from the sign-off runs named with
them. The RTL is that of c7d30ca; it did not change in this record.

Port budgets read again after extraction
========================================

Port budgets count from the register nearest the mean clock arrival, and
the constraints choose that register when they are read. Every stage read
them when it opened its database, before the parasitics, so the choice was
made on estimated wires. Sign-off reads the parasitics first. In
``spectral`` the flow's register was clocked at 374.4 ps and sign-off's at
384.0 ps (slow corner, late arrival); the exit-wave inputs, which the flow
met, missed by 4.8 ps in sign-off (spectral-base4).

The constraints are now read again after each extraction, and the
parasitics once more after them, so that a port load set by the
constraints is timed. The flow's register then came at 377.5 ps, and
sign-off's timing of the new layout read -0.3 ps on one exit-wave input
(spectral-t5). The rest of the gap is the choice among registers close to
the mean, whose late arrivals differ by a few ps between the two
extractions.

Two more changes closed ``spectral``:

- The repairs of the single-corner stages no longer use the delay cells
  (HB*). Setup repair had made an HB1xp67 the only buffer at
  ``ew_data[86]`` (57 ps at the slow corner, where a buffer takes about
  20); that input now meets by 32.5 ps in the flow instead of 5.1.
- The ports stage repairs setup to a margin per level, 10 ps in
  ``spectral`` (5 ps elsewhere). The repair reached 5.1 ps, the final
  stage reads 6.4 ps.

Whole run spectral-base6::

  PASS  slack        36 of 36 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  SIGNOFF PASS spectral-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

with setup +1.5 ps, hold +2.5 ps and 217.8 mW. The tile was rebuilt with
the same flow and passes again (tile-base8, 28 passed, setup +6.3 ps, hold
+9.5 ps, 121.1 mW); its layout changed (34,369 cells), so tile-base6 no
longer applies. Rebuilding the tile after the delay-cell and margin
changes gave its DEF and GDS byte for byte.

The top's supply grid
=====================

Sign-off's drop analysis of the top (top-s4) read 7.69% at ``spectral``'s
supply pins. Its current files show how: a block's power is fed in at the
centre of each shape of its supply pin, and the abstract wrote each M6
strap as one shape 410 um long (with two 32 nm stubs at its ends), so
``spectral``'s 218 mW entered the top's grid at the middle and the ends of
its straps. The tiles had no power in that run, since their own run was on
an older GDS.

The abstract now writes each supply strap as pieces 5.4 um long, the pitch
of the block's M5 straps through which its cells draw the current; the
pieces cover the same metal. The top's M8 and M9 pairs went from every
25 um and 50 um to every 10 um; M8 and M9 carry no signals at the top.
OpenROAD's solver on the routed top, fed at sign-off's bump points with the
instance powers of top-s4 and 121 mW for each tile, read:

====================================  ===============  =========
supply pin shapes                     M8 / M9 pairs    drop
====================================  ===============  =========
one per strap                         10 um / 10 um    4.06%
pieces of 5.4 um                      25 um / 50 um    2.53%
pieces of 5.4 um                      10 um / 10 um    1.22%
====================================  ===============  =========

A first set of these runs gave the east tiles 17%: its feed points were
boxes 2 nm tall, and the solver joined only those that met one of its
nodes. The figures above are from boxes of 1.6 um, as sign-off's.

The top's timing
================

The top's own extraction gives its long clock nets up to 17% less
capacitance than OpenROAD's extraction, which sign-off uses: on the same
layout the top's reference register was clocked at 895.7 ps in the flow and
at 945.1 ps in sign-off (slow corner, late). Read with sign-off's SPEF, the
flow's timer gives sign-off's delays, so the difference is the extraction.

Every miss of sign-off's timing at the top is on an input port (timing run
top-t6 of the layout that the whole run below signed off)::

  fail setup/func/SS: -0.010971 ns, objout_tready to u_xfer.objout_tdata[44]; 41 of 22588 endpoints miss, by 0.152 ns in all
  fail hold/func/FF: -0.000362 ns, amp_data[4] to u_spectral/amp_data[4]; 1 of 22619 endpoints miss

The 41 are 20 ``amp_data`` and ``amp_valid`` inputs into ``spectral``, 15
``objin_tdata`` and 3 ``pos_data`` port registers and 2 ``objout_tdata``
registers behind ``objout_tready``. An input path gets no credit for the
clock path that its reference register shares with the capture register,
so it pays the 5% derate on both whole paths: about 100 ps at the slow
corner with the top's 910 ps of insertion, and 55 ps at the fast one. The
``amp_data`` paths miss setup and hold at once (-8.8 ps setup, -0.4 ps
hold), so no padding can close them. Each tile and spectral crossing meets
in flat timing except into ``spectral`` (-8.0 ps, 21 endpoints; hold
+7.9 ps).

Tried and not kept:

- The single-corner repairs at the top. The slow corner took the delay cells
  off the ``amp_data`` paths, the fast corner, blind to setup, padded them
  again, and the final stage read -62 ps (-99 ps with delay cells as the
  padding) where the two-corner ECO had left -7.0 ps.
- OpenROAD's extraction in the top's stages from the ECO on, run on the
  routed DEF (31 s a run). Its figures matched sign-off's to 1 ps on the
  worst path, but the ECO then ended at -23.4 ps and the single-corner
  stages after it at -57.7 ps, again on ``amp_data``.

What would close them is not in the layout: a register stage on the
amplitude stream in the hub (an RTL change), later clocks on the top's input
port registers, or a shallower top tree. None was made in this record.

The revised outline
===================

Rebuilt with this flow, the revised tile meets setup and hold in the flow
(61.2% utilization). ``spectral`` reaches GDS at -32.9 ps, 66.3%
utilization and 2 router violations (Lef58EolKeepOut on M2 at one flop),
its misses on ports: ``scan_out[7]`` in the functional mode, exit-wave and
difference registers. The revised top routes with no router violation and
meets setup and hold in the flow; sign-off's timing of it (toprev-t1) reads
setup -4.2 ps on 22 ``amp_data`` inputs and a minimum period of
``spectral``'s view 24.6 ps over the clock's.

Whole sign-off runs of this record
==================================

================  ======================================================================
run               verdict
================  ======================================================================
tile-base8        SIGNOFF PASS obj_tile-base: 28 passed
spectral-base6    SIGNOFF PASS spectral-base: 28 passed
tile-rev3         SIGNOFF PASS obj_tile-revision: 27 passed
top-base1         SIGNOFF FAIL, 25 passed; failed structure, crossings, ir, record; open slack
spectral-rev1     SIGNOFF FAIL, 25 passed; failed routing, slack, record
================  ======================================================================

top-base1 passed DRC, LVS, equivalence, gate-level runs, mutants, levels,
clocks, electrical and the drop (1.72% VDD, 1.53% VSS). Its structure and
crossings failures were the configuration's: 33 inputs that the
specification leaves unused and 937 crossings without entries, now listed
(``--only crossings,structure`` run top-cx1 passes). Its ir items failed
only on pending rows that the run made stale, now removed, and its record
item asks for a run with ``--record``, not made. spectral-rev1 misses setup
by 30.8 ps on 35 exit-wave input paths and has 3 router violations at one
flop's pin. The revised top had no whole run.

A clean clone of commit 9db5daf with an empty HOME passed ``.ci/run``
(exit 0, 1,378 s) and gave the base outline's three DEFs and the tile's GDS
byte for byte as the working build.

runs/signoff.csv holds the figures of runs made with ``--record`` only: its
``obj_tile-revision`` rows are tile-rev3's, while its ``obj_tile-base`` and
``spectral-base`` rows are of the earlier recorded runs, since tile-base8 and
spectral-base6 ran without it. The top has no row yet.
