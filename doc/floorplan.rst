======================
Floorplan and clocking
======================

The engine is a long, narrow block between the frame pre-processor to the
north and the host fabric to the south. Partitions stand side by side from
west to east above a bus corridor that runs the whole length, and the hub
sits between the western tile pair and ``spectral`` so that every bus to a
tile or to ``spectral`` starts in the hub.

Outline
=======

Coordinates are in um from the die's south-west corner.

================  ======================  =======  ==============================================================================
region            x                       width    contents
================  ======================  =======  ==============================================================================
west strip        0 to 12                 12       register port logic; clock, reset and scan pins
``u_tile0`` (MY)  12 to 252               240      16 SRAMs
``u_tile1`` (MY)  264 to 504              240      16 SRAMs
hub               516 to 580              64       scheduler, crossbars, probe store (4 SRAMs), register file, reset synchronizer
``u_spectral``    592 to 1,002.384        410.4    FFT, modulus replacement, 24 SRAMs
``u_tile2`` (R0)  1,014.384 to 1,254.384  240      16 SRAMs
``u_tile3`` (R0)  1,266.384 to 1,506.384  240      16 SRAMs
================  ======================  =======  ==============================================================================

The base die is 1,506.384 x 236 um (6.4 to 1). The corridor takes the
bottom 28 um over the whole length. Partitions are 204 um tall and stand on
the corridor, with 12 um channels between them.

In the revised outline the frame pre-processor takes a strip of 8% of the
height along the north edge, so the north edge moves down by 18.9 um. Every
partition keeps its x range and loses that height (204 to 185 um), which
raises its utilization by 204 / 185 = 1.103. The base partitions are sized at
59.5% at most, so the revision stays at 65.6%, under the 66% limit. North
pins move down with the edge and keep their order and x positions. West and
south pins do not move.

Partition sizes
===============

The widths come from the synthesis of the current RTL at LANES = 4
(``make synth`` at high effort, slow corner, all three thresholds). We grow the synthesized
standard-cell area by 25% for scan flops, the clock tree and repair, add the
taps and the macros as placed, and size each partition to 59.5% at most in
the base outline.

============  =======  =========  =========  ====  ======  =======  ====  ========
partition     cells    cell area  grown 25%  taps  macros  width    base  revision
============  =======  =========  =========  ====  ======  =======  ====  ========
``obj_tile``  25,401   3,272      4,090      171   22,472  240      54.6  60.2
``spectral``  97,763   12,634     15,792     314   33,708  410.4    59.5  65.6
============  =======  =========  =========  ====  ======  =======  ====  ========

Areas are in um2 and utilization in percent. A tile is limited by its
macros rather than by its cells. Eight SRAMs a row with three 26 um pair
channels and a pin channel of at least 26 um need 237.8 um, so the tile
stays 240 um wide at 54.6%. ``spectral`` needs
(15,792 + 314 + 33,708) / (0.595 x 204) = 410.4 um, which is a whole
number of 48 nm track pitches (M5 and M6), so the tiles east of it keep
their pins on the top's track grid. At LANES = 8 it needed 462.864 um for
140,389 cells.

Corridor and pins
=================

Top signals over a partition can only use M7, which runs north-south in
ASAP7, so every east-west top wire runs in the corridor on M4 and M6 with its
repeaters placed there. West of the hub the corridor carries the buses of two
tiles (about 460 wires), the register port and scan.

A tile's pins are on its south edge at its hub end; the western pair is
mirrored (MY) so that both pairs face the hub. ``spectral`` has its
``ew_``, ``df_`` and ``cfg_`` pins on its south edge at its west end and its
``amp_`` pins on its north edge, under the top's amplitude pins.

The amplitude pins once drove ``spectral``'s own port registers directly.
Those paths pay the 5% derate on the top's clock tree and on the
partition's (about 950 ps at the slow corner), which left a window of setup
and hold that no padding could meet. A register slice in the hub now takes
the stream first. It stands at the north end of the 12 um channel between
the hub and ``spectral``, because the seven rows that ``spectral``'s halo
leaves above it overflowed global route with the slice and its delay cells.

=============================================  =========================
top pins                                       edge
=============================================  =========================
``amp_*``                                      north, above ``spectral``
``pos_*``                                      north, above the hub
``objin_*``, ``objout_*``                      south, at the hub
register port, clocks, resets, scan            west
=============================================  =========================

Partitions
==========

A tile puts its SRAMs in two rows of eight, as four facing pairs per row
with a 26 um pin channel between the macros of a pair. The complex
multipliers stand in those channels next to the macros they serve, and the
band between the rows carries east-west routing. The top row is flipped in y
so that address and clock pins face the band. ``spectral`` does the same with
twelve macros a row and six equal channels of 43.7 um. In the revision the
band shrinks from about 32 to 13 um, so no multiplier may depend on it for
placement.

Partitions route up to M6 and the top up to M7. M8 and M9 carry power only.

Timing budgets
==============

The period is 740.7 ps. Each partition port is registered next to its pin,
and its budget gives 75% of the period to the outside of the port
(555.5 ps), which leaves 185 ps inside for the pin buffer, the wire to the
register and its setup time (Timing constraints, Port budgets). A hop from
a hub register to a tile register must reach the tile's pin within the
outside budget, less the OCV on the clock that the two do not share:

    555.5 - 60 = 495 ps,

where 60 ps is the 5% OCV on about 600 ps of unshared clock. The hub
register's clock-to-output and output buffer take about 60 ps of that. The
farthest tile pin, the last of ``u_tile3``, is 779 um east of the hub's edge
at 580 um. At about 0.39 ps/um on M6 with repeaters that takes 300 ps,
inside the 435 ps left.

The nets at the tiles' ``dn_``, ``up_`` and ``rst_n`` pins, the repeaters
on them and the core reset keep to M4-M7 (``CORRIDOR_LAYERS`` in
``flow/flow.mk``), so every long run takes M4 or M6 and is priced so from
placement on. Left to the platform's mean wire and to any layer, a hop of
720 um to ``u_tile3`` took 14 buffers at about 0.7 ps/um.

The hub's registers of each tile stand in a region of the corridor on its
side of the hub: those of ``u_tile0`` and ``u_tile1`` at 430 to 494 um, and
those of ``u_tile2`` and ``u_tile3`` at 720 to 790 um, past the mouths of
``spectral``'s ``ew_`` and ``df_`` buses (610 to 709 um), where they
overflowed global route. The registers' inputs come from the hub within a
whole period. The placer had stood those of the eastern tiles west of the
hub and some of ``u_tile0``'s under ``spectral``, 200 to 300 um further
from their tiles.

Stream ports are timed from the mean clock arrival at their port registers
(north streams 300 ps, south streams 330 ps, register port 2.5 ns outside).
The neighbours must clock their interface registers at that same arrival,
which is published with each release.

Clocking
========

``clk`` enters at the west edge, runs along the corridor to a root at the
hub and is balanced at the registers, not at the partition pins. Each
partition's insertion delay (about 300 ps) is read from its timing view, and
the hub's registers get the same delay. SRAM clock pins hang on the register
tree about 50 ps ahead of the flops that drive their inputs, so the macros'
50 ps input hold is met by the tree and the read path gains the same time.

``reg_clk`` drives only the register port logic in the west strip and the
synchronizers of the handshake. In the ``shift`` mode ``scan_en`` and
``test_mode`` are 1 and both clocks run at 100 MHz. Each clock domain has
its own scan chains of at most 2,000 flops against the limit of 2,500.

Power
=====

Partitions have M1 and M2 rails and M5 and M6 straps, with supply pins on
M6. The M5 pairs stand 5.4 um apart from 0.3 um. In the revised tile they
start at 0.6 um, on the first sites of the three eastern logic columns'
rows, where a pair from 0.3 um falls 0.1 um short of the rows and the
ground rail runs 5.3 um from a row's end to its first via. The top adds M7 straps over the whole die and M8 and M9 above. The 3%
static drop is shared as 1.0% inside a partition and 2.0% at the top,
because the drops of the two levels add. The top is analysed with each rail
fed from bumps 50 um apart, each bump feeding 16 um of its M9 strap, and
every SRAM is taken at 3 mW.
