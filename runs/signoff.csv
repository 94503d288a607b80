name,figure,value
mhc,bench_cull_latency_cycles,7
mhc,bench_hit_rate,0.4987
mhc,bench_stack_rate,1
mhc,cell_area_um2,9040.61
mhc,core_area_um2,47701.1
mhc,die_area_um2,48675.3
mhc,excepted_endpoints,340
mhc,exceptions,10
mhc,hold_slack_ns,-0.027429
mhc,max_delays_ns,1.0667
mhc,period_ns,1.0667
mhc,power_mw,113.438
mhc,setup_slack_ns,-0.309563
mhc,synth_cells,52469
mhc,timed_endpoints,40012
mhc,wire_length_um,831397
