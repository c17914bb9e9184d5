name,figure,value
collision_resolver,bench_pass_cycles,1242
collision_resolver,cell_area_um2,613878
collision_resolver,core_area_um2,3.31604e+06
collision_resolver,die_area_um2,3.33655e+06
collision_resolver,excepted_endpoints,12
collision_resolver,exceptions,5
collision_resolver,hold_slack_ns,0.099463
collision_resolver,max_delays_ns,10
collision_resolver,period_ns,11.764
collision_resolver,power_mw,109.628
collision_resolver,setup_slack_ns,0.265401
collision_resolver,synth_cells,51131
collision_resolver,timed_endpoints,45736
collision_resolver,wire_length_um,3.11322e+06
collision_resolver_eco1,bench_pass_cycles,1242
collision_resolver_eco1,cell_area_um2,614144
collision_resolver_eco1,core_area_um2,3.31604e+06
collision_resolver_eco1,die_area_um2,3.33655e+06
collision_resolver_eco1,excepted_endpoints,12
collision_resolver_eco1,exceptions,5
collision_resolver_eco1,hold_slack_ns,0.09942
collision_resolver_eco1,max_delays_ns,10
collision_resolver_eco1,period_ns,11.764
collision_resolver_eco1,power_mw,109.641
collision_resolver_eco1,setup_slack_ns,0.265401
collision_resolver_eco1,synth_cells,51338
collision_resolver_eco1,timed_endpoints,45741
collision_resolver_eco1,wire_length_um,3.11617e+06
collision_resolver_narrow,bench_pass_cycles,1242
collision_resolver_narrow,cell_area_um2,597025
collision_resolver_narrow,core_area_um2,3.19227e+06
collision_resolver_narrow,die_area_um2,3.21231e+06
collision_resolver_narrow,excepted_endpoints,14
collision_resolver_narrow,exceptions,5
collision_resolver_narrow,hold_slack_ns,0.085817
collision_resolver_narrow,max_delays_ns,10
collision_resolver_narrow,period_ns,11.764
collision_resolver_narrow,power_mw,109.275
collision_resolver_narrow,setup_slack_ns,0.241977
collision_resolver_narrow,synth_cells,51131
collision_resolver_narrow,timed_endpoints,45736
collision_resolver_narrow,wire_length_um,2.95688e+06
collision_resolver_narrow_eco1,bench_pass_cycles,1242
collision_resolver_narrow_eco1,cell_area_um2,597290
collision_resolver_narrow_eco1,core_area_um2,3.19227e+06
collision_resolver_narrow_eco1,die_area_um2,3.21231e+06
collision_resolver_narrow_eco1,excepted_endpoints,14
collision_resolver_narrow_eco1,exceptions,5
collision_resolver_narrow_eco1,hold_slack_ns,0.085817
collision_resolver_narrow_eco1,max_delays_ns,10
collision_resolver_narrow_eco1,period_ns,11.764
collision_resolver_narrow_eco1,power_mw,109.284
collision_resolver_narrow_eco1,setup_slack_ns,0.242064
collision_resolver_narrow_eco1,synth_cells,51338
collision_resolver_narrow_eco1,timed_endpoints,45741
collision_resolver_narrow_eco1,wire_length_um,2.95938e+06
