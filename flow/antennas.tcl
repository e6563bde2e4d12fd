# Antenna diodes after global routing, with a 30% margin on the ratio so
# that the detailed routes, which differ from the guides, stay inside the rule

repair_antennas -ratio_margin 30 -iterations 5
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
