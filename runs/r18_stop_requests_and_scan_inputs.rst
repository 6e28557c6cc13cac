==========================================================
r18: stop requests at the ports, scan inputs, every layout
==========================================================

Commits 4046a5f to the commit that adds this record. Every level and
outline was laid out again from an empty build folder, because the RTL, the
partitions' constraints and the placement stage changed. Figures are from
the flow's stage summaries or from the sign-off runs named with them.

RTL: three faults at the ports
==============================

Three requests of the interface specification failed at the ports. Each
has a bench run that fails on the RTL of e49a509 and passes on a14dfe6
(seed 1, in both simulators):

- CTRL.RUN cleared, or a transfer requested, with two positions accepted:
  the newest never issued its I2, because the scheduler opens it only on
  the last flag, on the next position's F1 or for an overlapping head, and
  none can come. STATUS.IDLE never set and the transfer never started. The
  scheduler now gives the newest position the last flag once RUN has been
  clear for two cycles, or a transfer is requested, and no accepted
  position waits behind it, as the hand-over of a dropped last flag already
  did. The model and both Murphi models take such host stops.
- CTRL.RUN cleared with positions in the hub's inlet: the queue input
  popped and dropped them while RUN was clear, so positions 8 to 10 of ten
  were lost and position 7 waited for ever. Positions that reach the queue
  were accepted with RUN set, and they are now kept whatever RUN is.
- CTRL.UNLOAD cleared with a beat on offer: the flush cleared
  ``objout_tvalid`` without a handshake. The held beat now stays until it
  is taken, and the unload phase ends then.

======================  =====================================================  ==========================
run                     on e49a509                                             on a14dfe6
======================  =====================================================  ==========================
``unload_stop``         objout_tvalid fell before the beat was accepted        1 beat taken, BENCH PASS
``run_clear_inflight``  POSITIONS_DONE 1, IDLE 0, 40,000 cycles after RUN      2 and IDLE set after
                        was cleared                                            1,176 cycles
``transfer_load``       POSITIONS_DONE 1, IDLE 0, 40,000 cycles after LOAD     set after 1,175 cycles
``transfer_unload``     the same after UNLOAD                                  set after 1,176 cycles
``run_clear_queued``    POSITIONS_DONE 6, IDLE 0, 60,000 cycles after RUN      10 and IDLE set
                        was set again
``requests``            the ``unload_stop`` errors, then the first hang        probe and object match the
                                                                               model, BENCH PASS
======================  =====================================================  ==========================

Sign-off allows twelve bench runs, so only ``requests``, which takes all
five steps from one reset, is in the configurations. The bench's runs now
take about 34 s together on a quiet machine (estimated from the cycle
count), and 74 to 89 s on this loaded one, against the 40 s that sign-off
asks for. The Murphi run cycles-positions took 430 s under that load, over
the five-minute limit; it was not timed again on a quiet machine.

Scan inputs of the partitions
=============================

The partitions gave ``scan_in`` a minimum input delay of 5% of the period,
500 ps in shift, which the top cannot promise: it wires ``scan_in`` from
its pins with a minimum of 0. Both partitions now take 0, and sign-off
holds them to it (``input_pct = [0.0, 75.0]``). The revised tile's flow
then padded ``scan_in`` to its first flops (+20.8 ps of hold at the fast
corner). Padded, ``scan_in``'s setup at 75% of the period cost the tile
19 ps in func, where scan_en holds every flop off its SI pin, so the
partitions now drop setup from ``scan_in`` and to ``scan_out`` in func, as
the top does. The same output budget had cost ``spectral`` 1.3 ps on
``scan_out[2]``.

Those false paths rest on a new structural check in the scan tracer: every
SE pin is driven from ``scan_en`` through buffers and an even number of
inverters, ``scan_in`` reaches only SI pins, and at the top each
partition's ``scan_out`` reaches only SI pins, partition ``scan_in`` pins
and the top's ``scan_out``. Its self-test fails each damaged copy (SE tied
off or inverted, ``scan_in`` on a D pin or a gate, a partition's
``scan_out`` on a D pin, a level with no scan flop).

The path from the top's ``scan_in`` pins to a partition's first flop is
timed only in the flat timing, now with a mode. On the base layouts, shift
at the fast corner::

    hold_scan_in_wns_ps 77.9
    hold_wns_ps -4.2        (objout_tdata[32], an output, against the flat mean)

``make signoff`` fails a top whose figure is negative. The revised outline
was not run.

Placement: port buffers in the wrong region
===========================================

``spectral``'s base flow missed setup by 8.3 ps on ``ew_data[114]``. Its
port buffer stood 46 um from the pin, in another port region: the
placement stage gave a port buffer the region of the first cell met on any
of its pins other than the port's, supply pins included. Supply pins are
now skipped. Every level's placement changed with it.

The top's corridor
==================

On the mended RTL both tops kept one (base) and two (revision) global route
edges over capacity after repair, in the corridor under ``spectral``'s
south-west corner (x 592 to 594 um, y 10 to 27 um), where about 700 of the
probe scaler's repair buffers stood. A soft blockage there, as at the hub's
west corner, left none in both outlines.

The revised top's clock leaves
==============================

toprev-5 failed clock slew (82.4 ps against 60) on three leaves of the
tiles' hub registers, whose buffers legalization had left outside the
corridor region. The clock tree stage now puts such a buffer into its
registers' region, at their middle if it stands more than 15 um off
(``CLOCK_LEAF_CENTRE``, revised top only). It moved 10 buffers, and the
clocks check passed in toprev-t7.

SLVT share and CI
=================

``scripts/slvt_share.sh`` fails a stage summary over 35% of cells. CI runs
it on every stage summary that it checks, after a self-test that it fails
35.1% and a missing figure, and ``make signoff`` on every final layout.
Shares now: tile 32.3% and 32.9%, ``spectral`` 32.7% and 33.0%, top
32.9% and 24.5%. CI runs coverage and mutants at every level, the three
levels side by side.

Layouts
=======

===========  ========  =======  ==========  ============  ==========  =========  ========
level        outline   cells    area (um2)  utilization   SLVT        flow WNS   flow hold
===========  ========  =======  ==========  ============  ==========  =========  ========
obj_tile     base      36,287   4,478       55.44%        32.3%       0          0
obj_tile     revision  35,030   4,570       61.28%        32.9%       0          0
spectral     base      115,083  16,051      59.85%        32.7%       -1.8       0
spectral     revision  116,989  16,202      66.14%        33.0%       0          -1.6
epie_engine  base      53,181   8,525       82.74%        32.9%       0          0
epie_engine  revision  53,154   7,864       81.81%        24.5%       0          0
===========  ========  =======  ==========  ============  ==========  =========  ========

Sign-off runs
=============

tile-base10, whole (``--record``)::

    SIGNOFF PASS obj_tile-base: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup +6.4 ps, hold +10.3 ps, 121.2 mW. It ran on a checkout of 7b894d2,
before the RTL mends, so its bench, coverage and mutants ran with the old
hub; the tile's own RTL is the same at both.

tile-rev5, whole (``--record``), on a checkout of 2d87dd4::

    SIGNOFF FAIL obj_tile-revision (not signed off): 26 passed; failed: ir
    fail drop/VSS: 1.101 % (at most 1), 7.71 mV at clkbuf_5_0__f_clk (141.858, 12.96)

The buffer is a BUFx12f of the tree at the west end of its rows, among
bank 4's read registers. Setup +8.2 ps, hold +10.3 ps. While its mutants
ran, its checkout was moved to the next commit for about a minute and
back; the tile's RTL is the same at both.

spectral-base10, whole (``--record``), alone on a checkout of 1155382::

    SIGNOFF PASS spectral-base: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup +1.3 ps, hold +7.2 ps, drop 0.78% on VDD and 0.79% on VSS,
220.7 mW. Its mutants passed with four survivors in this draw.

The top's ``levels`` check alone (top-base-levels) accepts spectral-base10
and not tile-base10::

    fail obj_tile: build/signoff/tile-base10/report.json says PASS, but changed since: rtl/pos_sched.sv, rtl/xfer_ctrl.sv

A partition's run counts the whole bench's RTL. tile-base11, whole
(``--record``), alone on a checkout of 3966134, on the same layout::

    SIGNOFF PASS obj_tile-base: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

with the same figures as tile-base10, and the top's ``levels`` check then
passes both base partitions (top-base-levels2). tile-rev5 is still stale.

Timing alone (``--only slack`` or ``slack,clocks``):

================  =========  ============  ============  =======================================
run               level      setup         hold          worst
================  =========  ============  ============  =======================================
spectral-base-t1  spectral   +1.3 ps       +7.2 ps       passes
specrev-t1        spectral   +12.1 ps      -0.9 ps (SS)  amp_data[49], 5 endpoints
top-base-t1       top base   -13.4 ps      passes        objout_tready to the unload clock gate
top-base-t2       top base   -12.6 ps      -2.3 ps (FF)  with the revised top's port stages
toprev-t7         top rev.   passes        -3.0 ps (FF)  pos_valid to its pin register
================  =========  ============  ============  =======================================

Both tops passed the clocks check. In top-base-t1 objout_tready reaches the
unload gate's enable through a 25 ps hold buffer that the clock tree
stage's two-corner hold repair put on the port's shared trunk, for the
``u_xfer.phase`` registers behind the same OR gate; the base top with the
revised top's single-corner port stages (t2) kept it and lost hold on the
amplitude inputs, so those settings were taken back. In toprev-t7
``u_position_inlet.pin_valid`` is the only register on its lead branch and
is clocked 22 ps after the mean, not ahead of it.

The first whole run of ``spectral``'s base, spectral-base9, was killed by
the kernel for memory (19.5 GB) about 50 minutes in, with a CI run beside
it whose function checks now run the three levels side by side. It was run
again alone as spectral-base10 (below).

CI
==

``.ci/run`` on a clean clone of 15112bb with an empty HOME, beside the
sign-off runs: 4,367 s, one step failed. The base tile's placement missed
hold by 2.4 ps on an SRAM write enable (bank 4's ``we_in``, ideal clocks,
the fast corner), which stopped that chain; it is now a pending row
(1155382). Every other step passed: the function checks at every level
(coverage and mutants included, up to 1,875 s a level), the three base
chains to equivalence of the final netlists, the scan shift with the new
control check on the top's 33 chains, and the revised placements. Its base
final DEFs are byte for byte those of the working build (tile 56e947c4,
``spectral`` d5a12acc, top a46d0fff, MD5). The tile's scan shift and final
equivalence, which that chain did not reach, were run on the working build
and pass.

After the base tile's placement row and a bench change that gave the
three stop steps one shared task, ``.ci/run`` on a clean clone of b397446
with an empty HOME passed: exit 0, 3,320 s, no failed step.

Not run, and open
=================

- tile-rev5 predates the RTL mends and must run again for the revised
  top's ``levels`` check.
- ``spectral``'s revision has no whole run. Its hold misses by 0.9 ps at
  SS and its routed utilization is 66.14% against 66%.
- Neither top has a whole run, so the revised top's drop with every
  partition's run present is still unmeasured.
- The base top misses setup by 13.4 ps in sign-off's timing. The fix that
  this run points to is an ECO that moves the hold buffer off the trunk
  onto the branches that need it.
