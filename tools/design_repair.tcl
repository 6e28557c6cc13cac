# Placement hook: design-rule repair that also builds buffer trees on the
# nets of ports under case analysis (scan_en, test_mode), which the plain
# repair leaves with all their loads (RSZ-9702).
repair_design -case_ports
