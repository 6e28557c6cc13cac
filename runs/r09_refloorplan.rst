==============================================
r09: floorplan re-derived, every level placed
==============================================

Run at commit 1fc0802 (RTL of a2d6ad8), synthesis at high effort, both
outlines, ``scripts/ci_flow.sh`` from an empty ``build/`` in 19 min 31 s on
8 threads. Slow corner, ideal clocks, wires estimated from placement.

At medium effort one FFT twiddle path missed the clock by far, and synthesis
then built all of ``spectral`` for a slower clock (-206 ps estimated). High
effort gives -112 ps and 3% fewer cells, and the partition widths come from
it: ``spectral`` needs (22,156 + 316 + 33,708) / (0.595 x 204) = 462.8 um,
so it became 462.864 um wide and the die 1,558.848 x 236 um.

==================  =======  ===========  =========  =====  ======  ===========
level, outline      cells    utilization  WNS (ps)   TNS    SLVT    chains
==================  =======  ===========  =========  =====  ======  ===========
obj_tile, base      34,345   54.94%       0          0      17.4%   3 of 1,505
obj_tile, revision  34,129   60.50%       0          0      19.0%   3 of 1,505
spectral, base      156,499  58.09%       0          0      32.2%   13 of 1,797
spectral, revision  161,541  64.69%       -10.6      -54.8  33.0%   13 of 1,797
top, base           54,355   82.8%        0          0      15.9%   7 of 1,780
top, revision       53,771   82.0%        0          0      11.8%   7 of 1,780
==================  =======  ===========  =========  =====  ======  ===========

The ``reg_clk`` chain of the top has 63 flops.

``spectral`` went from -61.3 ps (r02) to 0 in the base outline in steps:

======================================================  ===============  ======
step                                                    WNS / TNS (ps)   SLVT
======================================================  ===============  ======
r02, 368 um, 73% full                                   -61.3 / -22,954  19.7%
wider outline, medium-effort synthesis                  -75.1 / -24,265  21.5%
high-effort synthesis                                   -55.1 / -15,426  20.5%
repair keeps closing the ends it can reach              -38.2 / -1,337   43.7%
port registers next to their pins, SLVT held to 33%     0 / 0            32.2%
======================================================  ===============  ======

The last misses were port paths. Each partition port has 148 ps inside the
partition, and the ``df_data`` registers had been placed 185 um from their
pins. Regions now hold the port registers next to their pins, except the
271 exit-wave registers, where that made the base worse. Repair spent
SLVT up to 44%, so a step swaps SLVT cells with more than 100 ps of slack
back to LVT until 33% remain, then repairs again.

The revision misses by 10.6 ps on the input ports ``ew_data``, ``cfg_run``
and ``cfg_amp_drop`` (listed in ``signoff/pending``). Several FFT paths pass
with only 3 to 10 ps, each with 540 to 590 ps of logic in one cycle: the
L=16 twiddle, the first stage of the L=64 twiddle (an AND3 from the sign
drives 21 loads), the butterflies and the first CORDIC step. The clock tree
and routing will take that margin, so those paths need another pipeline
stage in the RTL.

The farthest tile pin is now 779 um from the hub's east edge, against 644
um in the plan. The worst hub-to-tile path (to ``u_tile3/dn_probe[7]``)
meets by 35 ps with ideal clocks, which does not cover the 60 ps of OCV on
the unshared clock, because hub registers are spread along the corridor.

Also checked in the same run: the floorplan check passes at every level and
outline (revision pins match the base, nothing in the ceded strip), early
sign-off gives SIGNOFF PARTIAL at every level once the top names the
partitions' views, and the synthesized and placed netlists of every level
are proved equal to the RTL (nine checks, 6 to 53 s each).
