name,figure,value
rdm,bench_ldpc_entry_cycles,3223
rdm,bench_turbo_drain_cycles,1537
rdm,cell_area_um2,21509.3
rdm,core_area_um2,72684.4
rdm,die_area_um2,75097.5
rdm,excepted_endpoints,13864
rdm,exceptions,8
rdm,hold_slack_ns,-0.28338
rdm,max_delays_ns,0.943
rdm,period_ns,0.943
rdm,setup_slack_ns,-0.075664
rdm,synth_cells,100098
rdm,timed_endpoints,123780
rdm,wire_length_um,1.6197e+06
