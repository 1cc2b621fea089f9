name,figure,value
vse,bench_line_cycles,12092
vse,bench_pixels_per_kcycle,1000
vse,cell_area_um2,10144.7
vse,core_area_um2,65188.8
vse,die_area_um2,66303.4
vse,excepted_endpoints,34
vse,exceptions,6
vse,hold_slack_ns,0.000976
vse,max_delays_ns,0.941
vse,period_ns,0.941
vse,power_mw,52.3683
vse,setup_slack_ns,0.002016
vse,synth_cells,65719
vse,timed_endpoints,43701
vse,wire_length_um,547424
