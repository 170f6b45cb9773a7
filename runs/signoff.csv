name,figure,value
uoq,bench_byte_to_window_cycles,6
uoq,bench_cycles,1370
uoq,bench_power_from_ns,502.5
uoq,bench_power_to_ns,723.6
uoq,bench_uop_to_slot_cycles,5
uoq,bench_uops_per_kcycle_1t,4000
uoq,bench_uops_per_kcycle_2t,6000
uoq,cell_area_um2,6630.63
uoq,core_area_um2,20273.6
uoq,die_area_um2,20930.6
uoq,excepted_endpoints,1090
uoq,exceptions,17
uoq,hold_slack_ns,0.005913
uoq,max_delays_ns,11.111
uoq,period_ns,1.111
uoq,power_mw,43.3427
uoq,setup_slack_ns,0.034027
uoq,synth_cells,44677
uoq,timed_endpoints,37456
uoq,wire_length_um,409603
