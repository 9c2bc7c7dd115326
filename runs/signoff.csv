name,figure,value
rdm,bench_ldpc_entry_cycles,3223
rdm,bench_turbo_drain_cycles,1537
rdm,cell_area_um2,20776.5
rdm,core_area_um2,72684.4
rdm,die_area_um2,75097.5
rdm,excepted_endpoints,16496
rdm,exceptions,8
rdm,hold_slack_ns,-0.061999
rdm,max_delays_ns,0.943
rdm,period_ns,0.943
rdm,power_mw,110.947
rdm,setup_slack_ns,-0.260427
rdm,synth_cells,100098
rdm,timed_endpoints,129852
rdm,wire_length_um,1.6191e+06
