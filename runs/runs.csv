run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,synth_cells,slvt_pct,record
R01,pmc_bank,placed,-94.3,-142269,9.7,0,n/a,4019.6,20091,18503,15.7,R01_bank_reset_fanout.rst
R02,pmc_xlate,placed,-114.3,-198930,11.6,0,n/a,3455.1,21816,19592,17.4,
R03,pmc_bank,placed,-101.8,-138746,8.3,n/r,n/a,4009.8,19959,18413,14.7,R01_bank_reset_fanout.rst
R04,pmc_top,placed,-147.7,-2562.5,16.8,0,n/a,9020.5,52058,32164,16.6,R04_top_first_placement.rst
R05,pmc_bank,placed,36.1,0,2.5,0,n/a,4958.7,23795,21535,6.6,R01_bank_reset_fanout.rst
R06,pmc_xlate,placed,-82.5,-164883,11.6,0,n/a,3495.7,21136,19210,16.6,
R07,pmc_top,placed,-0.1,-0.5,-9.5,0,n/a,8796.5,49491,30224,13.0,R04_top_first_placement.rst
R08,pmc_top,placed,-71.6,-24212,-9.5,2,n/a,8794.4,49881,29747,11.9,
R09,pmc_bank,placed,36.1,0,2.5,0,n/a,4958.7,23795,21535,6.6,
R10,pmc_xlate,placed,-79.2,-168021,11.7,0,n/a,3498.9,21159,19210,16.8,
R11,pmc_top,placed,-26.8,-77.0,-9.0,0,n/a,8788.7,49789,29699,8.3,
R12,pmc_bank,placed,36.1,0,2.5,0,n/a,4958.7,23795,21535,6.6,
R13,pmc_xlate,placed,36.2,0,-4.6,0,n/a,3344.3,21252,19684,10.5,
R14,pmc_top,placed,5.4,0,-9.0,1,n/a,8804.5,50739,30865,8.4,
R15,pmc_bank,routed,4.3,0,8.1,0,0,4229.0,24775,15783,10.2,R15_partitions_routed.rst
R15,pmc_xlate,routed,1.4,0,10.3,0,0,3606.6,22922,18573,14.6,R15_partitions_routed.rst
R16,pmc_xlate,signoff,1.8,0,2.0,0,0,3612.1,23125,18573,n/r,R16_xlate_first_signoff.rst
R17,pmc_bank,signoff,7.0,0,8.3,0,n/r,n/r,24196,15783,n/r,R17_bank_first_signoff.rst
R19,pmc_top,cts,-76.3,-1765.3,-31.4,3,n/a,10560.6,67462,31680,9.3,R19_top_clock_tree.rst
R18,pmc_bank,signoff,-2.3,-2.5,8.1,0,n/r,4229.0,24775,15783,10.2,R18_partitions_signoff.rst
R18,pmc_xlate,signoff,6.6,0,9.2,0,n/r,3606.6,22922,18573,14.6,R18_partitions_signoff.rst
R21,pmc_bank,placed,49.6,0,-5.1,0,n/a,3591.7,17713,15783,5.6,R20_checks_current.rst
R21,pmc_xlate,placed,45.0,0,6.2,0,n/a,3302.3,20131,18573,11.8,R20_checks_current.rst
R22,pmc_top,cts,28.8,0,7.2,0,n/a,9397.0,52209,n/a,n/a,R22_top_global_route.rst
R22,pmc_top,groute,-37.5,-83.6,-5.5,0,n/a,10114.4,61953,n/a,n/a,R22_top_global_route.rst
R23,pmc_top,routed,6.9,0,9.8,0,2,10005.1,60432,n/a,n/a,R23_top_routed_flat.rst
R23,flat,routed,-11.8,-24.2,8.9,0,n/a,n/a,n/a,n/a,n/a,R23_top_routed_flat.rst
R25,pmc_bank,final,10.5,0,6.3,0,0,3861.9,20758,15930,9.4,R25_signoff_fixes.rst
R25,pmc_xlate,final,39.4,0,12.1,0,0,3511.3,22178,18861,8.8,R25_signoff_fixes.rst
R25,pmc_top,final,26.3,0,5.7,0,0,10084.4,60422,35105,n/r,R25_signoff_fixes.rst
R26,pmc_top,final,47.9,0,10.7,0,0,9832.5,57884,35105,8.3,R25_signoff_fixes.rst
R26,flat,final,34.1,0,1.5,n/a,n/a,n/a,n/a,n/a,9.0,R25_signoff_fixes.rst
R29,pmc_bank,signoff,12.8,0,3.7,0,0,3893.7,21137,15930,9.2,R29_signoff_closure.rst
R29,pmc_xlate,signoff,32.0,0,13.2,0,0,3536.4,22429,18861,9.6,R29_signoff_closure.rst
R29,pmc_top,signoff,34.3,0,13.8,2,1722,9898.6,57859,35135,4.5,R29_signoff_closure.rst
R29,flat,final,10.0,0,10.5,n/a,n/a,n/a,n/a,n/a,7.7,R29_signoff_closure.rst
R30,pmc_bank,signoff,12.8,0,3.7,0,0,3893.7,21137,15930,9.2,R30_release.rst
R30,pmc_xlate,signoff,32.0,0,13.2,0,0,3536.4,22429,18861,9.6,R30_release.rst
R30,pmc_top,signoff,34.3,0,13.8,2,1722,9898.6,57859,35135,4.5,R30_release.rst
R30,flat,final,10.0,0,10.5,n/a,n/a,n/a,n/a,n/a,7.7,R30_release.rst
R31,pmc_bank,signoff,12.8,0,3.7,0,0,3893.7,21137,15930,9.2,R31_memory_vias.rst
R31,pmc_xlate,signoff,32.0,0,13.2,0,0,3536.4,22429,18861,9.6,R31_memory_vias.rst
R31,pmc_top,signoff,34.3,0,13.8,2,0,9898.6,57859,35135,4.5,R31_memory_vias.rst
R31,flat,final,10.0,0,10.5,n/a,n/a,n/a,n/a,n/a,7.7,R31_memory_vias.rst
R33,pmc_bank,signoff,12.8,0,3.7,0,0,3893.7,21137,15930,9.2,R33_defects.rst
R33,pmc_xlate,signoff,36.3,0,4.0,0,0,4307.1,27462,23556,7.8,R33_defects.rst
R33,pmc_top,signoff,20.1,0,14.1,0,0,10209.8,60244,35432,6.0,R33_defects.rst
R33,flat,final,-1.9,-2.2,10.5,n/a,n/a,n/a,n/a,n/a,7.9,R33_defects.rst
R34,pmc_top,signoff,22.5,0,14.1,0,0,10209.8,60244,35432,6.0,R33_defects.rst
R34,flat,final,10.5,0,10.5,n/a,n/a,n/a,n/a,n/a,7.9,R33_defects.rst
R35,pmc_bank,signoff,12.8,0,3.7,0,0,3893.7,21137,15930,9.2,R33_defects.rst
R35,pmc_xlate,signoff,36.3,0,4.0,0,0,4307.1,27462,23556,7.8,R33_defects.rst
R35,pmc_top,signoff,22.5,0,14.1,0,0,10209.8,60244,35432,6.0,R33_defects.rst
R35,flat,final,10.5,0,10.5,n/a,n/a,n/a,n/a,n/a,7.9,R33_defects.rst
R36,pmc_xlate,final,39.1,0,8.5,n/r,n/r,n/r,26874,n/r,n/r,R36_translator_outline.rst
R36,pmc_top,final,29.2,0,15.1,n/r,n/r,n/r,56245,n/r,n/r,R36_translator_outline.rst
R36,flat,final,11.4,0,0.2,n/a,n/a,n/a,n/a,n/a,n/r,R36_translator_outline.rst
R37,pmc_xlate,final,31.7,0,7.9,n/r,n/r,n/r,27359,n/r,n/r,R36_translator_outline.rst
R37,pmc_top,final,28.1,0,8.7,n/r,n/r,n/r,61936,n/r,n/r,R36_translator_outline.rst
R37,flat,final,10.4,0,-10.9,n/a,n/a,n/a,n/a,n/a,n/r,R36_translator_outline.rst
R38,pmc_bank,final,10.0,0,6.9,n/r,n/r,3882.5,20848,n/r,n/r,R36_translator_outline.rst
R38,pmc_xlate,final,19.5,0,9.1,n/r,n/r,4272.3,27292,n/r,n/r,R36_translator_outline.rst
R38,pmc_top,final,13.0,0,12.6,n/r,n/r,n/r,63881,n/r,n/r,R36_translator_outline.rst
R38,flat,final,10.2,0,6.9,n/a,n/a,n/a,n/a,n/a,n/r,R36_translator_outline.rst
R40,pmc_top,final,10.8,0,13.5,n/r,n/r,10332.1,63799,n/r,n/r,R36_translator_outline.rst
R40,flat,final,12.1,0,6.9,n/a,n/a,n/a,n/a,n/a,n/r,R36_translator_outline.rst
R41,pmc_bank,signoff,13.9,0,6.7,0,0,3882.5,20848,15785,6.8,R36_translator_outline.rst
R41,pmc_xlate,signoff,19.8,0,8.8,0,0,4272.3,27292,23677,7.4,R36_translator_outline.rst
R41,pmc_top,signoff,11.4,0,9.9,0,0,10332.1,63799,35053,1.8,R36_translator_outline.rst
R41,flat,final,12.1,0,6.9,n/a,n/a,n/a,n/a,n/a,5.4,R36_translator_outline.rst
R42,pmc_bank,signoff,13.9,0,6.7,0,0,3882.5,20848,15785,6.8,R36_translator_outline.rst
R42,pmc_xlate,signoff,19.8,0,8.8,0,0,4272.3,27292,23677,7.4,R36_translator_outline.rst
R43,pmc_top,final,27.4,0,15.1,n/r,n/r,10246.9,62339,n/r,n/r,R43_reset_outputs.rst
R43,flat,final,23.7,0,6.9,n/a,n/a,n/a,n/a,n/a,n/r,R43_reset_outputs.rst
R43,pmc_top,signoff,20.7,0,14.2,0,0,10246.9,62339,35053,6.2,R43_reset_outputs.rst
R44,pmc_bank,signoff,13.9,0,6.7,0,0,3882.5,20848,15785,6.8,R43_reset_outputs.rst
R44,pmc_xlate,signoff,19.8,0,8.8,0,0,4272.3,27292,23677,7.4,R43_reset_outputs.rst
R44,pmc_top,signoff,20.7,0,14.2,0,0,10246.9,62339,35053,6.2,R43_reset_outputs.rst
R44,flat,final,23.7,0,6.9,n/a,n/a,n/a,n/a,n/a,6.7,R43_reset_outputs.rst
