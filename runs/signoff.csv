name,figure,value
rdm,bench_ldpc_entry_cycles,3223
rdm,bench_turbo_drain_cycles,1537
rdm,cell_area_um2,20600.9
rdm,core_area_um2,72684.4
rdm,die_area_um2,75097.5
rdm,excepted_endpoints,17112
rdm,exceptions,8
rdm,hold_slack_ns,-0.004666
rdm,max_delays_ns,0.943
rdm,period_ns,0.943
rdm,power_mw,111.424
rdm,setup_slack_ns,-0.087927
rdm,synth_cells,98240
rdm,timed_endpoints,133948
rdm,wire_length_um,1.52821e+06
