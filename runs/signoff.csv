name,figure,value
quena_rcs,bench_fp_latency_cycles,4
quena_rcs,bench_grants_per_kcycle,1000
quena_rcs,cell_area_um2,8279.52
quena_rcs,core_area_um2,28547
quena_rcs,die_area_um2,29319.7
quena_rcs,excepted_endpoints,324
quena_rcs,exceptions,19
quena_rcs,hold_slack_ns,0.006297
quena_rcs,max_delays_ns,11.176
quena_rcs,period_ns,1.176
quena_rcs,power_mw,115.827
quena_rcs,setup_slack_ns,0.040248
quena_rcs,synth_cells,51257
quena_rcs,timed_endpoints,41844
quena_rcs,wire_length_um,443920
