name,figure,value
kanpur_sst,bench_clip_figures_per_clock,2
kanpur_sst,bench_cycles,2098
kanpur_sst,bench_lookup_latency_cycles,5
kanpur_sst,bench_lookups_per_clock,1
kanpur_sst,bench_steady_end_ns,1790.2
kanpur_sst,bench_steady_start_ns,619.3
kanpur_sst,cell_area_um2,10949.4
kanpur_sst,core_area_um2,44305.9
kanpur_sst,die_area_um2,45223.7
kanpur_sst,excepted_endpoints,128
kanpur_sst,exceptions,24
kanpur_sst,hold_slack_ns,0.002129
kanpur_sst,max_delays_ns,4.868
kanpur_sst,period_ns,6.944
kanpur_sst,power_mw,141.716
kanpur_sst,setup_slack_ns,0.028326
kanpur_sst,synth_cells,51124
kanpur_sst,timed_endpoints,123727
kanpur_sst,wire_length_um,666000
kanpur_sst-compact,bench_clip_figures_per_clock,2
kanpur_sst-compact,bench_cycles,2098
kanpur_sst-compact,bench_lookup_latency_cycles,5
kanpur_sst-compact,bench_lookups_per_clock,1
kanpur_sst-compact,bench_steady_end_ns,1790.2
kanpur_sst-compact,bench_steady_start_ns,619.3
kanpur_sst-compact,cell_area_um2,10820
kanpur_sst-compact,core_area_um2,37914.1
kanpur_sst-compact,die_area_um2,38763.4
kanpur_sst-compact,excepted_endpoints,128
kanpur_sst-compact,exceptions,24
kanpur_sst-compact,hold_slack_ns,0.00692
kanpur_sst-compact,max_delays_ns,4.868
kanpur_sst-compact,period_ns,6.944
kanpur_sst-compact,power_mw,140.999
kanpur_sst-compact,setup_slack_ns,0.039492
kanpur_sst-compact,synth_cells,51124
kanpur_sst-compact,timed_endpoints,123583
kanpur_sst-compact,wire_length_um,620730
kanpur_sst-compact-readback,bench_clip_figures_per_clock,2
kanpur_sst-compact-readback,bench_cycles,2098
kanpur_sst-compact-readback,bench_lookup_latency_cycles,5
kanpur_sst-compact-readback,bench_lookups_per_clock,1
kanpur_sst-compact-readback,bench_steady_end_ns,1790.2
kanpur_sst-compact-readback,bench_steady_start_ns,619.3
kanpur_sst-compact-readback,cell_area_um2,10840.9
kanpur_sst-compact-readback,core_area_um2,37914.1
kanpur_sst-compact-readback,die_area_um2,38763.4
kanpur_sst-compact-readback,excepted_endpoints,128
kanpur_sst-compact-readback,exceptions,22
kanpur_sst-compact-readback,hold_slack_ns,0.00692
kanpur_sst-compact-readback,max_delays_ns,4.868
kanpur_sst-compact-readback,period_ns,6.944
kanpur_sst-compact-readback,power_mw,141.031
kanpur_sst-compact-readback,setup_slack_ns,0.039486
kanpur_sst-compact-readback,synth_cells,51397
kanpur_sst-compact-readback,timed_endpoints,123781
kanpur_sst-compact-readback,wire_length_um,621770
kanpur_sst-readback,bench_clip_figures_per_clock,2
kanpur_sst-readback,bench_cycles,2098
kanpur_sst-readback,bench_lookup_latency_cycles,5
kanpur_sst-readback,bench_lookups_per_clock,1
kanpur_sst-readback,bench_steady_end_ns,1790.2
kanpur_sst-readback,bench_steady_start_ns,619.3
kanpur_sst-readback,cell_area_um2,10970.2
kanpur_sst-readback,core_area_um2,44305.9
kanpur_sst-readback,die_area_um2,45223.7
kanpur_sst-readback,excepted_endpoints,128
kanpur_sst-readback,exceptions,22
kanpur_sst-readback,hold_slack_ns,0.002129
kanpur_sst-readback,max_delays_ns,4.868
kanpur_sst-readback,period_ns,6.944
kanpur_sst-readback,power_mw,141.747
kanpur_sst-readback,setup_slack_ns,0.028326
kanpur_sst-readback,synth_cells,51397
kanpur_sst-readback,timed_endpoints,123925
kanpur_sst-readback,wire_length_um,666846
kanpur_sst_1280,bench_clip_figures_per_clock,2
kanpur_sst_1280,bench_cycles,2098
kanpur_sst_1280,bench_lookup_latency_cycles,5
kanpur_sst_1280,bench_lookups_per_clock,1
kanpur_sst_1280,bench_steady_end_ns,1612.7
kanpur_sst_1280,bench_steady_start_ns,557.8
kanpur_sst_1280,cell_area_um2,11079.4
kanpur_sst_1280,core_area_um2,44305.9
kanpur_sst_1280,die_area_um2,45223.7
kanpur_sst_1280,excepted_endpoints,128
kanpur_sst_1280,exceptions,22
kanpur_sst_1280,hold_slack_ns,0.010439
kanpur_sst_1280,max_delays_ns,4.78125
kanpur_sst_1280,period_ns,6.25
kanpur_sst_1280,power_mw,157.431
kanpur_sst_1280,setup_slack_ns,0.006605
kanpur_sst_1280,synth_cells,51652
kanpur_sst_1280,timed_endpoints,123953
kanpur_sst_1280,wire_length_um,682508
kanpur_sst_256x128,bench_clip_figures_per_clock,2
kanpur_sst_256x128,bench_cycles,2098
kanpur_sst_256x128,bench_lookup_latency_cycles,5
kanpur_sst_256x128,bench_lookups_per_clock,1
kanpur_sst_256x128,bench_steady_end_ns,1790.2
kanpur_sst_256x128,bench_steady_start_ns,619.3
kanpur_sst_256x128,cell_area_um2,10931.4
kanpur_sst_256x128,core_area_um2,44305.9
kanpur_sst_256x128,die_area_um2,45223.7
kanpur_sst_256x128,excepted_endpoints,128
kanpur_sst_256x128,exceptions,22
kanpur_sst_256x128,hold_slack_ns,0.008021
kanpur_sst_256x128,max_delays_ns,4.868
kanpur_sst_256x128,period_ns,6.944
kanpur_sst_256x128,power_mw,141.162
kanpur_sst_256x128,setup_slack_ns,0.028851
kanpur_sst_256x128,synth_cells,51365
kanpur_sst_256x128,timed_endpoints,123853
kanpur_sst_256x128,wire_length_um,625169
