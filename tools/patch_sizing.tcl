# Sizing pass of the timing patch stage (flow/patch.tcl), with the layout
# tool's own name for its sizing moves. The stage's fallback,
# '-sequence sizeup', is taken by the tool as a different set of moves:
# on the base top it gave another layout (final.def 022b88e0 against the
# signed-off 3ceaf548, run top-base6).
repair_timing -setup -setup_margin $margin -sequence size -skip_vt_swap
