name,figure,value
spray_pa,bench_mbist_cycles,1344
spray_pa,bench_ref_latency_cycles,10
spray_pa,bench_triangles_per_clock,1.672
spray_pa,cell_area_um2,15347.8
spray_pa,core_area_um2,87033.5
spray_pa,die_area_um2,88713.6
spray_pa,excepted_endpoints,9840
spray_pa,exceptions,15
spray_pa,hold_slack_ns,0.007704
spray_pa,max_delays_ns,0.888
spray_pa,multicycles,7
spray_pa,period_ns,0.8889
spray_pa,power_mw,164.573
spray_pa,setup_slack_ns,0.007562
spray_pa,standard_cell_power_mw,56.6095
spray_pa,synth_cells,95751
spray_pa,timed_endpoints,84251
spray_pa,wire_length_um,2.31958e+06
spray_pa_eco1,bench_mbist_cycles,1344
spray_pa_eco1,bench_ref_latency_cycles,10
spray_pa_eco1,bench_triangles_per_clock,1.672
spray_pa_eco1,cell_area_um2,15415.2
spray_pa_eco1,core_area_um2,87033.5
spray_pa_eco1,die_area_um2,88713.6
spray_pa_eco1,excepted_endpoints,10236
spray_pa_eco1,exceptions,15
spray_pa_eco1,hold_slack_ns,0.008082
spray_pa_eco1,max_delays_ns,0.888
spray_pa_eco1,multicycles,7
spray_pa_eco1,period_ns,0.8889
spray_pa_eco1,power_mw,164.462
spray_pa_eco1,setup_slack_ns,0.026222
spray_pa_eco1,standard_cell_power_mw,56.5036
spray_pa_eco1,synth_cells,96458
spray_pa_eco1,timed_endpoints,84653
spray_pa_eco1,wire_length_um,2.33689e+06
spray_pa_eco2,bench_mbist_cycles,1344
spray_pa_eco2,bench_ref_latency_cycles,10
spray_pa_eco2,bench_triangles_per_clock,1.672
spray_pa_eco2,cell_area_um2,15504.9
spray_pa_eco2,core_area_um2,87033.5
spray_pa_eco2,die_area_um2,88713.6
spray_pa_eco2,excepted_endpoints,10236
spray_pa_eco2,exceptions,15
spray_pa_eco2,hold_slack_ns,0.008009
spray_pa_eco2,max_delays_ns,0.888
spray_pa_eco2,multicycles,7
spray_pa_eco2,period_ns,0.8889
spray_pa_eco2,power_mw,164.467
spray_pa_eco2,setup_slack_ns,0.024395
spray_pa_eco2,standard_cell_power_mw,56.5078
spray_pa_eco2,synth_cells,97110
spray_pa_eco2,timed_endpoints,84653
spray_pa_eco2,wire_length_um,2.3374e+06
spray_pa_spare,bench_mbist_cycles,1344
spray_pa_spare,bench_ref_latency_cycles,10
spray_pa_spare,bench_triangles_per_clock,1.672
spray_pa_spare,cell_area_um2,15504.9
spray_pa_spare,core_area_um2,87033.5
spray_pa_spare,die_area_um2,88713.6
spray_pa_spare,excepted_endpoints,10236
spray_pa_spare,exceptions,15
spray_pa_spare,hold_slack_ns,0.008009
spray_pa_spare,max_delays_ns,0.888
spray_pa_spare,multicycles,7
spray_pa_spare,period_ns,0.8889
spray_pa_spare,power_mw,164.467
spray_pa_spare,setup_slack_ns,0.0244
spray_pa_spare,standard_cell_power_mw,56.5078
spray_pa_spare,synth_cells,96830
spray_pa_spare,timed_endpoints,84653
spray_pa_spare,wire_length_um,2.33734e+06
