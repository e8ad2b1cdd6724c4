name,figure,value
kmap,bench_first_probe_latency_cycles,16
kmap,bench_peak_cycles_per_voxel,4
kmap,bench_sustained_cycles_per_voxel,4.398
kmap,cell_area_um2,12649.9
kmap,core_area_um2,150503
kmap,die_area_um2,150503
kmap,excepted_endpoints,1160
kmap,exceptions,7
kmap,hold_slack_ns,0.00163
kmap,max_delays_ns,1.25
kmap,period_ns,1.25
kmap,power_mw,254.979
kmap,setup_slack_ns,0.005681
kmap,synth_cells,68488
kmap,timed_endpoints,71557
kmap,wire_length_um,775950
kmap_bank,bench_first_probe_latency_cycles,16
kmap_bank,bench_peak_cycles_per_voxel,4
kmap_bank,bench_sustained_cycles_per_voxel,4.398
kmap_bank,cell_area_um2,3421.11
kmap_bank,core_area_um2,11409.5
kmap_bank,die_area_um2,11878.6
kmap_bank,excepted_endpoints,0
kmap_bank,exceptions,1
kmap_bank,hold_slack_ns,0.007534
kmap_bank,period_ns,1.25
kmap_bank,power_mw,29.0553
kmap_bank,setup_slack_ns,0.016386
kmap_bank,synth_cells,23900
kmap_bank,timed_endpoints,15906
kmap_bank,wire_length_um,181025
