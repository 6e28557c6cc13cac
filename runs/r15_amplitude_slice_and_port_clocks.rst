=================================================
r15: amplitude slice and the top's input clocks
=================================================

Commits 4c2f1ba to the commit that adds this record (LANES = 4). Figures
are from the flow's stage summaries or from the sign-off runs named with
them. The partitions' base layouts and the revised tile are those of r14;
their stages were rerun and came out byte for byte the same.

Why the top's inputs missed
===========================

Every input of the top counts from the mean clock arrival, 0 to 300 ps
(north streams) or 0 to 330 ps (south streams) outside. An input path
gets no credit for the clock path that its reference register shares with
the capture register, so at the slow corner it pays the derate on the whole
tree at both ends, and at the fast corner again for hold. With about 900 ps
of insertion at the top, an ``objin_tdata`` pin register read::

  setup, slow   reference 944.7 ps late, capture 826.6 ps early, path 307 ps   -78.5 ps
  hold, fast    reference 539.6 ps early, capture 611.5 ps late, path 127 ps   +45.7 ps

so the path had to lie between 82 ps at the fast corner and 230 ps at the
slow one. Delay cells take about 2.5 times as long at the slow corner, and
the flow's hold repair overshoots, so the window closed on most inputs.
The ``amp_data`` inputs, which went straight to ``spectral``'s port
registers, were worse: ``spectral``'s own insertion sets a hold time of
about 220 ps at its pin (fast corner), and top-base1 read setup and hold
misses on the same inputs.

Amplitude register slice (RTL)
==============================

A one-beat register slice (valid, last, data) now stands in the hub between
the amplitude pins and ``spectral``. Its ready is combinational from the
slice's valid and ``spectral``'s registered ready, so the stream keeps its
full rate. Every one of the ten bench runs passes. The slice's registers
first stood in the seven rows that ``spectral``'s halo leaves above it, and
global route overflowed on 779 edges there. They now stand at the north end
of the 12 um channel between the hub and ``spectral``, and route cleanly.
Pin regions for the load, unload and position registers were tried in the
same run and dropped: with the load registers in the corridor under the
hub, their inputs missed by 68 ps at global route.

Input registers clocked ahead of the mean
=========================================

The clock tree stage now hangs the registers that an input reaches through
buffers and at most one gate from nets further up the tree, on buffers of
their own (``PORT_REGISTER_LEAD``, 80 ps at the top). The 214 registers
behind the load, position and amplitude inputs came 17 to 102 ps ahead of
the mean, since the tree's levels are about 40 ps apart. Their inputs then
hold without delay cells and meet setup. The sign-off configuration lists
them under ``timing.offset``. The tiles' and ``spectral``'s clock tree
stages reran with this code and gave the same databases.

==============================  =========  ============  =============
final stage, slow corner alone  r14        no lead       lead (r15)
==============================  =========  ============  =============
worst setup                     -7.0 ps    -20.5 ps      -19.9 ps
worst input group               amp_data   objin_tdata   objout_tready
hold, fast corner alone         0          0             0
==============================  =========  ============  =============

What stays open are the registers behind ``objout_tready``: the unload
stage's 128 data registers, its last and valid flags, ``occupancy`` and
``phase``. The ready drives the stage's enable, which fans out to about
130 registers through three gates and a buffer tree. Their hold needs delay
cells, and with them setup misses. Tried and not kept:

- The lead on every register whose shortest input path passes three gates
  or fewer, which took in the unload stage: -36.9 ps at the final stage.
- The single-corner repairs at the top: the ports stage reached -7.5 ps,
  the holds stage then found -14.7 ps of hold at the fast corner and padded
  it with buffers, and the final stage read -62.1 ps.

A clock gate on the unload stage's data registers would leave the ready
one enable pin to drive. That is an RTL change, and it is not made in this
record.

Whole run top-base2::

  FAIL  slack        41 of 44 items passed
        fail setup/func/SS: -0.022631 ns (at least 0), objout_tready to
        u_xfer.objout_tdata[26]$_DFFE_PP_/D; 85 of 22722 endpoints miss
  FAIL  clocks       14 of 16 items passed
        fail slew/func/TT: 61.787 ps (at most 60), g_tile[0].dn_probe_q[36]$_DFF_P_/CLK; 27 of 10699 pins over
        note: 214 listed registers are not held to the mean arrival

Hold now meets at every corner; the two hold rows of the pending list no
longer match anything. top-base2 then stopped in DRC when the disk filled
(its report was not written), and top-base3 repeats it with ``--record``.
It ends::

  SIGNOFF FAIL epie_engine-base (not signed off): 26 passed; failed: levels;
  open: slack, clocks

with DRC, LVS and the drop (1.86% on VDD, 1.32% on VSS from the planned
bumps) passing, and its 17 figures in the run table (``runs/signoff.csv``). The clock slew miss is at one leaf buffer
(``clkbuf_leaf_213_clk``, BUFx24, 39 tile hub registers at the west end of
their region); top-base1's tree had none.

A placement weakness found
==========================

The placement stage gives a port's buffer the region of the cells behind
it, but it walks the buffer's supply pin too, so every port buffer joins
the first region on VDD. In ``spectral`` the exit-wave input buffers stood
in the difference registers' region, 50 um from their pins. At the top the
position input buffers stood 60 um from their pins in the amplitude slice's
region. The fix is one line in the placement stage (skip supply pins), but
it changes every level's placement, and the partitions' signed-off layouts
would need new whole runs, so it is not made here. ``spectral``'s revision
makes its input buffers at the floorplan, in a group without a region,
which the placement stage leaves alone. The same at the top overflowed
global route on two edges at x 593 um, y 12 um, and was dropped.

``spectral``, revised outline
=============================

With its input buffers at their pins, the revision's final stage went from
-32.9 ps to -1.0 ps, its router violations from 2 to 0, and its utilization
from 66.29% to 66.04%. The main build reproduces these figures. The
exit-wave buffers had stood 50 um east of their pins, where the revision's
narrower band (17 um against 36) filled the first channel: ``ew_data[92]``'s
pin net carried 32 fF and 53 ps, against 13.9 fF and 9.5 ps in the base.

Two sign-off runs with ``--only`` were made on that layout, built in a
separate build folder from the same commit. specrev-t1 (slack, clocks)
reads setup -4.5 ps on 26 endpoints and hold +9.6 ps, and its clocks pass.
The misses are ``scan_in[5]`` into an FFT flag's scan input and 25
``amp_data`` inputs, whose capture registers are clocked about 35 ps before
the mean and carry a 27 ps buffer from the ports stage's hold repair.
specrev-t2 (routing, placement, drc) passes. Utilization stays 0.04 points
over the 66% limit. No whole run was made.

The revised top
===============

Rebuilt on those views with the same flow, the revised top meets setup and
hold at the final stage (0 ps worst slack at the slow corner alone), with
its 214 input registers 4 to 110 ps ahead of the mean. The run toprev-1
(every check but DRC and those of the RTL alone, which the base runs
cover) passes slack, clocks, LVS, equivalence, gate-level runs, routing and
the rest. It fails ``levels``: ``spectral``'s revision has not passed a whole
run, and the tile's pass tile-rev3 no longer counts, because sign-off holds
a partition's pass to the RTL it judged and ``rtl/epie_engine.sv`` changed
since. The same holds for tile-base8 and spectral-base6 at the base top, so
every partition needs a new whole run on the present RTL, and its drop check could not run: the bump file served the
base outline, whose top row lies off the revised outline's straps. Each
outline now has its own file of bumps. With them, toprev-ir1 reads 2.11%
on VDD (14.8 mV at a port register clock buffer by the hub's north end)
and 2.07% on VSS, against 2%: the revised outline holds four rows of bumps
where the base holds five, and the hub draws the most current.
