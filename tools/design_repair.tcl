# Design-rule repair, also on the nets of ports under case analysis
# (scan_en, test_mode), which the plain repair leaves with all their loads
# (RSZ-9702). Slew takes a 10% margin, since routing lengthens the scan
# enable's tree after placement.
repair_design -case_ports -slew_margin 10
