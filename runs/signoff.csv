name,figure,value
bod_chan,bench_accum_per_cycle,3.994
bod_chan,bench_cycles,3696
bod_chan,bench_stream_bits_per_cycle,320
bod_chan,bench_write_bus_occupancy_p0,0.999
bod_chan,bench_write_bus_occupancy_p1,0.999
bod_chan,bench_write_bus_occupancy_p2,0.999
bod_chan,bench_write_bus_occupancy_p3,0.999
bod_chan,cell_area_um2,9427.73
bod_chan,core_area_um2,16399.6
bod_chan,die_area_um2,16649.4
bod_chan,excepted_endpoints,3492
bod_chan,exceptions,46
bod_chan,hold_slack_ns,0.002011
bod_chan,max_delays_ns,12.25
bod_chan,period_ns,1
bod_chan,power_mw,18.3855
bod_chan,setup_slack_ns,0.000759
bod_chan,synth_cells,40979
bod_chan,timed_endpoints,98532
bod_chan,wire_length_um,394922
bod_top,bench_accum_per_cycle,3.994
bod_top,bench_cycles,3696
bod_top,bench_stream_bits_per_cycle,320
bod_top,bench_write_bus_occupancy_p0,0.999
bod_top,bench_write_bus_occupancy_p1,0.999
bod_top,bench_write_bus_occupancy_p2,0.999
bod_top,bench_write_bus_occupancy_p3,0.999
bod_top,cell_area_um2,4806.88
bod_top,core_area_um2,111725
bod_top,die_area_um2,112491
bod_top,excepted_endpoints,96
bod_top,exceptions,45
bod_top,hold_slack_ns,0.00322
bod_top,max_delays_ns,2.25
bod_top,period_ns,1
bod_top,power_mw,166.061
bod_top,setup_slack_ns,0.017513
bod_top,synth_cells,19362
bod_top,timed_endpoints,48978
bod_top,wire_length_um,399655
