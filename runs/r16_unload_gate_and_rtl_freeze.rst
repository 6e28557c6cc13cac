=====================================
r16: unload clock gate and RTL freeze
=====================================

Commits e49a509 to the commit that adds this record (LANES = 4). Every
level was rebuilt from a clean build folder on a new machine. The
partitions' base layouts and the revised tile came out byte for byte those
of r14 and r15 (final DEF of the tile 58d129de, MD5), so their figures
stand. Figures are from the flow's stage summaries or from the sign-off
runs named with them.

The unload ready (RTL)
======================

In r15 the top's base outline missed setup by 22.6 ps on 85 endpoints, all
behind ``objout_tready``. The ready steered the load enable of the unload
stage's 128 data registers through three gates and a buffer tree across the
south edge. Their hold needed delay cells on that tree, and setup then
missed. The data registers now take a gated clock (``u_out_gate`` in
``xfer_ctrl``, an ICG whose enable is ``!objout_tvalid || objout_tready``,
held open by ``test_mode``), so the ready drives one enable pin and the
stage's valid, last and occupancy registers. The top synthesizes to 38,132
cells (was 38,283). The bench's 15 items pass, and so does the mutants
check.

=================================  ===================  ====================
top, base outline                  r15 (top-base2)      r16 (top-t3)
=================================  ===================  ====================
flow, final stage, slow corner     -19.9 ps             0.0 ps
sign-off setup, SS                 -22.6 ps, 85 ends    +17.8 ps
sign-off hold, FF                  met                  +3.5 ps
clock slew at one leaf, TT         61.8 ps (60 max)     passes (top-t1)
=================================  ===================  ====================

The slew miss went with the new tree: top-t1 (clocks) passes on a layout
that differs from the final one only by the router fix below.

RTL freeze
==========

The RTL is frozen at commit e49a509. It is the last change that the runs
called for: every other miss of r15 and r16 is in the layout. From here an
RTL change needs a reason from a report, a review finding or a failing
test, and voids every level's sign-off pass, because the sign-off command
holds a partition's pass to the RTL it judged.

Two flow faults found on the way
================================

The top's base route stopped with one edge over capacity, although the
full route after repair had none. The block keeps the congestion markers
of the last route that found congestion, and a route that finds none
writes those old markers into its own report (the router warns of this).
The stage now clears them before the full route, and counts a route that
stores no markers as having no overflow.

Detailed routing then left three end-of-line violations on M2 at one flop
of the probe scaling (``u_probe_scale.shifted[10][13]``), and routing its
net again left them. The detailed route stage now moves each cell named in
a violation four sites along its row (then four back, then eight) and
routes its nets again. Four sites cleared the flop. The partitions'
routes have no violations, and both stages gave them the same databases.

The revised top's drop
======================

toprev-ir2 read 2.005% on VDD at ``port_clock_buffer_17`` and 2.039% on
VSS at ``clkbuf_16_1_0_clk``, against 2%. Away from those spots the hub
read 5 to 10 mV. The VSS spot is two clock buffers one above the other at
a row's west end, which share the rail between their rows. The VDD spot is
four of the input port registers' buffers side by side at the hub's north
end, which had no padding. The clock tree stage now pads those buffers as
the tree's are padded, and moves the upper buffer of each stacked pair
16 sites along its row (``CLOCK_BUFFER_SPREAD``, set for the revised top
only).

==========  ==============  ==============
drop        toprev-ir2      toprev-ir3
==========  ==============  ==============
VDD         2.005%          1.544%
VSS         2.039%          1.411%
==========  ==============  ==============

On the base top the same moves cost setup at the unload ready (-7.2 ps at
``occupancy[4]``) and hold at one amplitude input (-0.7 ps) in top-t2,
and its drop already met with five bump rows, so it is not set there.
The revised top's timing run toprev-t2 misses setup by 2.9 ps on 7
``objin_tdata`` pin registers and hold by 2.0 ps at the fast corner on 4
registers behind ``objout_tready``. Both are in the pending list.

``spectral``, revised outline
=============================

The 26 inputs that missed in specrev-t1 were not clocked early in the flow
(their registers sit 2.3 ps before the mean). The ports stage's hold repair
at the slow corner padded inputs that already met hold: ``amp_data[35]``
went from hold +8.0 ps and setup +34.7 ps to hold +45 ps and setup +0.3 ps
with a 27 ps buffer, and sign-off's reference register, 5.7 ps later than
the flow's, made that -3.6 to -4.5 ps. The same repair downsized
``scan_in[5]``'s port buffer. The revision's floorplan now swaps the scan
flops first and marks each ``amp_data`` pin net, its input buffer and the
buffer's net to the capture register as dont_touch.

Most of the 0.04 points over 66% came from the repair on global-route
wires, which added 650 um2 of cells at a placement density of 0.60 (the
base added 285). The flow now takes a density per outline, and the
revision's is 0.62, where that repair added 40 um2.

======================================  ==================  ==================
``spectral`` revision                   r15 layout          r16 layout
======================================  ==================  ==================
utilization, final                      66.04%              65.55%
router violations                       0                   0
flow, final stage                       -1.0 ps             -2.6 ps (``scan_out[9]``, an output)
sign-off setup / hold                   -4.5 / +9.6 ps      +4.8 / +2.1 ps
======================================  ==================  ==================

These runs were made in a separate build folder from the same commits
(specrev-t1 there is a rebuild of the r15 layout and reads the same
-4.5 ps). specrev-h3 passes slack (36 of 36 items), placement, clocks and
routing. Its DRC was stopped after 59 of 160 windows to free the machine,
so DRC of this layout is not judged. The amplitude inputs hold by only
2.1 ps at the slow corner, and since they are dont_touch the flow cannot pad
them if the tree moves. Tried and not kept: a density of 0.55 (the tree
came out 50 ps longer, -242.5 ps after repair at global route), and the
scan swap at the start of the revision branch (42 router violations, M6
shorts over two frame buffer SRAMs).

Sign-off runs
=============

==============  ==========  ===================================================
run             level       result
==============  ==========  ===================================================
tile-base9      obj_tile    SIGNOFF PASS obj_tile-base: 27 passed (recorded)
                base        setup +6.3 ps, hold +9.5 ps
spectral-base8  spectral    SIGNOFF PASS spectral-base: 27 passed (recorded)
                base        setup +1.5 ps, hold +2.5 ps
top-t1          top base    slack and clocks pass (layout before the router fix)
top-t2          top base    slack fails with the buffer spread (not kept)
top-t3          top base    slack passes: setup +17.8 ps, hold +3.5 ps
toprev-ir2/3    top rev.    drop, before and after the spread
toprev-t2       top rev.    slack: -2.9 ps setup, -2.0 ps hold
toprev-t3       top rev.    slack on spectral's r16 views: -8.7 ps setup, hold met
toprev-ir4      top rev.    drop on spectral's r16 views: 1.67% VDD, 1.51% VSS
==============  ==========  ===================================================

Flat timing
===========

``make flat-timing`` on the r16 base layouts (every level's final netlist
and parasitics, review finding B2) now meets at both corners:

====================================  ==========  ==========
flat timing, base outline             slow        fast
====================================  ==========  ==========
worst setup / hold                    +9.3 ps     +9.7 ps
mean ``clk`` arrival, top             868.3 ps    486.7 ps
mean ``clk`` arrival, partitions      854.7 to    478.2 to
                                      885.0 ps    504.7 ps
====================================  ==========  ==========

In r14 it missed setup by 8.0 ps into ``spectral``.

An earlier whole run of ``spectral``'s base, spectral-base7, was killed by
the kernel for want of memory after 48 minutes (its process held 18 GB
while a CI run and other sign-off runs shared the machine), and was
repeated as spectral-base8. The base top's whole run top-base4 was started
once both partitions had passed. When this record was written, 26 of its
checks had ended and all of them passed, including slack, clocks, LVS,
equivalence, gate-level runs, mutants and the drop; DRC, ``levels`` and the
record had not ended, so no verdict is claimed here.

Mutants
=======

The new RTL gives the mutants check a new draw. It passes with four
survivors. Bit 16 of ``AMP_ERRORS`` was known. A probe store offset mutant
reads X, which the mutant runs' simulator truncates back to the RTL's
index, while the four-state simulator fails ``workload`` on it. The frame
bank 0 and ``job_beta`` mutants are equivalent at the ports. The testbench
notes give the reasoning. No equivalence proof was run for the last two.

Not run
=======

Whole runs of the revised tile, of ``spectral``'s revision and of the
revised top. DRC on the revised top and on ``spectral``'s r16 revision.

The revised top
===============

toprev-t2 and toprev-ir3 judge the revised top built on ``spectral``'s
r15 revision views. Rebuilt on the r16 views, it meets hold and misses
setup by 8.7 ps on 7 ``objin_tdata`` pin registers (toprev-t3), which the
clock tree stage clocks up to 110 ps ahead of the mean: the lead that the
base outline needs for hold is too much for setup here.
