name,figure,value
collision_resolver,bench_pass_cycles,1242
collision_resolver,cell_area_um2,611619
collision_resolver,core_area_um2,3.31604e+06
collision_resolver,die_area_um2,3.33655e+06
collision_resolver,excepted_endpoints,12
collision_resolver,exceptions,5
collision_resolver,hold_slack_ns,0.097686
collision_resolver,max_delays_ns,10
collision_resolver,period_ns,11.764
collision_resolver,power_mw,109.535
collision_resolver,setup_slack_ns,0.274529
collision_resolver,synth_cells,51131
collision_resolver,timed_endpoints,45985
collision_resolver,wire_length_um,3.12266e+06
collision_resolver_eco1,bench_pass_cycles,1242
collision_resolver_eco1,cell_area_um2,611871
collision_resolver_eco1,core_area_um2,3.31604e+06
collision_resolver_eco1,die_area_um2,3.33655e+06
collision_resolver_eco1,excepted_endpoints,12
collision_resolver_eco1,exceptions,5
collision_resolver_eco1,hold_slack_ns,0.097657
collision_resolver_eco1,max_delays_ns,10
collision_resolver_eco1,period_ns,11.764
collision_resolver_eco1,power_mw,109.546
collision_resolver_eco1,setup_slack_ns,0.18797
collision_resolver_eco1,synth_cells,51338
collision_resolver_eco1,timed_endpoints,45990
collision_resolver_eco1,wire_length_um,3.12525e+06
collision_resolver_narrow,bench_pass_cycles,1242
collision_resolver_narrow,cell_area_um2,596860
collision_resolver_narrow,core_area_um2,3.19227e+06
collision_resolver_narrow,die_area_um2,3.21231e+06
collision_resolver_narrow,excepted_endpoints,14
collision_resolver_narrow,exceptions,5
collision_resolver_narrow,hold_slack_ns,0.104565
collision_resolver_narrow,max_delays_ns,10
collision_resolver_narrow,period_ns,11.764
collision_resolver_narrow,power_mw,108.183
collision_resolver_narrow,setup_slack_ns,0.256454
collision_resolver_narrow,synth_cells,51131
collision_resolver_narrow,timed_endpoints,45974
collision_resolver_narrow,wire_length_um,2.9479e+06
collision_resolver_narrow_eco1,bench_pass_cycles,1242
collision_resolver_narrow_eco1,cell_area_um2,597111
collision_resolver_narrow_eco1,core_area_um2,3.19227e+06
collision_resolver_narrow_eco1,die_area_um2,3.21231e+06
collision_resolver_narrow_eco1,excepted_endpoints,14
collision_resolver_narrow_eco1,exceptions,5
collision_resolver_narrow_eco1,hold_slack_ns,0.104565
collision_resolver_narrow_eco1,max_delays_ns,10
collision_resolver_narrow_eco1,period_ns,11.764
collision_resolver_narrow_eco1,power_mw,108.195
collision_resolver_narrow_eco1,setup_slack_ns,0.155561
collision_resolver_narrow_eco1,synth_cells,51338
collision_resolver_narrow_eco1,timed_endpoints,45979
collision_resolver_narrow_eco1,wire_length_um,2.95031e+06
