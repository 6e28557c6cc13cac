=================
Integration notes
=================

The engine is delivered as one hard block per outline, with its GDS, LEF,
Liberty views per corner, netlist, SPEF and SDC. This page collects what the
chip integration needs beyond the interface specification. Figures that
depend on a layout are filled in from the release's runs and name the run
that gave them.

Neighbours
==========

The frame pre-processor drives the amplitude and position streams from the
north, and the host fabric the object streams from the south. Both must
clock their interface registers at the engine's mean clock arrival at its
registers, because the port budgets (300 ps north, 330 ps south) are
counted from that arrival and not from the ``clk`` pin. The arrival is
published per corner with each release:

==========  ========  ==================  ======================
clock       corner    flow, arrival (ps)  sign-off, arrival (ps)
==========  ========  ==================  ======================
``clk``     slow      814.0               847.5
``clk``     fast      521.0               552.2
``reg_clk`` slow      376.2               403.4
``reg_clk`` fast      253.9               277.8
==========  ========  ==================  ======================

The flow's figures come from ``make port-latency`` on the routed top in the
base outline (r16). Sign-off's are the clock arrival at the register that
it takes as each port's reference, from its timing run top-t3 on the same
layout. Sign-off extracts the top with OpenROAD's extractor, which gives
the top's long clock nets up to 17% more capacitance than the flow's, so
its arrivals come about 30 ps later. A neighbour should take sign-off's
figures.

The revised outline gives the frame pre-processor a strip 18.9 um deep along
the whole north edge. North pins keep their order and x positions and move
down with the edge. West and south pins do not move. The revised north pin
list is handed to the pre-processor's owner with the release.

Clocks and resets
=================

``clk`` (1.35 GHz) and ``reg_clk`` (200 MHz) are asynchronous. Both enter
on the west edge. ``rst_n`` may be asserted at any time; it is synchronized
inside the engine, and the engine's ready outputs are low from the fifth
``clk`` edge after it falls. ``reg_rst_n`` resets only the register port.
The behaviour of each reset alone is in the interface specification.

Test
====

``scan_en`` and ``test_mode`` are 0 in functional operation. In scan shift
both are 1 and both clocks run at 100 MHz. There are 33 chains, 32 on
``clk`` and one on ``reg_clk``, of at most 2,000 flops each. With
``test_mode`` set, every clock gate is open and the synchronized resets
follow the reset pins.

Power
=====

The engine's grid ends in straps on M7 to M9, and the chip feeds each rail
from bumps 50 um apart, each bump on 16 um of its M9 strap. The static IR
budget of 3% is shared as 2% at the top and 1% inside each partition. Every
SRAM is taken at 3 mW in the analysis.
