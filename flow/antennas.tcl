# Second electrical repair after timing repair. The setup and hold repair
# and their incremental routes leave slew and capacitance misses on long
# nets: on route7's database a repair_design here found 33 slew and 93
# capacitance misses (an inv_1 with 0.56 pF of wire at 3.9 ns) and buffered
# 145 nets. The 10% margins cover the detours of the detailed routes.
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design2.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# The new buffers cost setup and hold (route8's first try: -0.540 to -0.709
# ns of setup and -0.086 to -0.325 ns of hold), so timing is repaired again
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing2.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Antenna diodes after global routing, with a 30% margin on the ratio so
# that the detailed routes, which differ from the guides, stay inside the rule
repair_antennas -ratio_margin 30 -iterations 5
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
