name,figure,value
rdv_part,bench_bist_cycles,2570
rdv_part,bench_bist_idle_cycles,2569
rdv_part,bench_cycles,8405
rdv_part,bench_headers_per_cycle,1
rdv_part,bench_hot_queue_headers_per_cycle,1
rdv_part,bench_idle_end_ns,8405
rdv_part,bench_idle_start_ns,6405
rdv_part,bench_latency_cycles,11
rdv_part,bench_max_in_flight,16
rdv_part,bench_one_bank_headers_per_cycle,0.5
rdv_part,bench_resubmitted,31
rdv_part,bench_virus_end_ns,5844.5
rdv_part,bench_virus_start_ns,2844.5
rdv_part,cell_area_um2,1109.63
rdv_part,core_area_um2,12553.1
rdv_part,die_area_um2,13042.7
rdv_part,excepted_endpoints,0
rdv_part,exceptions,3
rdv_part,hold_slack_ns,0.004794
rdv_part,period_ns,1
rdv_part,power_mw,29.2676
rdv_part,setup_slack_ns,0.00524
rdv_part,synth_cells,6450
rdv_part,timed_endpoints,9159
rdv_part,wire_length_um,75242.7
rdv_top,bench_bist_cycles,2570
rdv_top,bench_bist_idle_cycles,2569
rdv_top,bench_cycles,8405
rdv_top,bench_headers_per_cycle,1
rdv_top,bench_hot_queue_headers_per_cycle,1
rdv_top,bench_idle_end_ns,8405
rdv_top,bench_idle_start_ns,6405
rdv_top,bench_latency_cycles,11
rdv_top,bench_max_in_flight,16
rdv_top,bench_one_bank_headers_per_cycle,0.5
rdv_top,bench_resubmitted,31
rdv_top,bench_virus_end_ns,5844.5
rdv_top,bench_virus_start_ns,2844.5
rdv_top,cell_area_um2,3779.34
rdv_top,core_area_um2,70515.4
rdv_top,die_area_um2,73280.7
rdv_top,excepted_endpoints,6
rdv_top,exceptions,8
rdv_top,hold_slack_ns,0.004873
rdv_top,max_delays_ns,1
rdv_top,period_ns,1
rdv_top,power_mw,146.304
rdv_top,setup_slack_ns,-0.035381
rdv_top,synth_cells,19498
rdv_top,timed_endpoints,37185
rdv_top,wire_length_um,362814
