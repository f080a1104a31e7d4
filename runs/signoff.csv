name,figure,value
pfp_chip,bench_finish_cycles,99
pfp_chip,bench_finish_margin_cycles,5
pfp_chip,bench_gate_latency_cycles,8
pfp_chip,bench_lost_pulses,0
pfp_chip,bench_queued_finish_margin_cycles,6
pfp_chip,cell_area_um2,634654
pfp_chip,core_area_um2,3.03627e+06
pfp_chip,die_area_um2,6.0927e+06
pfp_chip,excepted_endpoints,4926
pfp_chip,exceptions,22
pfp_chip,hold_slack_ns,0.126008
pfp_chip,max_delays_ns,10.333
pfp_chip,multicycles,3
pfp_chip,period_ns,8.333
pfp_chip,power_mw,61.4502
pfp_chip,setup_slack_ns,0.121168
pfp_chip,synth_cells,33517
pfp_chip,timed_endpoints,38998
pfp_chip,wire_length_um,2.18178e+06
pfp_chip_133,bench_finish_cycles,98
pfp_chip_133,bench_finish_margin_cycles,6
pfp_chip_133,bench_gate_latency_cycles,8
pfp_chip_133,bench_lost_pulses,0
pfp_chip_133,bench_queued_finish_margin_cycles,7
pfp_chip_133,cell_area_um2,646565
pfp_chip_133,core_area_um2,3.03627e+06
pfp_chip_133,die_area_um2,6.0927e+06
pfp_chip_133,excepted_endpoints,4940
pfp_chip_133,exceptions,22
pfp_chip_133,hold_slack_ns,0.132101
pfp_chip_133,max_delays_ns,9.5
pfp_chip_133,multicycles,3
pfp_chip_133,period_ns,7.5
pfp_chip_133,power_mw,64.5552
pfp_chip_133,setup_slack_ns,0.257359
pfp_chip_133,synth_cells,32953
pfp_chip_133,timed_endpoints,39215
pfp_chip_133,wire_length_um,2.25204e+06
pfp_chip_1k,bench_finish_cycles,99
pfp_chip_1k,bench_finish_margin_cycles,5
pfp_chip_1k,bench_gate_latency_cycles,8
pfp_chip_1k,bench_lost_pulses,0
pfp_chip_1k,bench_queued_finish_margin_cycles,6
pfp_chip_1k,cell_area_um2,679645
pfp_chip_1k,core_area_um2,4.56083e+06
pfp_chip_1k,die_area_um2,8.18795e+06
pfp_chip_1k,excepted_endpoints,5766
pfp_chip_1k,exceptions,22
pfp_chip_1k,hold_slack_ns,0.137721
pfp_chip_1k,max_delays_ns,10.333
pfp_chip_1k,multicycles,3
pfp_chip_1k,period_ns,8.333
pfp_chip_1k,power_mw,61.3034
pfp_chip_1k,setup_slack_ns,0.144294
pfp_chip_1k,synth_cells,34908
pfp_chip_1k,timed_endpoints,41928
pfp_chip_1k,wire_length_um,2.51422e+06
pfp_chip_compact,bench_finish_cycles,99
pfp_chip_compact,bench_finish_margin_cycles,5
pfp_chip_compact,bench_gate_latency_cycles,8
pfp_chip_compact,bench_lost_pulses,0
pfp_chip_compact,bench_queued_finish_margin_cycles,6
pfp_chip_compact,cell_area_um2,664789
pfp_chip_compact,core_area_um2,2.60548e+06
pfp_chip_compact,die_area_um2,5.4756e+06
pfp_chip_compact,excepted_endpoints,5600
pfp_chip_compact,exceptions,22
pfp_chip_compact,hold_slack_ns,0.121893
pfp_chip_compact,max_delays_ns,10.333
pfp_chip_compact,multicycles,3
pfp_chip_compact,period_ns,8.333
pfp_chip_compact,power_mw,53.802
pfp_chip_compact,setup_slack_ns,0.138087
pfp_chip_compact,synth_cells,33627
pfp_chip_compact,timed_endpoints,40963
pfp_chip_compact,wire_length_um,2.44424e+06
pfp_chip_eco1,bench_finish_cycles,99
pfp_chip_eco1,bench_finish_margin_cycles,5
pfp_chip_eco1,bench_gate_latency_cycles,8
pfp_chip_eco1,bench_lost_pulses,0
pfp_chip_eco1,bench_queued_finish_margin_cycles,6
pfp_chip_eco1,cell_area_um2,634398
pfp_chip_eco1,core_area_um2,3.03627e+06
pfp_chip_eco1,die_area_um2,6.0927e+06
pfp_chip_eco1,excepted_endpoints,4940
pfp_chip_eco1,exceptions,22
pfp_chip_eco1,hold_slack_ns,0.1468
pfp_chip_eco1,max_delays_ns,10.333
pfp_chip_eco1,multicycles,3
pfp_chip_eco1,period_ns,8.333
pfp_chip_eco1,power_mw,61.9617
pfp_chip_eco1,setup_slack_ns,0.326654
pfp_chip_eco1,synth_cells,33407
pfp_chip_eco1,timed_endpoints,39217
pfp_chip_eco1,wire_length_um,2.14586e+06
pfp_chip_lp,bench_finish_cycles,99
pfp_chip_lp,bench_finish_margin_cycles,5
pfp_chip_lp,bench_gate_latency_cycles,8
pfp_chip_lp,bench_lost_pulses,0
pfp_chip_lp,bench_queued_finish_margin_cycles,6
pfp_chip_lp,cell_area_um2,679549
pfp_chip_lp,core_area_um2,3.03627e+06
pfp_chip_lp,die_area_um2,6.0927e+06
pfp_chip_lp,excepted_endpoints,5566
pfp_chip_lp,exceptions,22
pfp_chip_lp,hold_slack_ns,0.13778
pfp_chip_lp,max_delays_ns,10.333
pfp_chip_lp,multicycles,3
pfp_chip_lp,period_ns,8.333
pfp_chip_lp,power_mw,53.6546
pfp_chip_lp,setup_slack_ns,0.250229
pfp_chip_lp,synth_cells,33627
pfp_chip_lp,timed_endpoints,40817
pfp_chip_lp,wire_length_um,2.26213e+06
