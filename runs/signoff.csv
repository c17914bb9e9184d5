name,figure,value
collision_resolver,bench_pass_cycles,1242
collision_resolver,cell_area_um2,611734
collision_resolver,core_area_um2,3.31604e+06
collision_resolver,die_area_um2,3.33655e+06
collision_resolver,excepted_endpoints,12
collision_resolver,exceptions,5
collision_resolver,hold_slack_ns,0.096662
collision_resolver,max_delays_ns,10
collision_resolver,period_ns,11.764
collision_resolver,power_mw,82.1885
collision_resolver,setup_slack_ns,0.259828
collision_resolver,synth_cells,51388
collision_resolver,timed_endpoints,46339
collision_resolver,wire_length_um,3.11667e+06
collision_resolver_narrow,bench_pass_cycles,1242
collision_resolver_narrow,cell_area_um2,606473
collision_resolver_narrow,core_area_um2,3.19227e+06
collision_resolver_narrow,die_area_um2,3.21231e+06
collision_resolver_narrow,excepted_endpoints,12
collision_resolver_narrow,exceptions,5
collision_resolver_narrow,hold_slack_ns,0.111953
collision_resolver_narrow,max_delays_ns,10
collision_resolver_narrow,period_ns,11.764
collision_resolver_narrow,power_mw,81.3675
collision_resolver_narrow,setup_slack_ns,0.210895
collision_resolver_narrow,synth_cells,51388
collision_resolver_narrow,timed_endpoints,46303
collision_resolver_narrow,wire_length_um,3.05377e+06
