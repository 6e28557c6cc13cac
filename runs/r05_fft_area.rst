========================
r05: FFT and CORDIC area
========================

After r01 the FFT engine and the CORDIC were reworked for area, keeping
their interfaces, latencies and results bit for bit (commit 581d17f).
Synthesis of each unit alone with a 740.7 ps clock, 22 ps uncertainty and
5% late derate:

==================  =======  ==========  =========  ===============
unit                cells    area (um2)  registers  estimated slack
==================  =======  ==========  =========  ===============
fft_engine before   98,851   11,527      12,145     -53.5 ps
fft_engine after    95,081   10,727      11,089     -79.2 ps
mod_replace         40,174   5,282       7,520      +0.1 ps
==================  =======  ==========  =========  ===============

The L=16 twiddles take only a handful of constants per lane, so the twelve
general multipliers there became shift-and-add units with a small select
(3.6 million products compared with the old multiplier, 0 mismatches; the
engine matched the golden on 614,400 samples).

What did not pay: a Gauss three-multiplier product at L=64 (its pre-add
lands on the slowest path), two CORDIC steps a cycle (two 18-bit adders in
series do not fit 740 ps, since each step's direction depends on the
previous sign), narrower CORDIC registers (the 18-bit wrap needs every
bit). The slowest path is now the first cycle of the L=64 twiddle
multiplier, where the sample's sign drives 36 Booth-digit loads. It is
open, together with the size of ``spectral``.
