name,figure,value
aligner,bench_products,16
aligner,bench_site_cycles,18525
aligner,cell_area_um2,933407
aligner,core_area_um2,3.40609e+06
aligner,die_area_um2,3.49152e+06
aligner,excepted_endpoints,0
aligner,exceptions,4
aligner,hold_slack_ns,0.042877
aligner,period_ns,7.518
aligner,power_mw,57.2125
aligner,setup_slack_ns,0.158699
aligner,site_overhead_cycles,29
aligner,synth_cells,35641
aligner,timed_endpoints,31836
aligner,wire_length_um,2.71867e+06
aligner_narrow,bench_products,16
aligner_narrow,bench_site_cycles,18525
aligner_narrow,cell_area_um2,936174
aligner_narrow,core_area_um2,3.19447e+06
aligner_narrow,die_area_um2,3.27837e+06
aligner_narrow,excepted_endpoints,0
aligner_narrow,exceptions,4
aligner_narrow,hold_slack_ns,0.01627
aligner_narrow,period_ns,7.518
aligner_narrow,power_mw,57.4087
aligner_narrow,setup_slack_ns,0.177976
aligner_narrow,site_overhead_cycles,29
aligner_narrow,synth_cells,35641
aligner_narrow,timed_endpoints,31856
aligner_narrow,wire_length_um,2.70726e+06
