name,figure,value
cowes_ser,bench_first_descriptor_cycles,12
cowes_ser,bench_inline_beats_per_kcycle,1000
cowes_ser,bench_references_per_kcycle,1000
cowes_ser,bench_root_read_cycles,6
cowes_ser,bench_scalar_fields_per_kcycle,8000
cowes_ser,cell_area_um2,18809.4
cowes_ser,core_area_um2,76436.5
cowes_ser,die_area_um2,78893.1
cowes_ser,excepted_endpoints,788
cowes_ser,exceptions,18
cowes_ser,hold_slack_ns,0.006998
cowes_ser,max_delays_ns,1
cowes_ser,period_ns,1
cowes_ser,power_mw,110.4
cowes_ser,setup_slack_ns,0.054861
cowes_ser,synth_cells,90099
cowes_ser,timed_endpoints,116852
cowes_ser,wire_length_um,1.41991e+06
cowes_ser_1100,bench_first_descriptor_cycles,12
cowes_ser_1100,bench_inline_beats_per_kcycle,1000
cowes_ser_1100,bench_references_per_kcycle,1000
cowes_ser_1100,bench_root_read_cycles,6
cowes_ser_1100,bench_scalar_fields_per_kcycle,8000
cowes_ser_1100,cell_area_um2,18971.2
cowes_ser_1100,core_area_um2,76436.5
cowes_ser_1100,die_area_um2,78893.1
cowes_ser_1100,excepted_endpoints,788
cowes_ser_1100,exceptions,18
cowes_ser_1100,hold_slack_ns,0.007796
cowes_ser_1100,max_delays_ns,1.909
cowes_ser_1100,period_ns,0.909
cowes_ser_1100,power_mw,119.112
cowes_ser_1100,setup_slack_ns,0.030375
cowes_ser_1100,synth_cells,91872
cowes_ser_1100,timed_endpoints,116852
cowes_ser_1100,wire_length_um,1.4338e+06
cowes_ser_eco,bench_first_descriptor_cycles,12
cowes_ser_eco,bench_inline_beats_per_kcycle,1000
cowes_ser_eco,bench_references_per_kcycle,1000
cowes_ser_eco,bench_root_read_cycles,5
cowes_ser_eco,bench_scalar_fields_per_kcycle,8000
cowes_ser_eco,cell_area_um2,18899.1
cowes_ser_eco,core_area_um2,76436.5
cowes_ser_eco,die_area_um2,78893.1
cowes_ser_eco,eco_cells,786
cowes_ser_eco,excepted_endpoints,788
cowes_ser_eco,exceptions,18
cowes_ser_eco,hold_slack_ns,0.007029
cowes_ser_eco,max_delays_ns,1
cowes_ser_eco,period_ns,1
cowes_ser_eco,power_mw,110.628
cowes_ser_eco,setup_slack_ns,0.031036
cowes_ser_eco,synth_cells,90783
cowes_ser_eco,timed_endpoints,117056
cowes_ser_eco,wire_length_um,1.43852e+06
cowes_ser_u60,bench_first_descriptor_cycles,12
cowes_ser_u60,bench_inline_beats_per_kcycle,1000
cowes_ser_u60,bench_references_per_kcycle,1000
cowes_ser_u60,bench_root_read_cycles,6
cowes_ser_u60,bench_scalar_fields_per_kcycle,8000
cowes_ser_u60,cell_area_um2,18613.6
cowes_ser_u60,core_area_um2,65345.4
cowes_ser_u60,die_area_um2,67618.3
cowes_ser_u60,excepted_endpoints,788
cowes_ser_u60,exceptions,18
cowes_ser_u60,hold_slack_ns,0.007291
cowes_ser_u60,max_delays_ns,1
cowes_ser_u60,period_ns,1
cowes_ser_u60,power_mw,110.12
cowes_ser_u60,setup_slack_ns,0.059867
cowes_ser_u60,synth_cells,90099
cowes_ser_u60,timed_endpoints,116852
cowes_ser_u60,wire_length_um,1.32457e+06
