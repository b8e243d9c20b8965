name,figure,value
pmc_bank,bench_chain_hop_cycles,2
pmc_bank,bench_hit_first_beat_cycles,12
pmc_bank,bench_miss_read_bits_per_cycle,69
pmc_bank,bench_read_bits_per_cycle,1024
pmc_bank,cell_area_um2,3861.86
pmc_bank,core_area_um2,13878.9
pmc_bank,die_area_um2,13878.9
pmc_bank,excepted_endpoints,0
pmc_bank,exceptions,2
pmc_bank,hold_slack_ns,0.006579
pmc_bank,period_ns,0.909
pmc_bank,power_mw,51.2132
pmc_bank,setup_slack_ns,0.006521
pmc_bank,synth_cells,15930
pmc_bank,timed_endpoints,29658
pmc_bank,wire_length_um,245337
pmc_top,bench_chain_hop_cycles,2
pmc_top,bench_hit_first_beat_cycles,12
pmc_top,bench_miss_read_bits_per_cycle,69
pmc_top,bench_read_bits_per_cycle,1024
pmc_top,cell_area_um2,9832.53
pmc_top,core_area_um2,110610
pmc_top,die_area_um2,110610
pmc_top,excepted_endpoints,700
pmc_top,exceptions,8
pmc_top,hold_slack_ns,0.006829
pmc_top,max_delays_ns,2.727
pmc_top,period_ns,0.909
pmc_top,power_mw,253.813
pmc_top,setup_slack_ns,0.055585
pmc_top,synth_cells,35105
pmc_top,timed_endpoints,73127
pmc_top,wire_length_um,1.32063e+06
pmc_xlate,bench_chain_hop_cycles,2
pmc_xlate,bench_hit_first_beat_cycles,12
pmc_xlate,bench_miss_read_bits_per_cycle,69
pmc_xlate,bench_read_bits_per_cycle,1024
pmc_xlate,cell_area_um2,3511.33
pmc_xlate,core_area_um2,11304.4
pmc_xlate,die_area_um2,11311.2
pmc_xlate,excepted_endpoints,0
pmc_xlate,exceptions,2
pmc_xlate,hold_slack_ns,0.011734
pmc_xlate,period_ns,0.909
pmc_xlate,power_mw,35.8515
pmc_xlate,setup_slack_ns,0.039241
pmc_xlate,synth_cells,18861
pmc_xlate,timed_endpoints,19832
pmc_xlate,wire_length_um,176160
