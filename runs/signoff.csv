name,figure,value
geo_assembler,bench_lab_pixels_per_lane_cycle,1
geo_assembler,cell_area_um2,11458.8
geo_assembler,core_area_um2,45968.1
geo_assembler,die_area_um2,47951
geo_assembler,excepted_endpoints,38934
geo_assembler,exceptions,27
geo_assembler,hold_slack_ns,-0.004854
geo_assembler,max_delays_ns,0.941
geo_assembler,period_ns,0.941
geo_assembler,power_mw,105.828
geo_assembler,setup_slack_ns,-0.138859
geo_assembler,synth_cells,70304
geo_assembler,timed_endpoints,67676
geo_assembler,wire_length_um,797426
