name,figure,value
winkle_dl,bench_afc_credit_cycles,6
winkle_dl,bench_nac_replay_cycles,12
winkle_dl,bench_payload_gbps,139
winkle_dl,cell_area_um2,9719.74
winkle_dl,core_area_um2,28742.4
winkle_dl,die_area_um2,30314.7
winkle_dl,excepted_endpoints,12
winkle_dl,exceptions,11
winkle_dl,hold_slack_ns,0.006596
winkle_dl,max_delays_ns,3.66667
winkle_dl,period_ns,0.888889
winkle_dl,power_mw,105.397
winkle_dl,setup_slack_ns,0.017467
winkle_dl,synth_cells,61261
winkle_dl,timed_endpoints,47043
winkle_dl,wire_length_um,499145
winkle_dl_integrity,bench_afc_credit_cycles,6
winkle_dl_integrity,bench_nac_replay_cycles,12
winkle_dl_integrity,bench_payload_gbps,139
winkle_dl_integrity,cell_area_um2,11403.7
winkle_dl_integrity,core_area_um2,28742.4
winkle_dl_integrity,die_area_um2,30314.7
winkle_dl_integrity,excepted_endpoints,12
winkle_dl_integrity,exceptions,11
winkle_dl_integrity,hold_slack_ns,0.007389
winkle_dl_integrity,max_delays_ns,3.66667
winkle_dl_integrity,period_ns,0.888889
winkle_dl_integrity,power_mw,109.476
winkle_dl_integrity,setup_slack_ns,0.004942
winkle_dl_integrity,synth_cells,71826
winkle_dl_integrity,timed_endpoints,51067
winkle_dl_integrity,wire_length_um,564472
