name,figure,value
spm_cache,bench_bist_cycles,6412
spm_cache,bench_hits_per_cycle,2
spm_cache,bench_load_hit_cycles,6
spm_cache,bench_peak_end_ns,6033.47
spm_cache,bench_peak_start_ns,3245.17
spm_cache,bench_throughput_end_ns,3234.59
spm_cache,bench_throughput_start_ns,1851.61
spm_cache,bench_warmup_end_ns,1851.61
spm_cache,bench_warmup_start_ns,463.932
spm_cache,cell_area_um2,7817.46
spm_cache,core_area_um2,35896.8
spm_cache,die_area_um2,37563.1
spm_cache,excepted_endpoints,7154
spm_cache,exceptions,36
spm_cache,hold_slack_ns,0.008873
spm_cache,max_delays_ns,56.176
spm_cache,period_ns,1.176
spm_cache,power_mw,74.6186
spm_cache,setup_slack_ns,0.018984
spm_cache,synth_cells,36490
spm_cache,timed_endpoints,95749
spm_cache,wire_length_um,799115
