name,figure,value
amo_bank,bench_barrier_alternating_rpc,0.5006
amo_bank,bench_barrier_cached_rpc,1
amo_bank,bench_llc_to_rsp_cycles,5
amo_bank,bench_release_to_grant_cycles,1
amo_bank,bench_release_twice_wrong_pairs,0
amo_bank,bench_req_per_cycle,2
amo_bank,bench_req_to_llc_cycles,9
amo_bank,bench_victim_alone_rpc,1
amo_bank,bench_victim_hammer_rpc,1.0005
amo_bank,cell_area_um2,3989.28
amo_bank,core_area_um2,9856.78
amo_bank,die_area_um2,10122.5
amo_bank,excepted_endpoints,0
amo_bank,exceptions,4
amo_bank,hold_slack_ns,0.005528
amo_bank,period_ns,1.0718
amo_bank,power_mw,32.1735
amo_bank,setup_slack_ns,0.040612
amo_bank,synth_cells,22883
amo_bank,timed_endpoints,22830
amo_bank,wire_length_um,196551
amo_bank_r978,bench_barrier_alternating_rpc,0.5006
amo_bank_r978,bench_barrier_cached_rpc,1
amo_bank_r978,bench_llc_to_rsp_cycles,5
amo_bank_r978,bench_release_to_grant_cycles,1
amo_bank_r978,bench_release_twice_wrong_pairs,0
amo_bank_r978,bench_req_per_cycle,2
amo_bank_r978,bench_req_to_llc_cycles,9
amo_bank_r978,bench_victim_alone_rpc,1
amo_bank_r978,bench_victim_hammer_rpc,1.0005
amo_bank_r978,cell_area_um2,3989.28
amo_bank_r978,core_area_um2,9856.78
amo_bank_r978,die_area_um2,10122.5
amo_bank_r978,excepted_endpoints,0
amo_bank_r978,exceptions,4
amo_bank_r978,hold_slack_ns,0.005528
amo_bank_r978,period_ns,1.0225
amo_bank_r978,power_mw,33.4275
amo_bank_r978,setup_slack_ns,0.02637
amo_bank_r978,synth_cells,22883
amo_bank_r978,timed_endpoints,22830
amo_bank_r978,wire_length_um,196551
amo_fop,bench_cycles,7301
amo_fop,cell_area_um2,7260.48
amo_fop,core_area_um2,15406.5
amo_fop,die_area_um2,15726.8
amo_fop,excepted_endpoints,0
amo_fop,exceptions,4
amo_fop,hold_slack_ns,0.004424
amo_fop,period_ns,1.0718
amo_fop,power_mw,36.163
amo_fop,setup_slack_ns,0.047448
amo_fop,synth_cells,32266
amo_fop,timed_endpoints,50928
amo_fop,wire_length_um,297295
amo_fop_r978,bench_cycles,7301
amo_fop_r978,cell_area_um2,7260.48
amo_fop_r978,core_area_um2,15406.5
amo_fop_r978,die_area_um2,15726.8
amo_fop_r978,eco_changed_share,0.00930653
amo_fop_r978,excepted_endpoints,0
amo_fop_r978,exceptions,4
amo_fop_r978,hold_slack_ns,0.004424
amo_fop_r978,period_ns,1.0225
amo_fop_r978,power_mw,37.6415
amo_fop_r978,setup_slack_ns,0.018311
amo_fop_r978,synth_cells,32266
amo_fop_r978,timed_endpoints,50928
amo_fop_r978,wire_length_um,297295
stoat_amo,bench_barrier_alternating_rpc,0.5006
stoat_amo,bench_barrier_cached_rpc,1
stoat_amo,bench_llc_to_rsp_cycles,5
stoat_amo,bench_release_to_grant_cycles,1
stoat_amo,bench_release_twice_wrong_pairs,0
stoat_amo,bench_req_per_cycle,2
stoat_amo,bench_req_to_llc_cycles,9
stoat_amo,bench_victim_alone_rpc,1
stoat_amo,bench_victim_hammer_rpc,1.0005
stoat_amo,cell_area_um2,8285.76
stoat_amo,core_area_um2,82730.4
stoat_amo,die_area_um2,85279.7
stoat_amo,die_aspect,1.45714
stoat_amo,excepted_endpoints,58
stoat_amo,exceptions,8
stoat_amo,hold_slack_ns,0.004917
stoat_amo,max_delays_ns,11.0718
stoat_amo,period_ns,1.0718
stoat_amo,power_mw,179.735
stoat_amo,setup_slack_ns,0.069386
stoat_amo,synth_cells,33200
stoat_amo,timed_endpoints,53409
stoat_amo,victim_ratio,1.0005
stoat_amo,wire_length_um,474059
stoat_amo_r978,bench_barrier_alternating_rpc,0.5006
stoat_amo_r978,bench_barrier_cached_rpc,1
stoat_amo_r978,bench_llc_to_rsp_cycles,5
stoat_amo_r978,bench_release_to_grant_cycles,1
stoat_amo_r978,bench_release_twice_wrong_pairs,0
stoat_amo_r978,bench_req_per_cycle,2
stoat_amo_r978,bench_req_to_llc_cycles,9
stoat_amo_r978,bench_victim_alone_rpc,1
stoat_amo_r978,bench_victim_hammer_rpc,1.0005
stoat_amo_r978,cell_area_um2,8285.76
stoat_amo_r978,core_area_um2,82730.4
stoat_amo_r978,die_area_um2,85279.7
stoat_amo_r978,die_aspect,1.45714
stoat_amo_r978,eco_changed_share,0.000872324
stoat_amo_r978,excepted_endpoints,58
stoat_amo_r978,exceptions,8
stoat_amo_r978,hold_slack_ns,0.004917
stoat_amo_r978,max_delays_ns,11.0225
stoat_amo_r978,period_ns,1.0225
stoat_amo_r978,power_mw,186.954
stoat_amo_r978,setup_slack_ns,0.027909
stoat_amo_r978,synth_cells,33200
stoat_amo_r978,timed_endpoints,53409
stoat_amo_r978,victim_ratio,1.0005
stoat_amo_r978,wire_length_um,474059
