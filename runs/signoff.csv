name,figure,value
vieste_vp,bench_confident_share,0.0478
vieste_vp,bench_cycles,2000
vieste_vp,bench_group_confident_share,0.0155
vieste_vp,bench_group_cycles,2000
vieste_vp,bench_group_lost_bank_share,0.3646
vieste_vp,bench_group_responses_per_cycle,4
vieste_vp,bench_lost_bank_share,0.5867
vieste_vp,bench_responses_per_cycle,4
vieste_vp,cell_area_um2,9753.06
vieste_vp,core_area_um2,23967.2
vieste_vp,die_area_um2,25370.6
vieste_vp,excepted_endpoints,8
vieste_vp,exceptions,6
vieste_vp,hold_slack_ns,0.003747
vieste_vp,max_delays_ns,1.25
vieste_vp,period_ns,1.25
vieste_vp,power_mw,106.401
vieste_vp,setup_slack_ns,0.010663
vieste_vp,synth_cells,60637
vieste_vp,timed_endpoints,40984
vieste_vp,wire_length_um,836621
