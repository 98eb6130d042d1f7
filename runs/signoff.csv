name,figure,value
amo_fop,bench_barrier_alternating_rpc,0.5006
amo_fop,bench_barrier_cached_rpc,1
amo_fop,bench_llc_to_rsp_cycles,5
amo_fop,bench_release_to_grant_cycles,1
amo_fop,bench_req_per_cycle,2
amo_fop,bench_req_to_llc_cycles,9
amo_fop,bench_victim_alone_rpc,1
amo_fop,bench_victim_hammer_rpc,1.0005
amo_fop,cell_area_um2,7613.47
amo_fop,core_area_um2,15390.6
amo_fop,die_area_um2,15704.4
amo_fop,excepted_endpoints,0
amo_fop,exceptions,4
amo_fop,hold_slack_ns,0.007453
amo_fop,period_ns,1.0718
amo_fop,power_mw,36.5748
amo_fop,setup_slack_ns,0.062833
amo_fop,synth_cells,32266
amo_fop,timed_endpoints,50928
amo_fop,wire_length_um,277171
