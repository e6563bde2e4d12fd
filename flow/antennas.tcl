# Antenna diodes after global routing, with a 30% margin on the ratio so
# that the detailed routes, which differ from the guides, stay inside the rule

# Each round ends in an incremental global route with the router's settings of
# the first call (20 congestion rounds, no overflow allowed); in route3 the
# first of them had not ended after 40 minutes. They get three rounds and
# leave any single-track overflow to the detailed router, as after repair.
grt::set_allow_congestion 1
grt::set_congestion_iterations 3
repair_antennas -ratio_margin 30 -iterations 5
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
