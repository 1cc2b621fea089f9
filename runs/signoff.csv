name,figure,value
vse,bench_line_cycles,12089
vse,bench_pixels_per_kcycle,1000
vse,cell_area_um2,10165.2
vse,core_area_um2,65188.8
vse,die_area_um2,66303.4
vse,excepted_endpoints,34
vse,exceptions,6
vse,hold_slack_ns,0.004586
vse,max_delays_ns,0.941
vse,period_ns,0.941
vse,power_mw,53.6383
vse,setup_slack_ns,0.005322
vse,synth_cells,64875
vse,timed_endpoints,43537
vse,wire_length_um,548621
