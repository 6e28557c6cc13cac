===================================
r02: first placement of every level
===================================

Run at commit 9c4a273 with the plan's outline (die 1,464 x 236 um,
``spectral`` 368 um wide), scan flops swapped and stitched, timing-driven
placement and repair, slow corner with ideal clocks and placement-estimated
wires. ``make place LEVEL=... OUTLINE=base|revision``.

==================  =======  ===========  =========  ===========  ======
level, outline      cells    utilization  WNS (ps)   TNS (ps)     SLVT
==================  =======  ===========  =========  ===========  ======
obj_tile, base      34,577   54.96%       0          0            18.4%
obj_tile, revision  34,606   60.72%       0          0            17.1%
spectral, base      166,172  73.44%       -61.3      -22,954      19.7%
spectral, revision  167,156  80.99%       -63.3      -15,222      19.9%
top, base           53,653   82.5%        0          0            10.3%
top, revision       53,665   81.8%        0          0            11.6%
==================  =======  ===========  =========  ===========  ======

The top's utilization counts the partitions as macros and has no target.
No level has a hold violation at this stage.

``spectral`` does not fit its outline. Repair brings it to about -35 ps, and
legalization in the overfull rows loses the rest. The floorplan check fails
it on utilization in both outlines. The fix is the wider ``spectral`` of the
re-derived floorplan (r01 gives the cell area).

The hub's own cells (8,177 um2 placed) are more than its 64 um strip holds
(about 7,400 um2 free beside the probe store), so hub logic spills into the
corridor, where the routing estimate peaks at about 1.45 times capacity in
the top 1% of tiles. This is a risk for the tile buses and is watched at
global routing.

A first constraint run found that the far tiles' scan chains cannot meet
the 30% port budget across 1.3 mm of corridor in one ``clk`` period. In the
functional mode ``scan_en`` is 0 and no flop takes its SI pin, so the scan
ports are timed for setup in ``shift`` only, and for hold in both modes.

Reruns with unchanged inputs gave identical databases and DEF files.
