name,figure,value
olt,bench_cycles,27082
olt,bench_idle_end_ns,16643
olt,bench_idle_start_ns,7755
olt,bench_latency_request_issue,4
olt,bench_latency_result_response,6
olt,bench_mlookups_per_s,900
olt,bench_one_bank_mlookups_per_s,900
olt,bench_one_bank_mresults_per_s,900
olt,bench_one_coprocessor_mlookups_per_s,900
olt,bench_one_coprocessor_results_per_1000_cycles,999
olt,bench_result_link_transfers_per_1000_cycles,1000
olt,bench_workload_end_ns,28735
olt,bench_workload_start_ns,6515
olt,cell_area_um2,11250.4
olt,core_area_um2,31390.2
olt,die_area_um2,31390.2
olt,excepted_endpoints,288
olt,exceptions,10
olt,hold_slack_ns,0.009804
olt,max_delays_ns,1
olt,period_ns,1.111
olt,power_mw,84.6889
olt,setup_slack_ns,0.025842
olt,synth_cells,50227
olt,timed_endpoints,64390
olt,wire_length_um,767351
