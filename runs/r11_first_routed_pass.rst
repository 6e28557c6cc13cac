================================================
r11: four lanes and the first routed partitions
================================================

Commits b03d42b to f718bc2. The engine moved to LANES = 4, because at
eight lanes ``spectral`` synthesized to about 140,000 cells, above the
roughly 110,000 that the sign-off command judges in one level on this
machine. At four lanes it is 97,763 cells and the floorplan gives it
410.4 um. Both partitions then went through the clock tree, routing, the
timing ECO and the GDS in the base outline, and the top through global
route. Figures are from the flow's own summaries at the slow corner (setup)
and both corners (hold) unless a sign-off run is named.

============  ========  =======  ========  =========  =========  ========  ===
level         stage     cells    SLVT (%)  WNS (ps)   TNS (ps)   hold      DRC
============  ========  =======  ========  =========  =========  ========  ===
obj_tile      final     34,135   33.0      0          0          0         0
spectral      final     114,065  32.9      -39.2      -397       0         2
epie_engine   groute    -        30.2      -226.7     -         -7.1      -
============  ========  =======  ========  =========  =========  ========  ===

What was found and fixed on the way:

- The north SRAM row sat 18 nm off the M4 track grid, so the router found
  no access to its pins. The floorplan now snaps each macro onto the grid.
- Edge pins on M5 stood within spacing of the M5 straps (9 router
  violations). Pin placement now skips the straps.
- Global route overflowed by one or two tracks at the mouths of the macro
  channels. Soft blockages along the pin edges and across the channel
  mouths, and no derating on M5 and M6, cleared it at both partitions.
- The layout tool's extraction reaches timing only through a SPEF; read
  directly, the first ECO repaired against wireless timing.
- The tile's ``up_`` port registers stand beside their pins; left to the
  placer, an output buffer alone took 100 ps.

A whole sign-off of the tile (base) ended FAIL with 22 checks passed:
setup -4.1 ps on input ports, static drop 1.61% at clustered SRAM clock
drivers, two router-unflagged DRC rules, and the gate-level runs stopping
at the first clock edge before reset (a bench fault, since fixed). The
``spectral`` run read a GDS that was being rewritten and must be repeated.
At the top the tree builder balanced the hub against the partitions' views
at about 1 ns of insertion, and global route overflowed in the corridor
under ``spectral``'s pins. Every miss is in ``signoff/pending``.
