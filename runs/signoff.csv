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
olt,cell_area_um2,10739.9
olt,core_area_um2,31390.2
olt,die_area_um2,31390.2
olt,excepted_endpoints,5088
olt,exceptions,12
olt,hold_slack_ns,0.011729
olt,max_delays_ns,5
olt,period_ns,1.111
olt,power_mw,61.5395
olt,setup_slack_ns,0.028611
olt,synth_cells,50647
olt,timed_endpoints,66926
olt,wire_length_um,768627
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
olt_final,cell_area_um2,11708.9
olt_final,core_area_um2,31390.2
olt_final,die_area_um2,31390.2
olt_final,excepted_endpoints,5600
olt_final,exceptions,12
olt_final,hold_slack_ns,0.013012
olt_final,max_delays_ns,5
olt_final,period_ns,1.111
olt_final,power_mw,63.8654
olt_final,setup_slack_ns,0.087556
olt_final,synth_cells,55523
olt_final,timed_endpoints,72164
olt_final,wire_length_um,819509
