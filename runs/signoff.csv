name,figure,value
uoq,bench_byte_to_window_cycles,6
uoq,bench_cycles,1379
uoq,bench_power_from_ns,502.5
uoq,bench_power_to_ns,723.6
uoq,bench_uop_to_slot_cycles,5
uoq,bench_uops_per_kcycle_1t,4000
uoq,bench_uops_per_kcycle_2t,6000
uoq,cell_area_um2,6677.04
uoq,core_area_um2,20273.6
uoq,die_area_um2,20930.6
uoq,excepted_endpoints,1082
uoq,exceptions,21
uoq,hold_slack_ns,0.00517
uoq,max_delays_ns,11.111
uoq,period_ns,1.111
uoq,power_mw,43.5251
uoq,setup_slack_ns,-0.011052
uoq,synth_cells,44759
uoq,timed_endpoints,37592
uoq,wire_length_um,410294
uoq_eco,bench_byte_to_window_cycles,6
uoq_eco,bench_cycles,1379
uoq_eco,bench_power_from_ns,502.5
uoq_eco,bench_power_to_ns,723.6
uoq_eco,bench_uop_to_slot_cycles,5
uoq_eco,bench_uops_per_kcycle_1t,4000
uoq_eco,bench_uops_per_kcycle_2t,6000
uoq_eco,cell_area_um2,6690.44
uoq_eco,core_area_um2,20273.6
uoq_eco,die_area_um2,20930.6
uoq_eco,excepted_endpoints,1082
uoq_eco,exceptions,21
uoq_eco,hold_slack_ns,0.009036
uoq_eco,max_delays_ns,11.111
uoq_eco,period_ns,1.111
uoq_eco,power_mw,43.5425
uoq_eco,setup_slack_ns,0.026356
uoq_eco,synth_cells,44759
uoq_eco,timed_endpoints,37592
uoq_eco,wire_length_um,410232
uoq_r11,bench_byte_to_window_cycles,6
uoq_r11,bench_cycles,1370
uoq_r11,bench_power_from_ns,502.5
uoq_r11,bench_power_to_ns,723.6
uoq_r11,bench_uop_to_slot_cycles,5
uoq_r11,bench_uops_per_kcycle_1t,4000
uoq_r11,bench_uops_per_kcycle_2t,6000
uoq_r11,cell_area_um2,6638.23
uoq_r11,core_area_um2,20273.6
uoq_r11,die_area_um2,20930.6
uoq_r11,excepted_endpoints,1082
uoq_r11,exceptions,21
uoq_r11,hold_slack_ns,0.008722
uoq_r11,max_delays_ns,11.111
uoq_r11,period_ns,1.111
uoq_r11,power_mw,43.3501
uoq_r11,setup_slack_ns,0.029536
uoq_r11,synth_cells,44655
uoq_r11,timed_endpoints,37456
uoq_r11,wire_length_um,409511
