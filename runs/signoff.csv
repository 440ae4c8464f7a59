name,figure,value
aligner,bench_products,16
aligner,bench_site_cycles,18525
aligner,cell_area_um2,933188
aligner,core_area_um2,3.40609e+06
aligner,die_area_um2,3.49152e+06
aligner,excepted_endpoints,0
aligner,exceptions,4
aligner,hold_slack_ns,0.035389
aligner,period_ns,7.518
aligner,power_mw,57.2186
aligner,setup_slack_ns,0.085913
aligner,site_overhead_cycles,29
aligner,synth_cells,35641
aligner,timed_endpoints,31836
aligner,wire_length_um,2.719e+06
aligner_narrow,bench_products,16
aligner_narrow,bench_site_cycles,18525
aligner_narrow,cell_area_um2,932108
aligner_narrow,core_area_um2,3.19447e+06
aligner_narrow,die_area_um2,3.27837e+06
aligner_narrow,excepted_endpoints,0
aligner_narrow,exceptions,4
aligner_narrow,hold_slack_ns,0.042981
aligner_narrow,period_ns,7.518
aligner_narrow,power_mw,57.5616
aligner_narrow,setup_slack_ns,0.190105
aligner_narrow,site_overhead_cycles,29
aligner_narrow,synth_cells,35641
aligner_narrow,timed_endpoints,31858
aligner_narrow,wire_length_um,2.71783e+06
