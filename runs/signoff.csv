name,figure,value
geo_assembler,bench_lab_pixels_per_lane_cycle,1
geo_assembler,cell_area_um2,10935.4
geo_assembler,core_area_um2,45968.1
geo_assembler,die_area_um2,47951
geo_assembler,excepted_endpoints,960
geo_assembler,exceptions,24
geo_assembler,hold_slack_ns,0.003557
geo_assembler,max_delays_ns,0.941
geo_assembler,period_ns,0.941
geo_assembler,power_mw,103.586
geo_assembler,setup_slack_ns,0.000271
geo_assembler,synth_cells,70171
geo_assembler,timed_endpoints,69919
geo_assembler,wire_length_um,763998
