name,figure,value
nzt_tile,bench_stress_cycles,20000
nzt_tile,bench_stress_masks_compared,14062
nzt_tile,bench_stress_pixels_per_cycle,22.483
nzt_tile,bench_stress_quads_checked,14062
nzt_tile,bench_stress_quads_lost,0
nzt_tile,bench_stress_quads_repeated,0
nzt_tile,bench_stress_quads_sent,14062
nzt_tile,bench_stress_ready_low_pct,29.7
nzt_tile,cell_area_um2,2119.01
nzt_tile,core_area_um2,3360.4
nzt_tile,die_area_um2,3615.49
nzt_tile,excepted_endpoints,0
nzt_tile,exceptions,2
nzt_tile,hold_slack_ns,0.008298
nzt_tile,period_ns,0.88889
nzt_tile,power_mw,8.71244
nzt_tile,setup_slack_ns,0.073358
nzt_tile,synth_cells,12872
nzt_tile,timed_endpoints,6680
nzt_tile,wire_length_um,68971.9
nzt_tile_1250,bench_stress_cycles,20000
nzt_tile_1250,bench_stress_masks_compared,14062
nzt_tile_1250,bench_stress_pixels_per_cycle,22.483
nzt_tile_1250,bench_stress_quads_checked,14062
nzt_tile_1250,bench_stress_quads_lost,0
nzt_tile_1250,bench_stress_quads_repeated,0
nzt_tile_1250,bench_stress_quads_sent,14062
nzt_tile_1250,bench_stress_ready_low_pct,29.7
nzt_tile_1250,cell_area_um2,2140.1
nzt_tile_1250,core_area_um2,3360.4
nzt_tile_1250,die_area_um2,3615.49
nzt_tile_1250,excepted_endpoints,0
nzt_tile_1250,exceptions,2
nzt_tile_1250,hold_slack_ns,0.008473
nzt_tile_1250,period_ns,0.8
nzt_tile_1250,power_mw,9.6884
nzt_tile_1250,setup_slack_ns,0.055128
nzt_tile_1250,synth_cells,12876
nzt_tile_1250,timed_endpoints,6680
nzt_tile_1250,wire_length_um,68863.7
nzt_top,bench_latency_cycles,9
nzt_top,bench_peak_pixels_per_cycle,32
nzt_top,bench_stress_cycles,20000
nzt_top,bench_stress_masks_compared,14062
nzt_top,bench_stress_pixels_per_cycle,22.483
nzt_top,bench_stress_quads_checked,14062
nzt_top,bench_stress_quads_lost,0
nzt_top,bench_stress_quads_repeated,0
nzt_top,bench_stress_quads_sent,14062
nzt_top,bench_stress_ready_low_pct,29.7
nzt_top,cell_area_um2,4487.39
nzt_top,core_area_um2,85641.8
nzt_top,die_area_um2,86911.7
nzt_top,excepted_endpoints,308
nzt_top,exceptions,14
nzt_top,hold_slack_ns,0.007089
nzt_top,max_delays_ns,0.88889
nzt_top,period_ns,0.88889
nzt_top,power_mw,145.441
nzt_top,setup_slack_ns,0.086876
nzt_top,synth_cells,12207
nzt_top,timed_endpoints,34196
nzt_top,wire_length_um,967960
nzt_top_1250,bench_latency_cycles,9
nzt_top_1250,bench_peak_pixels_per_cycle,32
nzt_top_1250,bench_stress_cycles,20000
nzt_top_1250,bench_stress_masks_compared,14062
nzt_top_1250,bench_stress_pixels_per_cycle,22.483
nzt_top_1250,bench_stress_quads_checked,14062
nzt_top_1250,bench_stress_quads_lost,0
nzt_top_1250,bench_stress_quads_repeated,0
nzt_top_1250,bench_stress_quads_sent,14062
nzt_top_1250,bench_stress_ready_low_pct,29.7
nzt_top_1250,cell_area_um2,4462.22
nzt_top_1250,core_area_um2,85641.8
nzt_top_1250,die_area_um2,86911.7
nzt_top_1250,excepted_endpoints,308
nzt_top_1250,exceptions,14
nzt_top_1250,hold_slack_ns,0.00644
nzt_top_1250,max_delays_ns,0.8
nzt_top_1250,period_ns,0.8
nzt_top_1250,power_mw,158.906
nzt_top_1250,setup_slack_ns,0.068474
nzt_top_1250,synth_cells,12203
nzt_top_1250,timed_endpoints,34214
nzt_top_1250,wire_length_um,965153
nzt_top_eco,bench_latency_cycles,9
nzt_top_eco,bench_peak_pixels_per_cycle,32
nzt_top_eco,bench_stress_cycles,20000
nzt_top_eco,bench_stress_masks_compared,14062
nzt_top_eco,bench_stress_pixels_per_cycle,22.483
nzt_top_eco,bench_stress_quads_checked,14062
nzt_top_eco,bench_stress_quads_lost,0
nzt_top_eco,bench_stress_quads_repeated,0
nzt_top_eco,bench_stress_quads_sent,14062
nzt_top_eco,bench_stress_ready_low_pct,29.7
nzt_top_eco,cell_area_um2,4642.99
nzt_top_eco,core_area_um2,85641.8
nzt_top_eco,die_area_um2,86911.7
nzt_top_eco,excepted_endpoints,308
nzt_top_eco,exceptions,14
nzt_top_eco,hold_slack_ns,0.00661
nzt_top_eco,max_delays_ns,0.88889
nzt_top_eco,period_ns,0.88889
nzt_top_eco,power_mw,145.936
nzt_top_eco,setup_slack_ns,0.051655
nzt_top_eco,synth_cells,12089
nzt_top_eco,timed_endpoints,34194
nzt_top_eco,wire_length_um,959364
nzt_top_tall,bench_latency_cycles,9
nzt_top_tall,bench_peak_pixels_per_cycle,32
nzt_top_tall,bench_stress_cycles,20000
nzt_top_tall,bench_stress_masks_compared,14062
nzt_top_tall,bench_stress_pixels_per_cycle,22.483
nzt_top_tall,bench_stress_quads_checked,14062
nzt_top_tall,bench_stress_quads_lost,0
nzt_top_tall,bench_stress_quads_repeated,0
nzt_top_tall,bench_stress_quads_sent,14062
nzt_top_tall,bench_stress_ready_low_pct,29.7
nzt_top_tall,cell_area_um2,4822.09
nzt_top_tall,core_area_um2,94459.7
nzt_top_tall,die_area_um2,95850.1
nzt_top_tall,excepted_endpoints,308
nzt_top_tall,exceptions,14
nzt_top_tall,hold_slack_ns,0.005738
nzt_top_tall,max_delays_ns,0.88889
nzt_top_tall,period_ns,0.88889
nzt_top_tall,power_mw,143.854
nzt_top_tall,setup_slack_ns,0.057915
nzt_top_tall,synth_cells,12207
nzt_top_tall,timed_endpoints,34196
nzt_top_tall,wire_length_um,921710
