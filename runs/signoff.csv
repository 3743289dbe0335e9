name,figure,value
pic,bench_tone_cycles,13
pic,cell_area_um2,12747.6
pic,core_area_um2,36619.1
pic,die_area_um2,36741.6
pic,excepted_endpoints,36754
pic,exceptions,9
pic,hold_slack_ns,0.000677
pic,max_delays_ns,0.889
pic,period_ns,0.889
pic,setup_slack_ns,-0.049504
pic,synth_cells,74563
pic,timed_endpoints,62578
pic,wire_length_um,522655
