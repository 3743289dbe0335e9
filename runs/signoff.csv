name,figure,value
pic,bench_tone_cycles,13
pic,cell_area_um2,12665
pic,core_area_um2,36619.1
pic,die_area_um2,36741.6
pic,excepted_endpoints,714
pic,exceptions,7
pic,hold_slack_ns,0.003313
pic,max_delays_ns,0.889
pic,period_ns,0.889
pic,power_mw,78.8087
pic,setup_slack_ns,0.004891
pic,synth_cells,75158
pic,timed_endpoints,62458
pic,wire_length_um,550779
