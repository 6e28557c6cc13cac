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

===========  ========  ========  ==================  ======================
clock        outline   corner    flow, arrival (ps)  sign-off, arrival (ps)
===========  ========  ========  ==================  ======================
``clk``      base      slow      887.9               997.6
``clk``      base      fast      570.2               576.1
``reg_clk``  base      slow      219.9               not read
``reg_clk``  base      fast      141.4               not read
``clk``      revision  slow      914.0               1,036.2
``clk``      revision  fast      595.7               609.4
``reg_clk``  revision  slow      270.7               not read
``reg_clk``  revision  fast      169.9               not read
===========  ========  ========  ==================  ======================

The flow's figures come from ``make port-latency`` on the routed top of
each outline (base r19, revision r20). Sign-off's are the clock arrival,
with its derate, at the register that it takes as the ``clk`` ports'
reference, from its whole runs on the same layouts (top-base6,
toprev6); those runs' reports give no ``reg_clk`` port path. Sign-off
extracts the top with OpenROAD's extractor, which gives the top's long
clock nets more capacitance than the flow's, so its arrivals come later. A neighbour should take sign-off's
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
follow the reset pins. In shift, ``scan_in`` may change at the engine's
mean clock arrival, the reference of the stream ports, and no earlier: the
partitions take their scan inputs with no hold margin outside their pins,
and the flat timing of the base top holds each chain's first flop by
83.9 ps from there at the fast corner (r19).

Power
=====

The engine's grid ends in straps on M7 to M9, and the chip feeds each rail
from bumps 50 um apart, each bump on 16 um of its M9 strap. The static IR
budget of 3% is shared as 2% at the top and 1% inside each partition. Every
SRAM is taken at 3 mW in the analysis.
