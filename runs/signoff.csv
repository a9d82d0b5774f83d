name,figure,value
cowes_ser,bench_first_descriptor_cycles,12
cowes_ser,bench_inline_beats_per_kcycle,1000
cowes_ser,bench_references_per_kcycle,1000
cowes_ser,bench_root_read_cycles,6
cowes_ser,bench_scalar_fields_per_kcycle,8000
cowes_ser,cell_area_um2,18676.9
cowes_ser,core_area_um2,76436.5
cowes_ser,die_area_um2,78893.1
cowes_ser,excepted_endpoints,788
cowes_ser,exceptions,18
cowes_ser,hold_slack_ns,0.000805
cowes_ser,max_delays_ns,1
cowes_ser,period_ns,1
cowes_ser,power_mw,110.148
cowes_ser,setup_slack_ns,0.046748
cowes_ser,synth_cells,89694
cowes_ser,timed_endpoints,116780
cowes_ser,wire_length_um,1.40644e+06
