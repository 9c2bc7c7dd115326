name,figure,value
rdm,bench_ldpc_entry_cycles,3223
rdm,bench_turbo_drain_cycles,1537
rdm,cell_area_um2,20429.7
rdm,core_area_um2,72684.4
rdm,die_area_um2,75097.5
rdm,excepted_endpoints,16868
rdm,exceptions,8
rdm,hold_slack_ns,-0.019881
rdm,max_delays_ns,0.943
rdm,period_ns,0.943
rdm,power_mw,110.088
rdm,setup_slack_ns,-0.021252
rdm,synth_cells,100289
rdm,timed_endpoints,131364
rdm,wire_length_um,1.55188e+06
