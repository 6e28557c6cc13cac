=======================================================
r12: closing the partitions against the sign-off checks
=======================================================

Commits 23514e0 to the commit that adds this record (LANES = 4). We rebuilt every level
from a clean build folder, ran the whole sign-off on ``obj_tile`` until only
real misses were left, and mended each one at its cause. The figures are
from the sign-off runs named in each section, or from the flow's own
summaries where a stage is named.

Mutants on the RTL as Yosys reads it
====================================

CI's mutant check failed before drawing a single mutant: with no mutant on,
the workload run failed on the RTL as Yosys reads it, with object words off
by one or two LSBs and the probe wrong in every word::

  object beat 15 (column 15, rows 0 to 3): got 0a6c3e9e09b43edc... expected 0a6c3e9f09b43edb...
  ERROR in probe unload: probe: 1024 of 1024 words differ

Swapping one module at a time for its Yosys reading pointed at the frame
buffers, and a random differential run of ``spectral_frame_buffers``
against its Yosys reading showed lanes 1 and 2 of the FFT input as zeros.
Yosys's SystemVerilog reader mishandled a part-select whose offset came
from the column signal through ``lane_sample``. Each column now has its own
constant part-selects. The differential run (20,000 cycles) and the mutant
check at the top pass, with one survivor (``update_start`` stuck at 1 in
the walker), within the bars.

The tile's sign-off misses
==========================

======================  ===========================  ===========================================  ==============================
check                   first run (tile-base)        cause                                        fix
======================  ===========================  ===========================================  ==============================
slack, setup            pass; pending row stale      ECO margin of 10 ps (r11)                     row removed
electrical, slew        scan enable SE pins 342 ps   the enable's tree was built at placement      design-rule repair at every
                        (limit 320)                  only; held constant by case analysis it       stage, with the case analysis
                                                     had no slew in the timer                      lifted meanwhile
ir, static drop         1.61% VDD, 1.46% VSS         four SRAM branch drivers and a trunk          taps already in use cost 30 ps;
                                                     buffer side by side                           drivers move towards their
                                                                                                   SRAM; clock and port buffers
                                                                                                   keep 8 free sites each side
drc, V1.S.2             1,584 in 101 windows         the router's V1 beside the full adders'       adders' M1 and inner V1 become
                                                     inner V1 cuts, 18 nm apart, 23 nm wanted      obstructions in a run-time
                                                                                                   copy of the cell LEF
drc, M4.S.2             260 in 101 windows           the SRAM's LEF view, written into the GDS,    SRAM cells left empty, as in the
                                                     puts each signal pin 24 nm from a supply      stock flow; the kit has no
                                                     stripe                                        layout for them
gatesim                 every run stopped at the     assertions judged state before the first      assertions wait for a reset to
                        first clock edge             reset had acted                               have acted
coverage                the bench did not build      Verilator's line coverage faulted on a ?:     ``span`` written as an if
======================  ===========================  ===========================================  ==============================

The whole run before the padding of port buffers (tile-base5) passed 25
checks. Its drc and record items failed only on pending rows that the run
had made stale, and its static drop was 1.14% on VSS at the port buffers
along the south edge. With those buffers padded, the next whole run passed::

  PASS  ir           2 of 2 items passed, 1089 s
  PASS  gatesim      22 of 22 items passed, 1347 s
  PASS  drc          3 of 3 items passed, 1687 s
  PASS  mutants      2 of 2 items passed, 1765 s
  SIGNOFF PASS obj_tile-base: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures (setup +8.1 ps, hold +9.5 ps, 4,364 um2 of cells, 121 mW) are
in ``runs/signoff.csv``. The drc check ran on 101 of the tile's 504
windows, as the command draws them.

Runs that do not repeat
=======================

A rebuild from a clean clone placed the tile with 33,583 cells, where the
signed-off layout had 33,969, although every input of the placement stage
had the same checksum. Two placements started side by side from the same
floorplan gave 33,583 both times, and so did three rebuilds from clean
clones, which also ended ``spectral`` at -8.7 ps in the flow. The
signed-off layout is the odd one, made in a working build folder, and we
have not found what differed. The clean rebuild's ECO left two
Lef58EolKeepOut violations on M2 at one flop, which taking the net and the
flop's other nets off and routing them again did not clear. That is listed
in ``signoff/pending``.

``spectral``
============

The partition came back from r11 at -39.2 ps after the ECO. Its worst
paths were the exit-wave input ports into their port registers, and one
scan output:

========  =======================================  ==========  ========
run       change                                   WNS (ps)    TNS (ps)
========  =======================================  ==========  ========
r11       ECO without near-miss closing            -39.2       -397
r12a      ECO closes near misses                   -1.9        -2.5
r12b      exit-wave registers held beside pins     -15.3       -168
r12c      70% input budget on ``ew_`` and ``cfg_``  (synthesis  -
                                                   -37.8)
r12d      r12a with ECO rounds, padding, taps      -6.6        -10.7
========  =======================================  ==========  ========

The whole sign-off run of that layout (spectral-base2) passed 25 checks
and failed two::

  FAIL  slack        35 of 36 items passed
        fail setup/func/SS: -0.011779 ns (at least 0), ew_data[76] to ew_data_q[76]$_DFF_P_/D; 57 of 39441 endpoints miss, by 0.2206 ns in all
  FAIL  ir           1 of 2 items passed
        fail drop/VDD: 1.0564 % (at most 1), 7.39 mV at clkbuf_leaf_258_clk (89.1, 25.11)
  SIGNOFF FAIL spectral-base (not signed off): 25 passed; failed: ir, slack

The flow's own extraction read +0.7 ps on those input ports, so sign-off
sees them about 12 ps worse, more than the ECO's 10 ps margin, which the
repair did not reach. Both misses are listed.

In r11 the ECO kept the delay cells of hold padding on the input paths,
because its setup repair left out the closing of near misses. With them,
a plain buffer met setup and hold on the same path. Holding the exit-wave
registers beside their pins crowded the command registers (-15 ps on
``amp_drop`` and ``run``), and the 70% budget changed synthesis's choice of
build, which then missed the clock by 38 ps, so both were taken back. The
remaining miss is listed in ``signoff/pending``.

The top
=======

Global route of the top first overflowed on 9 corridor edges under
``spectral``'s exit-wave pins. Derating M2 less (0.25) and M4 not at all at
the top left one edge one track over, at x 502 um where ``u_tile1``'s pins
drop into the corridor beside the hub's registers for them. A soft
placement blockage at that corner cleared it::

  route: 0 edges over capacity

The detailed route then left 5,160 violations (2,535 shorts, 1,392
Lef58EolKeepOut, 438 cut spacing), nearly all within the x ranges of the
partitions' pins, and the ECO's extraction refuses a layout with shorts.
Setup at global route is -202 ps, on the hub's unload registers
(``u_xfer.objout_tdata``). Both are listed in ``signoff/pending``.

What was not run
================

No whole sign-off has run on the top or on any level of the revised
outline. The revised ``obj_tile`` routes clean and meets timing in the
flow; the revised ``spectral`` reaches -254 ps at global route and leaves
3,645 detailed-route violations.
