name,figure,value
collision_resolver,bench_pass_cycles,1242
collision_resolver,cell_area_um2,620320
collision_resolver,core_area_um2,3.31604e+06
collision_resolver,die_area_um2,3.33655e+06
collision_resolver,excepted_endpoints,12
collision_resolver,exceptions,5
collision_resolver,hold_slack_ns,0.095566
collision_resolver,max_delays_ns,10
collision_resolver,period_ns,11.764
collision_resolver,power_mw,83.4954
collision_resolver,setup_slack_ns,0.23157
collision_resolver,synth_cells,51208
collision_resolver,timed_endpoints,46403
collision_resolver,wire_length_um,3.30502e+06
collision_resolver_narrow,bench_pass_cycles,1242
collision_resolver_narrow,cell_area_um2,619824
collision_resolver_narrow,core_area_um2,3.19227e+06
collision_resolver_narrow,die_area_um2,3.21231e+06
collision_resolver_narrow,excepted_endpoints,12
collision_resolver_narrow,exceptions,5
collision_resolver_narrow,hold_slack_ns,0.096539
collision_resolver_narrow,max_delays_ns,10
collision_resolver_narrow,period_ns,11.764
collision_resolver_narrow,power_mw,82.6839
collision_resolver_narrow,setup_slack_ns,0.237402
collision_resolver_narrow,synth_cells,51208
collision_resolver_narrow,timed_endpoints,46394
collision_resolver_narrow,wire_length_um,3.10043e+06
