# Setup repair after the ECO, at the slow corner alone
#
# At the default price the repair stopped 0.8 ps short on spectral's
# output ports and left exit-wave inputs within 1 ps of zero, which
# sign-off read as misses. Spectral has room (60% utilization), so 1% of
# period is worth 30% of area in this stage.
set_opt_config -area_per_period 30
