name,figure,value
mhc,bench_cull_latency_cycles,7
mhc,bench_hit_rate,0.5
mhc,bench_stack_rate,1
mhc,cell_area_um2,9188.78
mhc,core_area_um2,47701.1
mhc,die_area_um2,48675.3
mhc,excepted_endpoints,352
mhc,exceptions,10
mhc,hold_slack_ns,0.008282
mhc,max_delays_ns,1.0667
mhc,period_ns,1.0667
mhc,power_mw,114.664
mhc,setup_slack_ns,0.021209
mhc,synth_cells,53996
mhc,timed_endpoints,41664
mhc,wire_length_um,829673
mhc_eco,bench_clamp_cull_latency_cycles,7
mhc_eco,bench_cull_latency_cycles,7
mhc_eco,bench_hit_rate,0.5
mhc_eco,bench_stack_rate,1
mhc_eco,cell_area_um2,9195.15
mhc_eco,core_area_um2,47701.1
mhc_eco,die_area_um2,48675.3
mhc_eco,excepted_endpoints,352
mhc_eco,exceptions,10
mhc_eco,hold_slack_ns,0.008315
mhc_eco,max_delays_ns,1.0667
mhc_eco,period_ns,1.0667
mhc_eco,power_mw,114.797
mhc_eco,setup_slack_ns,0.023369
mhc_eco,synth_cells,53898
mhc_eco,timed_endpoints,41664
mhc_eco,wire_length_um,838120
