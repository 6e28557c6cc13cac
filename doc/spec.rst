================================
Dhanbad-PRE engine specification
================================

Dhanbad-PRE is one ePIE update engine of a ptychography reconstruction
processor. For every scan position it gathers a 64x64 patch of a 256x256
complex object, multiplies it by the 64x64 probe, takes the 2D FFT, replaces
the Fourier modulus with the measured amplitude, transforms back and scatters
the object and probe updates. The core clock ``clk`` runs at 1.35 GHz
(740.7 ps) in ASAP7. This document is the specification that the RTL, the
reference model and the testbench are written from. What is visible at the
ports and registers is repeated, with the outcomes of colliding requests, in
the interface specification.

The design has two levels. The top, ``epie_engine``, holds the hub (position
scheduler, rotation crossbars, probe store, load and unload path, register
file and reset synchronizer) and the register port. Under it stand four
copies of the object bank tile ``obj_tile`` (``u_tile0`` to ``u_tile3``) and
one ``spectral`` partition (``u_spectral``).

Number formats
==============

All samples are complex, with 16-bit two's complement real and imaginary
parts. A sample is packed in 32 bits with the real part in bits 15:0 and the
imaginary part in bits 31:16. A word of four samples puts sample ``i`` in
bits ``32i+31:32i``.

=================  ==============================  ====================================
quantity           format                          meaning of one LSB
=================  ==============================  ====================================
object ``O``       Q1.15                           2^-15
probe ``P``        Q1.15                           2^-15
exit wave ``psi``  Q1.15                           2^-15
difference         Q1.15, saturated                2^-15
amplitude ``A``    unsigned Q12.4                  2^-4 of ``|DFT2(psi)|`` (see below)
step factors       unsigned Q4.12 (``alpha``,      2^-12
                   ``beta``)
twiddles           Q2.14                           2^-14
=================  ==============================  ====================================

Every rounding in the datapath is round half up (add ``2^(k-1)`` and shift
right arithmetically by ``k``), except the FFT's halvings, which round half
to even. Every result that is narrowed to 16 bits is
saturated to ``[-32768, 32767]``. ``sat16`` below means this saturation and
``rnd(v, k)`` means ``(v + 2^(k-1)) >> k``.

A complex product of two Q1.15 samples is formed exactly and narrowed as
``sat16(rnd(ar*br - ai*bi, 15))`` and ``sat16(rnd(ar*bi + ai*br, 15))``.

The amplitude is the modulus of the unnormalized 2D DFT of the exit wave,
``Psi(v, u) = sum over r, c of psi(r, c) * exp(-2 pi i (v r + u c) / 64)``,
with ``psi`` taken as a real-valued number in ``[-1, 1)``. So an exit wave of
constant value 1.0 gives ``A(0, 0) = 4096 * 16 = 65536``, which saturates;
real measurements stay below that.

Geometry and memory maps
========================

Patch sample ``(r, c)``, with row ``r`` and column ``c`` in 0 to 63, of the
position with offsets ``(x0, y0)`` is object sample ``(y0 + r, x0 + c)``.
The probe is indexed by ``(r, c)`` alike.

A patch vector is the unit that moves between units in one cycle: ``LANES``
= 4 samples, rows ``2a`` and ``2a+1`` by columns ``2b`` and ``2b+1`` of the
patch (``a`` in 0 to 31, ``b`` in 0 to 31). Its vector index is ``32a + b``,
and a patch is always sent in vector index order. Lane ``l`` of a vector is
row ``2a + l/2``, column ``2b + l%2``.

Object tiles
------------

Tile ``t`` holds the object columns ``x`` with ``x % 4 == t``, as local
column ``lc = x / 4``. A tile word holds rows ``4g`` to ``4g+3`` of one
column (row group ``g = y / 4``), sample ``i`` being row ``4g+i``. The word
at ``(lc, g)`` is in macro ``2*(lc % 8) + (g % 2)`` at address
``32*(lc / 8) + g / 2``.

The two columns of a patch vector fall in two different tiles, one column
each. Lane column ``k`` of vector ``b`` goes to tile ``(x0 + 2b + k) % 4``;
the rotation amount ``(x0 + 2b) % 4`` alternates between two values from
vector to vector, so each tile takes every other vector. The two rows of a
vector lie in one word, or in the words of two consecutive row groups,
which sit in different macros.

Frame buffers
-------------

A frame buffer holds one 64x64 frame in four macros. Its word is the 2x2
block ``(i, j)`` = rows ``2i, 2i+1`` by columns ``2j, 2j+1``, with sample
order ``(2i, 2j), (2i, 2j+1), (2i+1, 2j), (2i+1, 2j+1)``. Block ``(i, j)`` is
in macro ``2*(j % 2) + (i % 2)`` at address ``16*(i / 2) + j / 2``.

A row pass (two rows side by side) touches block ``(a, b)`` in a cycle, and
a column pass (two columns side by side) touches ``(b, j)``: one macro, so
every pass moves whole words, one read and one write a macro at most.

Amplitude store
---------------

The store holds two frames in four macros. Word ``w`` of row ``q`` holds the
amplitudes of columns ``8w`` to ``8w+7`` (amplitude ``k`` in bits
``16k+15:16k``). Row ``q`` of frame slot ``f`` is in macro ``q % 4`` at
address ``128*f + 8*(q / 4) + w``.

Probe store
-----------

The probe word at row ``r`` and column group ``s`` holds columns ``4s`` to
``4s+3`` of row ``r``. It is in macro ``(r + s) % 4`` at address
``4*r + s / 4``. A vector needs rows ``2a`` and ``2a+1`` at group ``b / 2``,
which are in consecutive macros; vectors ``2s`` and ``2s+1`` share the two
words, which are read for the first and written back once after the
second.

The FFT
=======

The spectral partition has one 64-point engine that runs two transforms
side by side, two consecutive positions of each per cycle. A pass is 64
transforms, 32 pairs of 32 cycles, 1024 cycles in all. In a row pass the
pair is rows ``2a, 2a+1``; in a column pass it is columns ``2j, 2j+1``.

Forward transform
-----------------

The forward transform is a radix-2^2 decimation in frequency with natural
input order. Position ``p`` of its output holds frequency ``bitrev6(p)``.
The three stages work on blocks of length ``L`` = 64, 16 and 4. For each
block base ``B`` and each ``n`` from 0 to ``L/4 - 1``, with
``a, b, c, d = x[B+n], x[B+n+L/4], x[B+n+L/2], x[B+n+3L/4]``::

    t0 = h(a + c)    t2 = h(a - c)
    t1 = h(b + d)    t3 = h(b - d)
    t3 = -j * t3                      # (re, im) -> (im, -re)
    y0 = h(t0 + t1)  y1 = h(t0 - t1)
    y2 = h(t2 + t3)  y3 = h(t2 - t3)
    if L > 4:
        y1 = tw(y1, 2n * 64/L)
        y2 = tw(y2,  n * 64/L)
        y3 = tw(y3, 3n * 64/L)
    x[B+n], x[B+n+L/4], x[B+n+L/2], x[B+n+3L/4] = y0, y1, y2, y3

``h(v)`` halves each part with round half to even and holds the result to
``[-32767, 32767]``: ``clamp((v + ((v >> 1) & 1)) >> 1, -32767, 32767)``.
The symmetric limit lets the -j and +j turns swap parts without a
saturating negation. Round half up would add a quarter LSB
on average at each of the twelve halvings of a position, and this bias
collects in row 0 and column 0 of the difference (about 470 LSB at sample
(0, 0) on random frames), so the halvings round to even and the bias stays
under one LSB. ``tw(y, k)`` multiplies by
the twiddle ``W(k) = (round(16384 cos(2 pi k/64)), round(-16384 sin(2 pi k/64)))``
and narrows each part as ``sat16(rnd(v, 14))``. ``round`` here is the
nearest integer, half away from zero, and the table is computed once in
double precision. The six halvings make the pass compute ``DFT/64``.

Inverse transform
-----------------

The inverse transform is the exact reverse of the forward stages, with
bit-reversed input order and natural output order. Stages run at
``L`` = 4, 16 and 64; for each block base and ``n``, with
``y0, y1, y2, y3`` the four inputs at the same positions as above::

    if L > 4:
        y1 = tw(y1, -2n * 64/L)
        y2 = tw(y2,  -n * 64/L)
        y3 = tw(y3, -3n * 64/L)
    t0 = h(y0 + y1)  t1 = h(y0 - y1)
    t2 = h(y2 + y3)  t3 = h(y2 - y3)
    t3 = +j * t3                      # (re, im) -> (-im, re)
    a = h(t0 + t2)   c = h(t0 - t2)
    b = h(t1 + t3)   d = h(t1 - t3)

``tw(y, -k)`` uses the conjugate twiddle. The inverse of a bit-reversed
spectrum is the normalized IDFT (``1/64``) in natural order.

Passes and block floating point
-------------------------------

A position takes four passes over three frame buffers: X holds the exit
wave, R the working frame and S the replaced spectrum. Each stored frame
has one block exponent, kept as a count of fraction bits ``F`` (a mantissa
``m`` stands for ``m * 2^-F``).

=====  =======  ======================  ================================  ======
pass   axis     reads                   writes                            cycles
=====  =======  ======================  ================================  ======
F1     rows     X                       R (forward)                       1024
F2     columns  R, amplitudes           S (forward, modulus replacement)  1024
I1     columns  S                       R (inverse)                       1024
I2     rows     R, X at the output      difference to the hub             1024
=====  =======  ======================  ================================  ======

F1, F2 and I2 normalize their input. The block mask ``M`` of a frame is the
OR of ``v ^ (v >> 15)`` (the one's complement magnitude, 15 bits) over the
real and imaginary parts of all its samples, and is collected as the frame
is written. The input shift is ``s = 14 - bitlen(M)``, from -1 to 14, and
every input part becomes ``sat16(v << s)`` for ``s >= 0`` or
``rnd(v, 1)`` for ``s = -1``. The shifted input then has parts of at most
14 bits plus sign, so no stage can overflow.

F1 and F2 feed only the phase of the spectrum, so their exponents are not
kept. I1 has no input shift, because S is scaled at the modulus
replacement. I2's input shift ``s2`` comes from the mask of R after I1.

Column order in F2 and I1
-------------------------

F2 and I1 take the column pairs ``j`` in the order 0, 2, 4, ..., 30, 1, 3,
..., 31. F2 writes S while I1, which starts in the cycle after F2's last
input, reads S. A column pass with pair ``j`` uses only macros
``2*(j % 2)`` and ``2*(j % 2) + 1`` of a buffer. F2's last pairs in flight
are odd, and I1 reads the even pairs for its first 512 cycles, so the two
never meet in a macro whatever the engine latency is, up to 512 cycles.
Every even pair of S was written at least 512 cycles before I1 reads it.

Modulus replacement
-------------------

The amplitude frame of a position arrives in FFT order: row ``q`` and
column ``p`` of the stream hold ``A`` at frequency
``(v, u) = (bitrev6(q), bitrev6(p))``, which is where F2's output lands. As
the frame arrives, the amplitude store ORs its amplitudes into ``MA`` and
sets ``t = 14 - bitlen(MA)`` (from -2 to 14) for the frame.

For each F2 output sample ``Psi = (x, y)`` with amplitude ``a``, the
replaced sample is ``S = a * 2^t * Psi / |Psi|``, formed by CORDIC:

1. ``as = a << t`` for ``t >= 0``, else ``rnd(a, -t)``; then
   ``u = rnd(as * 19898, 15)`` (19898 is ``round(2^15 / K)`` with
   ``K = 1.6467602581``), ``v = 0``.
2. If ``x < 0``, set ``x, y = -x, -y`` and remember a flip.
3. For ``i`` from 0 to 13: with ``d = +1`` if ``y >= 0`` else ``-1``,
   ``x, y = x + d*(y >> i), y - d*(x >> i)`` and
   ``u, v = u - d*(v >> i), v + d*(u >> i)``. The shifts are arithmetic.
   ``x`` and ``y`` are held in 19 bits and ``u``, ``v`` in 18 bits.
4. If flipped, ``u, v = -u, -v``. ``S = (sat16(u), sat16(v))``.

A zero ``Psi`` rotates ``a`` by a fixed angle of about 99.9 degrees; no
special case is made for it. S then has ``F_S = 4 + t``.

Difference
----------

I2 output is in natural order, two rows of two columns a cycle, which is a
patch vector. With ``F = F_S + s2``, each part ``m`` of the inverse output
is aligned to Q1.15 as ``rnd(m, F - 15)`` for ``F > 15`` or ``m << (15 - F)``
for ``F <= 15``, formed in 32 bits. The difference is
``sat16(aligned - X)``, part by part, with X the exit wave at the same
sample. A position whose amplitude frame was misframed has every difference
forced to zero.

Exit wave and updates
=====================

The tiles compute, per sample of the patch:

- exit wave ``psi = cmul(O, P)``;
- object update ``O' = sat16(O + cmul(Q, D))`` part by part, where
  ``Q = alpha x conj(P)`` is formed in the hub as
  ``sat16(rnd(alpha * Pr, 12)), sat16(rnd(-alpha * Pi, 12))`` and ``D`` is
  the difference;
- probe product ``G = sat16(rnd(beta * g, 12))`` on each part of
  ``g = cmul(conj(O), D)``, where ``O`` is the object before this update.

The hub adds ``P' = sat16(P + G)`` part by part.

Ordering rules
==============

The result of a run depends only on the position and amplitude streams and
the register writes, not on when the stream beats arrive. The reference
model applies the rules below to the accepted positions in order.

- Each position ``m`` carries its own step factors ``(alpha_m, beta_m)``.
- The exit wave of ``m`` uses the probe after the updates of positions up to
  ``m-2``. It uses the probe after ``m-1`` instead when ``m`` overlaps
  ``m-1``, or when ``m-1`` carries the last flag.
- The exit wave of ``m`` uses the object after all updates up to ``m-1``.
- The object update of ``m`` uses ``Q`` from the probe after ``m-1``.
- The probe product of ``m`` uses the object before ``m``'s own update.
- Every update is written in position order.

Two patches overlap when their x offsets and their y offsets both differ by
less than 64.

The hub keeps these rules as follows. The scoreboard holds the patch of
every position whose object update is not yet written, at most three. A
position is held while its patch overlaps a scoreboard entry, and released
when every entry that it overlaps has issued its last object write in every
tile. I2 of ``m-1`` does not start until F1 of ``m`` has been issued, and
so ``m`` has been gathered, unless ``m`` overlaps ``m-1`` or ``m-1`` carries
the last flag. The first position after a last flag is held like an
overlapping one, until every update before it is written. The gather of
``m`` waits until all four tiles have written the update of ``m-2``, whose X
buffer it reuses, and until no other gather or update uses the tiles.

Positions and step factors
--------------------------

A position word carries ``x`` in bits 7:0, ``y`` in bits 15:8, the
sweep-start flag in bit 16 and the last flag in bit 17. Other bits are
ignored. A position with ``x > 192`` or ``y > 192`` is dropped and counted,
and its amplitude frame is discarded. A dropped position hands its last flag
to the newest accepted position whose I2 has not started (or to nobody, if
there is none) and its sweep-start flag to the next accepted position. While
``CTRL.RUN`` is clear or a transfer is requested, the newest accepted
position takes the last flag once no accepted position waits behind it.

The host writes the next sweep's factors into ``ALPHA_NEXT`` and
``BETA_NEXT`` and then sets ``FACTORS_VALID``. A position with the
sweep-start flag waits at the scheduler until ``FACTORS_VALID`` is set, then
takes both factors as its set and clears ``FACTORS_VALID``. Every other
position takes the set of the position before it. Until the first sweep
start after ``rst_n``, the set is zero, so positions change nothing.

Amplitude frames
----------------

A frame is 1024 beats of four amplitudes, row-major in FFT order: beat
``16q + k`` carries row ``q``, columns ``4k`` to ``4k+3``, amplitude ``i`` in
bits ``16i+15:16i``. ``amp_last`` marks the final beat. Frames pair with
positions in order, dropped positions included. Every frame ends at
``amp_last``. Beats after the 1024th are discarded. A frame whose
``amp_last`` comes on any beat but the 1024th is misframed: it is counted in
``AMP_ERRORS``, stays paired with its position, and that position's
difference is forced to zero, so it changes neither the object nor the
probe. Rows that a short frame did not write hold stale amplitudes, which
nothing uses.

Throughput
==========

The engine spends 4096 cycles on a position (16,384 / LANES with
LANES = 4). Passes of two positions are interleaved in a fixed steady
order: F1(n+1), I2(n), F2(n+1), I1(n+1), then F1(n+2), I2(n+1), and so on.
Both barriers (F1 to F2 and I1 to I2 of one position) are then 1024 cycles
wide, which covers the engine latency. Position n+2 is gathered during
F2(n+1) and I1(n+1).

Frame buffers are used as two X buffers, two R buffers and one S buffer.
The X buffer of position n is free for the gather of n+2 once I2(n) has
read it at its output.

Release latency
---------------

Requirement 5 counts from the cycle in which the last I2 vector of a
position leaves the FFT engine to the release of a waiting overlapping
position. The hub measures it in hardware into ``RELEASE_LAST`` and
``RELEASE_MAX``.

=====================================================  ======
step                                                   cycles
=====================================================  ======
difference, ``spectral`` output register               2
hub input register                                     1
rotation with ``Q`` attached, hub output register      1
corridor to the tile input register                    1
complex multiply                                       3
add to the old object word, SRAM write register        2
write-done flag, tile output register                  1
corridor back to the hub input register                1
scoreboard release                                     1
total, against 16                                      13
=====================================================  ======

Unit interfaces
===============

Every partition port is registered inside the partition next to its pin. A
value that a unit drives "at its pins in cycle k" is launched by that
unit's output register at the start of cycle k and captured at the end of
cycle k by the input register on the other side of the hop.

Hub to tile
-----------

=============  =====  =============================================================
port           width  meaning
=============  =====  =============================================================
``dn_op``      3      0 idle, 1 gather, 2 update, 3 load, 4 unload
``dn_col``     6      local column ``lc``
``dn_row``     8      first row ``y`` (gather and update); ``4g`` (load and unload)
``dn_last``    1      last update command of a position
``dn_beta``    16     ``beta`` of the position (update)
``dn_probe``   64     two samples: rows ``y`` and ``y+1``; load: rows 0 and 1
``dn_data``    64     two samples: difference of rows ``y``, ``y+1``; load: rows 2, 3
``up_valid``   1      ``up_data`` holds a result
``up_data``    64     two samples (see below)
``up_done``    1      the last update write of a position is done
=============  =====  =============================================================

For a command at the tile's pins in cycle k:

- ``dn_probe`` and ``dn_data`` for it are at the pins in cycle ``k + 3``;
- ``up_data`` is at the pins in cycle ``k + 10`` for a gather (``psi`` of
  rows ``y``, ``y+1``) and an update (``G`` of rows ``y``, ``y+1``);
- for an unload, rows 0 and 1 of the word are at the pins in cycle
  ``k + 10`` and rows 2 and 3 in ``k + 11``;
- for an update with ``dn_last``, ``up_done`` is high at the pins for one
  cycle in ``k + 10``, when the word is written.

A tile takes one command a cycle at most; with two columns a vector it gets
one every other cycle. The old object word of an update is read when its
command arrives and written back 9 cycles later. Consecutive update
commands of a tile walk consecutive local columns two cycles apart, and a
column returns to the same macro pair every 8 columns, 16 cycles later.
The same word is read again 32 cycles later at the earliest (next row
pair), after its write.

Hub to spectral
---------------

=================  =====  =========================================================
port               width  meaning
=================  =====  =========================================================
``ew_valid``       1      an exit-wave vector
``ew_index``       10     its vector index
``ew_xbuf``        1      X buffer that it goes to
``ew_data``        128    four samples in lane order
``cfg_run``        1      streams enabled (``CTRL.RUN``)
``cfg_cmd_valid``  1      start a pass
``cfg_cmd_pass``   2      0 F1, 1 F2, 2 I1, 3 I2
``cfg_cmd_xbuf``   1      X buffer (F1, I2)
``cfg_cmd_rbuf``   1      R buffer (all passes)
``cfg_amp_drop``   1      discard the oldest complete amplitude frame
``df_valid``       1      a difference vector
``df_index``       10     its vector index
``df_data``        128    four samples in lane order
``df_amp_frames``  2      complete amplitude frames held, 0 to 2
``df_amp_error``   1      pulse: a misframed amplitude frame ended
=================  =====  =========================================================

F2 claims the oldest complete amplitude frame when its command arrives, and
its slot is freed after the pass's last amplitude read. ``df_amp_frames``
counts the complete frames that no F2 has claimed, and shows an F2 command or
a ``cfg_amp_drop`` two cycles after it is at the ``cfg_`` pins. The hub
waits at least 8 cycles after a drop before it looks at the count again.
A pass command may come at most once every 1024 cycles. For an I2 command at the
pins in cycle k, difference vector ``i`` is at the ``df_`` pins in cycle
``k + 72 + i``. The last one leaves the FFT engine two cycles before it is
at the pins. An F1 command may come once the last vector of its gather has
been at the ``ew_`` pins for 2 cycles.
