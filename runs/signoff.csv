name,figure,value
pmc_bank,bench_chain_hop_cycles,2
pmc_bank,bench_hit_first_beat_cycles,12
pmc_bank,bench_miss_read_bits_per_cycle,67
pmc_bank,bench_read_bits_per_cycle,1024
pmc_bank,cell_area_um2,3882.48
pmc_bank,core_area_um2,13860
pmc_bank,die_area_um2,13860
pmc_bank,excepted_endpoints,0
pmc_bank,exceptions,2
pmc_bank,hold_slack_ns,0.006677
pmc_bank,period_ns,0.909
pmc_bank,power_mw,51.3456
pmc_bank,setup_slack_ns,0.013866
pmc_bank,synth_cells,15785
pmc_bank,timed_endpoints,29658
pmc_bank,wire_length_um,255233
pmc_top,bench_chain_hop_cycles,2
pmc_top,bench_hit_first_beat_cycles,12
pmc_top,bench_miss_read_bits_per_cycle,67
pmc_top,bench_read_bits_per_cycle,1024
pmc_top,cell_area_um2,10246.9
pmc_top,core_area_um2,110610
pmc_top,die_area_um2,110610
pmc_top,excepted_endpoints,752
pmc_top,exceptions,10
pmc_top,hold_slack_ns,0.01419
pmc_top,max_delays_ns,2.727
pmc_top,period_ns,0.909
pmc_top,power_mw,257.614
pmc_top,setup_slack_ns,0.020727
pmc_top,synth_cells,35053
pmc_top,timed_endpoints,73145
pmc_top,wire_length_um,1.31726e+06
pmc_xlate,bench_chain_hop_cycles,2
pmc_xlate,bench_hit_first_beat_cycles,12
pmc_xlate,bench_miss_read_bits_per_cycle,67
pmc_xlate,bench_read_bits_per_cycle,1024
pmc_xlate,cell_area_um2,4272.28
pmc_xlate,core_area_um2,12607.2
pmc_xlate,die_area_um2,12614.8
pmc_xlate,excepted_endpoints,0
pmc_xlate,exceptions,2
pmc_xlate,hold_slack_ns,0.008811
pmc_xlate,period_ns,0.909
pmc_xlate,power_mw,38.1608
pmc_xlate,setup_slack_ns,0.019837
pmc_xlate,synth_cells,23677
pmc_xlate,timed_endpoints,24012
pmc_xlate,wire_length_um,187649
