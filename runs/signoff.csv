name,figure,value
olt,bench_cycles,23680
olt,bench_idle_end_ns,16643
olt,bench_idle_start_ns,7755
olt,bench_latency_request_issue,4
olt,bench_latency_result_response,6
olt,bench_mlookups_per_s,900
olt,bench_one_bank_mlookups_per_s,900
olt,bench_one_bank_mresults_per_s,900
olt,bench_one_coprocessor_mlookups_per_s,900
olt,bench_one_coprocessor_results_per_1000_cycles,999
olt,bench_peak_outstanding,975
olt,bench_result_link_transfers_per_1000_cycles,1000
olt,bench_workload_end_ns,24291
olt,bench_workload_start_ns,6515
olt,cell_area_um2,10759.1
olt,core_area_um2,31390.2
olt,die_area_um2,31390.2
olt,excepted_endpoints,5086
olt,exceptions,12
olt,hold_slack_ns,0.013125
olt,max_delays_ns,5
olt,period_ns,1.111
olt,power_mw,61.7095
olt,setup_slack_ns,0.055816
olt,synth_cells,51131
olt,timed_endpoints,66925
olt,wire_length_um,766866
olt_final,bench_cycles,23680
olt_final,bench_idle_end_ns,16643
olt_final,bench_idle_start_ns,7755
olt_final,bench_latency_request_issue,4
olt_final,bench_latency_result_response,6
olt_final,bench_mlookups_per_s,900
olt_final,bench_one_bank_mlookups_per_s,900
olt_final,bench_one_bank_mresults_per_s,900
olt_final,bench_one_coprocessor_mlookups_per_s,900
olt_final,bench_one_coprocessor_results_per_1000_cycles,999
olt_final,bench_peak_outstanding,975
olt_final,bench_replica_latency_request_issue,4
olt_final,bench_replica_latency_result_response,6
olt_final,bench_replica_mlookups_per_s,898
olt_final,bench_result_link_transfers_per_1000_cycles,1000
olt_final,bench_workload_end_ns,24291
olt_final,bench_workload_start_ns,6515
olt_final,cell_area_um2,11764.7
olt_final,core_area_um2,31390.2
olt_final,die_area_um2,31390.2
olt_final,excepted_endpoints,5600
olt_final,exceptions,12
olt_final,hold_slack_ns,0.01342
olt_final,max_delays_ns,5
olt_final,period_ns,1.111
olt_final,power_mw,64.2206
olt_final,setup_slack_ns,0.052047
olt_final,synth_cells,55619
olt_final,timed_endpoints,72164
olt_final,wire_length_um,832732
