name,figure,value
arcus_spp_eco,bench_latency_cycles,27
arcus_spp_eco,bench_samples_per_cycle,1
arcus_spp_eco,cell_area_um2,762698
arcus_spp_eco,core_area_um2,2.64923e+06
arcus_spp_eco,die_area_um2,2.72514e+06
arcus_spp_eco,excepted_endpoints,9399
arcus_spp_eco,exceptions,12
arcus_spp_eco,hold_slack_ns,0.057344
arcus_spp_eco,latency_spread_cycles,0
arcus_spp_eco,max_delays_ns,8
arcus_spp_eco,period_ns,8.51
arcus_spp_eco,power_mw,55.9354
arcus_spp_eco,setup_slack_ns,0.163419
arcus_spp_eco,synth_cells,81187
arcus_spp_eco,timed_endpoints,26587
arcus_spp_eco,wire_length_um,1.88545e+06
