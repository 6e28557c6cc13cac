================================================
r10: first clock tree and global route of a tile
================================================

``make cts route LEVEL=obj_tile OUTLINE=base`` on the r09 placement,
4 threads, slow corner. A trial ahead of the full pass, not part of CI.

===================================  =============================
figure                               value
===================================  =============================
tree                                 232 buffers, 7 levels, 4,514 sinks
insertion delay, flops (mean)        297 ps (plan: about 300 ps)
skew, tree builder's report          18.6 ps
clock slew at the flops              27 ps mean, 37 ps max
setup WNS / TNS after the tree       -8.5 / -230 ps (35 port paths)
hold WNS / TNS after the tree        -32.3 / -2,647 ps (164 ends, all from inputs)
global route overflow                43 gcell edges, each with free tracks
setup / hold after global route      -40.6 / -36.8 ps
===================================  =============================

Three findings set the work of the full pass.

Hold at the partition ports cannot be repaired as the budgets stand. With
the 5% derate on a 300 ps tree and no pessimism removal at a port, the data
of an input path must take at least 55 ps for hold and at most 62 ps for
setup, a window of 17 ps. Hold repair inserted buffers and then removed them
again because setup could not pay for them. The port budgets, or the way
the port clock is referenced, must change.

The SRAM clock pins are not yet 50 ps ahead of their flops: most arrive up
to 70 ps after them, and at the fast corner 360 hold misses end at SRAM
inputs. Tapping the SRAM clocks higher in the tree delayed the flops by 40
to 80 ps through the long stubs, so the lead needs its own branch.

Detailed routing stopped at once (DRT-0073): the north SRAM row sits at
y = 119.850 um, which leaves its M4 pins 12 nm off the 48 nm M4 track grid,
so 2,136 pins have no access point. Moved to 119.832 um in a scratch
session, the router went from 3,218 violations to 9 in 9 s. The floorplan
must place that row on the track grid.
