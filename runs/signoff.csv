name,figure,value
pic,bench_tone_cycles,13
pic,cell_area_um2,11704.4
pic,core_area_um2,34689
pic,die_area_um2,34808.2
pic,excepted_endpoints,718
pic,exceptions,7
pic,hold_slack_ns,0.00478
pic,max_delays_ns,0.889
pic,period_ns,0.889
pic,power_mw,80.9544
pic,setup_slack_ns,0.006409
pic,synth_cells,67293
pic,timed_endpoints,59298
pic,wire_length_um,514512
pic-eco,bench_tone_cycles,13
pic-eco,cell_area_um2,12707.6
pic-eco,core_area_um2,36619.1
pic-eco,die_area_um2,36741.6
pic-eco,excepted_endpoints,714
pic-eco,exceptions,7
pic-eco,hold_slack_ns,0.004648
pic-eco,max_delays_ns,0.889
pic-eco,period_ns,0.889
pic-eco,power_mw,79.9478
pic-eco,setup_slack_ns,0.005889
pic-eco,synth_cells,75162
pic-eco,timed_endpoints,62458
pic-eco,wire_length_um,548923
pic-metal,bench_tone_cycles,13
pic-metal,cell_area_um2,11704.4
pic-metal,core_area_um2,34689
pic-metal,die_area_um2,34808.2
pic-metal,excepted_endpoints,718
pic-metal,exceptions,7
pic-metal,hold_slack_ns,0.00478
pic-metal,max_delays_ns,0.889
pic-metal,period_ns,0.889
pic-metal,power_mw,80.9594
pic-metal,setup_slack_ns,0.006434
pic-metal,synth_cells,67291
pic-metal,timed_endpoints,59298
pic-metal,wire_length_um,516042
pic-metal_trial,bench_tone_cycles,13
pic-metal_trial,cell_area_um2,11678.8
pic-metal_trial,core_area_um2,34689
pic-metal_trial,die_area_um2,34808.2
pic-metal_trial,excepted_endpoints,718
pic-metal_trial,exceptions,7
pic-metal_trial,hold_slack_ns,0.000376
pic-metal_trial,max_delays_ns,0.889
pic-metal_trial,period_ns,0.889
pic-metal_trial,power_mw,80.7808
pic-metal_trial,setup_slack_ns,0.003445
pic-metal_trial,synth_cells,67312
pic-metal_trial,timed_endpoints,59286
pic-metal_trial,wire_length_um,510339
