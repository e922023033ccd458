name,figure,value
geo_assembler,bench_lab_pixels_per_lane_cycle,1
geo_assembler,cell_area_um2,10936.7
geo_assembler,core_area_um2,45968.1
geo_assembler,die_area_um2,47951
geo_assembler,excepted_endpoints,960
geo_assembler,exceptions,24
geo_assembler,hold_slack_ns,0.008562
geo_assembler,max_delays_ns,0.941
geo_assembler,period_ns,0.941
geo_assembler,power_mw,103.443
geo_assembler,setup_slack_ns,0.011909
geo_assembler,synth_cells,70235
geo_assembler,timed_endpoints,69888
geo_assembler,wire_length_um,748743
