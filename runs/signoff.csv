name,figure,value
fsa_chip,bench_dieplane_busy_pct,32.8
fsa_chip,bench_virus_end_ns,990592
fsa_chip,bench_virus_start_ns,938442
fsa_chip,bench_workload_end_ns,4.16369e+06
fsa_chip,bench_workload_start_ns,1.80374e+06
fsa_chip,cell_area_um2,931616
fsa_chip,core_area_um2,4.52936e+06
fsa_chip,die_area_um2,8.57904e+06
fsa_chip,excepted_endpoints,4456
fsa_chip,exceptions,24
fsa_chip,hold_slack_ns,0.050257
fsa_chip,max_delays_ns,28.89
fsa_chip,multicycles,41
fsa_chip,period_ns,8.695
fsa_chip,power_mw,93.1472
fsa_chip,setup_slack_ns,0.138762
fsa_chip,synth_cells,38656
fsa_chip,timed_endpoints,64306
fsa_chip,wire_length_um,4.85793e+06
fsa_chip-compact,bench_dieplane_busy_pct,32.8
fsa_chip-compact,bench_virus_end_ns,990592
fsa_chip-compact,bench_virus_start_ns,938442
fsa_chip-compact,bench_workload_end_ns,4.16369e+06
fsa_chip-compact,bench_workload_start_ns,1.80374e+06
fsa_chip-compact,cell_area_um2,912879
fsa_chip-compact,core_area_um2,3.65582e+06
fsa_chip-compact,die_area_um2,7.35494e+06
fsa_chip-compact,excepted_endpoints,4460
fsa_chip-compact,exceptions,24
fsa_chip-compact,hold_slack_ns,0.051406
fsa_chip-compact,max_delays_ns,28.89
fsa_chip-compact,multicycles,41
fsa_chip-compact,period_ns,8.695
fsa_chip-compact,power_mw,92.9548
fsa_chip-compact,setup_slack_ns,0.169435
fsa_chip-compact,synth_cells,38656
fsa_chip-compact,timed_endpoints,64308
fsa_chip-compact,wire_length_um,4.63993e+06
fsa_chip-eco,bench_dieplane_busy_pct,32.8
fsa_chip-eco,bench_virus_end_ns,990592
fsa_chip-eco,bench_virus_start_ns,938442
fsa_chip-eco,bench_workload_end_ns,4.16369e+06
fsa_chip-eco,bench_workload_start_ns,1.80374e+06
fsa_chip-eco,cell_area_um2,931662
fsa_chip-eco,core_area_um2,4.52936e+06
fsa_chip-eco,die_area_um2,8.57904e+06
fsa_chip-eco,excepted_endpoints,4456
fsa_chip-eco,exceptions,24
fsa_chip-eco,hold_slack_ns,0.003288
fsa_chip-eco,max_delays_ns,28.89
fsa_chip-eco,multicycles,41
fsa_chip-eco,period_ns,8.695
fsa_chip-eco,power_mw,93.4129
fsa_chip-eco,setup_slack_ns,0.094307
fsa_chip-eco,synth_cells,38656
fsa_chip-eco,timed_endpoints,64306
fsa_chip-eco,wire_length_um,4.85797e+06
