name,figure,value
nzt_tile,bench_stress_cycles,20000
nzt_tile,bench_stress_pixels_per_cycle,22.483
nzt_tile,bench_stress_ready_low_pct,29.7
nzt_tile,cell_area_um2,2300.69
nzt_tile,core_area_um2,3360.4
nzt_tile,die_area_um2,3615.49
nzt_tile,excepted_endpoints,0
nzt_tile,exceptions,2
nzt_tile,hold_slack_ns,0.01373
nzt_tile,period_ns,0.88889
nzt_tile,power_mw,9.49052
nzt_tile,setup_slack_ns,0.069165
nzt_tile,synth_cells,12872
nzt_tile,timed_endpoints,6680
nzt_tile,wire_length_um,71359.3
