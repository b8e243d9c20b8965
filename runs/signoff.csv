name,figure,value
pmc_bank,bench_chain_hop_cycles,2
pmc_bank,bench_hit_first_beat_cycles,12
pmc_bank,bench_miss_read_bits_per_cycle,69
pmc_bank,bench_read_bits_per_cycle,1024
pmc_bank,cell_area_um2,3893.66
pmc_bank,core_area_um2,13878.9
pmc_bank,die_area_um2,13878.9
pmc_bank,excepted_endpoints,0
pmc_bank,exceptions,2
pmc_bank,hold_slack_ns,0.003667
pmc_bank,period_ns,0.909
pmc_bank,power_mw,51.1543
pmc_bank,setup_slack_ns,0.012775
pmc_bank,synth_cells,15930
pmc_bank,timed_endpoints,29658
pmc_bank,wire_length_um,248898
pmc_top,bench_chain_hop_cycles,2
pmc_top,bench_hit_first_beat_cycles,12
pmc_top,bench_miss_read_bits_per_cycle,69
pmc_top,bench_read_bits_per_cycle,1024
pmc_top,cell_area_um2,9898.61
pmc_top,core_area_um2,110610
pmc_top,die_area_um2,110610
pmc_top,excepted_endpoints,700
pmc_top,exceptions,8
pmc_top,hold_slack_ns,0.01381
pmc_top,max_delays_ns,2.727
pmc_top,period_ns,0.909
pmc_top,power_mw,254.063
pmc_top,setup_slack_ns,0.034345
pmc_top,synth_cells,35135
pmc_top,timed_endpoints,73127
pmc_top,wire_length_um,1.36174e+06
pmc_xlate,bench_chain_hop_cycles,2
pmc_xlate,bench_hit_first_beat_cycles,12
pmc_xlate,bench_miss_read_bits_per_cycle,69
pmc_xlate,bench_read_bits_per_cycle,1024
pmc_xlate,cell_area_um2,3536.38
pmc_xlate,core_area_um2,11304.4
pmc_xlate,die_area_um2,11311.2
pmc_xlate,excepted_endpoints,0
pmc_xlate,exceptions,2
pmc_xlate,hold_slack_ns,0.013154
pmc_xlate,period_ns,0.909
pmc_xlate,power_mw,35.9513
pmc_xlate,setup_slack_ns,0.032026
pmc_xlate,synth_cells,18861
pmc_xlate,timed_endpoints,19832
pmc_xlate,wire_length_um,176775
