===================================
r01: first synthesis of every level
===================================

Run at commit 9c4a273 (RTL of f173252 for ``spectral``), slow corner, all
three thresholds, registers kept by name and polarity, the partitions as
black boxes at the top. ``make synth LEVEL=...``.

===============  =======  =========  ===================  ==================  ==========
level            cells    registers  cell area (um2)      plan (cells)        SLVT share
===============  =======  =========  ===================  ==================  ==========
``obj_tile``     26,250   4,514      3,331                50,000              26.0%
``spectral``     150,944  24,414     18,779               75,000              25.4%
``epie_engine``  43,313   12,528     6,403                35,000              4.9%
===============  =======  =========  ===================  ==================  ==========

With four tiles the engine comes to about 299,000 cells at LANES = 8. A
trial of ``spectral`` at LANES = 4 gave 75,116 cells, and the tiles and hub
would shrink by about half as well, to roughly 190,000 in all. LANES = 8 is
the nearer to 310,000 and stays.

The split differs from the plan. A tile is half its estimate, because its
datapath is two row lanes that every macro shares. ``spectral`` is twice
its estimate: the FFT engine is about 87,000 cells (20 complex twiddle
multipliers and 8,192 bits in flight for its 32-cycle latency) and the
eight-lane CORDIC about 40,000. Note that 150,944 cells is above the
about 110,000 cells that the sign-off command fits in one level on this
machine, so a whole sign-off of ``spectral`` is at risk (listed in
``signoff/pending``).

Consequences:

- A tile is limited by its macros, not its cells. Eight macros and four
  26 um channels need 237.8 um, so the tile stays 240 um wide and places at
  55.0% in the base outline, under the 60% target.
- ``spectral`` needs about 474 um of width at 59.5% instead of 368 um.
- Scan chains are sized from these register counts (three a tile, 13 in
  ``spectral``, seven in the hub), each under 2,000 flops.
