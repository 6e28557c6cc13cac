=====================================================
r17: the base top signed off, the revised top's ports
=====================================================

Commits 4697d77 to the commit that adds this record (LANES = 4, RTL frozen
at e49a509). Figures are from the flow's stage summaries or from the
sign-off runs named with them. The working build folder of r16 was reused.

The base top: SIGNOFF PASS
==========================

The whole run top-base5 (``--record``, 8 jobs) on the r16 top, rebuilt
byte for byte from r16's commits (final DEF f7efb02d, MD5), ended::

    SIGNOFF PASS epie_engine-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

    PASS  slack        42 of 42 items passed, 619 s
    PASS  clocks       16 of 16 items passed, 1516 s
    PASS  lvs          7 of 7 items passed, 2041 s
    PASS  ir           2 of 2 items passed, 2168 s
    PASS  drc          3 of 3 items passed, 5381 s
            note: the deck ran on 725 of the die's 3624 windows; --seed draws others
    PASS  levels       2 of 2 items passed, 0 s

Its figures: setup +17.8 ps, hold +3.5 ps, drop 1.74% on VDD and 1.45% on
VSS. It took 1 h 30 min, DRC 90 min of it alongside the other checks. The
recorded figures are in ``runs/signoff.csv``. With tile-base9 and
spectral-base8, every level of the base outline passes on the frozen RTL.

The revised top's ports
=======================

In r16 sign-off's timing run toprev-t3 read the revised top 8.7 ps short
of setup on 7 ``objin_tdata`` inputs. r16 put that down to the lead of the
pin registers' clock. Reading the paths showed two other causes:

- Delay cells. The clock tree, route and ECO stages repair hold with the
  slow and the fast corner loaded together, and then count port budgets
  from a register that neither corner's own mean gives. In the revised top
  they left delay cells (HB*) on 56 of the 128 ``objin_tdata`` paths (10
  in the base), up to 85 ps each at the slow corner; with them the fast
  corner alone held every one of those inputs by 21 ps or more.
- The flow's reading of these inputs. Sign-off read ``objin_tdata[67]``
  22 ps worse than the flow's final stage (-7.4 against +14.2 ps): its port
  reference register is clocked 8.2 ps later, and its extraction put
  16.9 fF on the wire from the last buffer to the register (the pin
  registers stand 100 to 160 um from their pins), where the flow had
  14.5 fF, so a BUFx2 drove it with a 137 ps slew (118 ps in the flow) and
  the register's setup time grew by 4 ps.

The partitions' answer, their single-corner stages after the ECO, was off
at the top since r14 because the two stages undid each other on the
amplitude inputs. It is now on for the revised top, changed:

- The slow corner's stage (ports) takes no delay cells off, repairs setup
  to 30 ps, and follows with a pass that only sizes cells up.
- The fast corner's stage (holds) takes off each delay cell on an input
  path that the end holds by 5 ps without, and makes each other one,
  always at a port, the fastest of a plain buffer and the smaller delay
  cells that still leaves 5 ps of hold. Hold repair then runs only where
  an end misses, and sizes no cell down.

=============================================  =========  ===========  ============
revised top, step                              flow       sign-off     sign-off
                                               setup      setup, SS    hold
=============================================  =========  ===========  ============
r16 (toprev-t3)                                0.0 ps     -8.7 ps, 7   +5.9 ps
ports stage on, delay cells off within 20 ps   -35.5 ps   not run      not run
ports at 20 ps, holds takes cells off          0.0 ps     -7.4 ps, 2   (toprev-t4)
ports at 30 ps with sizing up                  0.0 ps     -1.9 ps, 1   (toprev-t5)
holds also makes cells faster (kept)           0.0 ps     +0.5 ps      +1.1 ps (toprev-t6)
=============================================  =========  ===========  ============

The second row is why the slow corner's stage keeps its delay cells at the
top: it took 85 off, the fast corner's hold repair then sized a BUFx6f on
a 26 fF input wire down to a BUFx2, and setup missed by 35.5 ps at the
slow corner. A run between the third and the fourth padded
``objout_tready``'s ends that held by 1 ps with a 28 ps buffer
(-8.5 ps in the flow): hold repair now runs only where an end misses. In
the kept layout the holds stage took 35 delay cells off and made 160
faster; the fast corner's worst hold stayed 0.2 ps. The revised top has
53,228 cells (52,612 in r16) and 8,149 um2 of cell area (8,346), SLVT 29.2%.

The partitions' stages run the same code, with the new settings unset: the
revised tile's and ``spectral`` revision's final DEFs came out byte for
byte as before (6d93ea61, 855ee6ef).

Left as found: the flow still reads input ports better than sign-off does
(the port reference register and the long wires' load), which the margins
above stand in for. Sign-off's margins in the kept layout are thin: setup
+0.46 ps on ``u_xfer.occupancy[3]`` behind ``objout_tready``, hold +1.1 ps
at FF on ``amp_slice_data_q[42]``.

The base outline rebuilt with the new code
==========================================

``make gds LEVEL=epie_engine OUTLINE=base`` with the changed ports and
holds stages reran those stages at every base level and left every final
DEF and GDS as it was (top f7efb02d, tile 58d129de, ``spectral``
37bf27ba), so the three base passes stand for this code.

The revised tile
================

The whole run tile-rev4 (``--record``) on the tile's revision layout (final DEF
6d93ea61, unchanged since r14)::

    SIGNOFF PASS obj_tile-revision: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup +7.0 ps, hold +9.5 ps. Its recorded figures equal tile-rev3's, so
``runs/signoff.csv`` did not change.

``spectral``'s revision
=======================

The whole run specrev-4 (``--record``) on the r16 revision layout (final
DEF 855ee6ef), its first whole run to end::

    SIGNOFF PASS spectral-revision: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup +4.8 ps, hold +2.1 ps, 65.55% utilization. With the tile's, both
revised partitions pass on the frozen RTL, and the pending rows of the
revised top's ``levels`` and DRC went for its whole run. The mutants check
passed with six survivors in this draw and three in the tile's; none has a
better test yet, and the bench notes list them.

CI
==

A clean clone of ebc0656 with an empty HOME ran ``.ci/run`` beside the
sign-off runs: exit 0, flow 2,977 s, 0 failed. Its base final DEFs are
byte for byte the signed-off ones above.

The revised top's whole run
===========================

The whole run toprev-5 (``--record``, 8 jobs) on the r17 revised top, with
both revised partitions passed, ended::

    SIGNOFF FAIL epie_engine-revision (not signed off): 27 passed; failed: clocks, levels

    PASS  slack        42 of 42 items passed, 675 s
    FAIL  clocks       14 of 16 items passed, 1893 s
            fail slew/func/TT: 82.436 ps (at most 60), g_tile[2].dn_probe_q[43]$_DFF_P_/CLK; 108 of 10699 pins over
            fail slew/shift/TT: 82.436 ps (at most 60), g_tile[2].dn_probe_q[43]$_DFF_P_/CLK; 108 of 10699 pins over
    PASS  ir           2 of 2 items passed, 1978 s
    PASS  lvs          7 of 7 items passed, 2034 s
    PASS  drc          3 of 3 items passed, 5208 s
            note: the deck ran on 665 of the die's 3322 windows; --seed draws others
    FAIL  levels       1 of 2 items passed, 0 s
            fail obj_tile: no run of its own has judged this GDS; see 'signoff help levels'

Its figures: setup +0.46 ps, hold +1.1 ps, drop 1.80% on VDD and 1.55% on
VSS; they are in ``runs/signoff.csv``.

- ``levels``: the check looks for the partition's own passing run under the
  build folder, and tile-rev4's folder had been removed to make room before
  this run started. ``spectral``'s (specrev-4) was kept and passed. A
  partition's whole-run folder has to stay while a top that uses it is
  judged.
- Clock slew: 108 pins on three leaf nets of the tile hub registers in the
  south corridor (``clknet_leaf_107_clk``, ``_108_``, ``_122_``) reach 82 ps
  at TT. The leaf buffers' own outputs have 36 to 58 ps at the slow corner
  and their sinks 90 ps: each buffer stands at one end of its 42 to 45
  loads, 27 to 44 um from their middle, so the far sinks sit behind 80 to
  100 um of leaf wire. The flow had the same slews at its ECO stage, so the
  r16 layout had them too; no earlier run of the revised top judged its
  clocks. The base has leaves as far off (39.7 um at most) that stay under
  60 ps. A clock tree stage step that moves such a buffer to the middle of
  its loads was written and not run, and is not in this record.

The revised outline is therefore not signed off.
