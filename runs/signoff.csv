name,figure,value
operand_gather,bench_latency_cycles,7
operand_gather,bench_power_end_ns,2664
operand_gather,bench_power_start_ns,264
operand_gather,bench_row_beats_per_kcycle,1000
operand_gather,bench_transposed_beats_per_kcycle,1000
operand_gather,cell_area_um2,6349.3
operand_gather,core_area_um2,31642.9
operand_gather,die_area_um2,33230.1
operand_gather,excepted_endpoints,0
operand_gather,exceptions,2
operand_gather,hold_slack_ns,0.006215
operand_gather,period_ns,0.938
operand_gather,power_mw,118.764
operand_gather,setup_slack_ns,0.017725
operand_gather,synth_cells,40723
operand_gather,timed_endpoints,31366
operand_gather,wire_length_um,552616
operand_gather_credit_stall,bench_latency_cycles,7
operand_gather_credit_stall,bench_power_end_ns,2664
operand_gather_credit_stall,bench_power_start_ns,264
operand_gather_credit_stall,bench_row_beats_per_kcycle,1000
operand_gather_credit_stall,bench_transposed_beats_per_kcycle,1000
operand_gather_credit_stall,cell_area_um2,6349.3
operand_gather_credit_stall,core_area_um2,31642.9
operand_gather_credit_stall,die_area_um2,33230.1
operand_gather_credit_stall,excepted_endpoints,0
operand_gather_credit_stall,exceptions,2
operand_gather_credit_stall,hold_slack_ns,0.006214
operand_gather_credit_stall,period_ns,0.938
operand_gather_credit_stall,power_mw,118.765
operand_gather_credit_stall,setup_slack_ns,0.017651
operand_gather_credit_stall,synth_cells,40651
operand_gather_credit_stall,timed_endpoints,31374
operand_gather_credit_stall,wire_length_um,553031
operand_gather_eco_trial,bench_latency_cycles,7
operand_gather_eco_trial,bench_power_end_ns,2664
operand_gather_eco_trial,bench_power_start_ns,264
operand_gather_eco_trial,bench_row_beats_per_kcycle,1000
operand_gather_eco_trial,bench_transposed_beats_per_kcycle,1000
operand_gather_eco_trial,cell_area_um2,6349.3
operand_gather_eco_trial,core_area_um2,31642.9
operand_gather_eco_trial,die_area_um2,33230.1
operand_gather_eco_trial,excepted_endpoints,0
operand_gather_eco_trial,exceptions,2
operand_gather_eco_trial,hold_slack_ns,0.006215
operand_gather_eco_trial,period_ns,0.938
operand_gather_eco_trial,power_mw,118.767
operand_gather_eco_trial,setup_slack_ns,0.017725
operand_gather_eco_trial,synth_cells,40723
operand_gather_eco_trial,timed_endpoints,31370
operand_gather_eco_trial,wire_length_um,552707
