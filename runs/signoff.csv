name,figure,value
ormer_vmu,bench_init_cycles,71
ormer_vmu,bench_load_hit_cycles,9
ormer_vmu,bench_refill_beat_cycles,6
ormer_vmu,bench_vload128_cycles,27
ormer_vmu,cell_area_um2,4043.75
ormer_vmu,core_area_um2,88978.3
ormer_vmu,die_area_um2,89657.9
ormer_vmu,excepted_endpoints,326
ormer_vmu,exceptions,7
ormer_vmu,hold_slack_ns,0.015982
ormer_vmu,max_delays_ns,1.176
ormer_vmu,period_ns,1.176
ormer_vmu,power_mw,86.4901
ormer_vmu,setup_slack_ns,0.093377
ormer_vmu,synth_cells,18166
ormer_vmu,timed_endpoints,32753
ormer_vmu,wire_length_um,645209
ormer_vmu_metal1,bench_init_cycles,71
ormer_vmu_metal1,bench_load_hit_cycles,9
ormer_vmu_metal1,bench_refill_beat_cycles,6
ormer_vmu_metal1,bench_vload128_cycles,27
ormer_vmu_metal1,cell_area_um2,5295.56
ormer_vmu_metal1,core_area_um2,88978.3
ormer_vmu_metal1,die_area_um2,89657.9
ormer_vmu_metal1,excepted_endpoints,322
ormer_vmu_metal1,exceptions,7
ormer_vmu_metal1,hold_slack_ns,0.015985
ormer_vmu_metal1,max_delays_ns,1.176
ormer_vmu_metal1,period_ns,1.176
ormer_vmu_metal1,power_mw,132.525
ormer_vmu_metal1,setup_slack_ns,0.055799
ormer_vmu_metal1,synth_cells,18198
ormer_vmu_metal1,timed_endpoints,32729
ormer_vmu_metal1,wire_length_um,622695
vmu_access,bench_init_cycles,71
vmu_access,bench_load_hit_cycles,9
vmu_access,bench_refill_beat_cycles,6
vmu_access,bench_vload128_cycles,27
vmu_access,cell_area_um2,6075.15
vmu_access,core_area_um2,8034.1
vmu_access,die_area_um2,8167.66
vmu_access,excepted_endpoints,0
vmu_access,exceptions,1
vmu_access,hold_slack_ns,0.008176
vmu_access,period_ns,1.176
vmu_access,power_mw,5.83659
vmu_access,setup_slack_ns,0.032436
vmu_access,synth_cells,27019
vmu_access,timed_endpoints,49933
vmu_access,wire_length_um,308121
vmu_bank,bench_init_cycles,71
vmu_bank,bench_load_hit_cycles,9
vmu_bank,bench_refill_beat_cycles,6
vmu_bank,bench_vload128_cycles,27
vmu_bank,cell_area_um2,4577.84
vmu_bank,core_area_um2,12706.5
vmu_bank,die_area_um2,12957.5
vmu_bank,excepted_endpoints,0
vmu_bank,exceptions,1
vmu_bank,hold_slack_ns,0.006438
vmu_bank,period_ns,1.176
vmu_bank,power_mw,18.6661
vmu_bank,setup_slack_ns,0.067332
vmu_bank,synth_cells,21130
vmu_bank,timed_endpoints,39278
vmu_bank,wire_length_um,288797
