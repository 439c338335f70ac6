name,figure,value
exb_bankport,bench_unit_gbps,2306.3
exb_bankport,bench_virus_window_end_ns,4757.9
exb_bankport,bench_virus_window_start_ns,2626.7
exb_bankport,cell_area_um2,4222.28
exb_bankport,core_area_um2,19300
exb_bankport,die_area_um2,19386.5
exb_bankport,excepted_endpoints,0
exb_bankport,exceptions,6
exb_bankport,hold_slack_ns,0.003308
exb_bankport,period_ns,0.888
exb_bankport,power_mw,43.3585
exb_bankport,setup_slack_ns,0.065021
exb_bankport,synth_cells,18964
exb_bankport,timed_endpoints,47620
exb_bankport,wire_length_um,255322
exb_top,bench_unit_gbps,2306.3
exb_top,bench_virus_window_end_ns,4757.9
exb_top,bench_virus_window_start_ns,2626.7
exb_top,cell_area_um2,4231.98
exb_top,core_area_um2,250207
exb_top,die_area_um2,250590
exb_top,excepted_endpoints,672
exb_top,exceptions,10
exb_top,hold_slack_ns,0.007428
exb_top,max_delays_ns,0.888
exb_top,period_ns,0.888
exb_top,power_mw,402.739
exb_top,setup_slack_ns,0.006009
exb_top,synth_cells,18111
exb_top,timed_endpoints,42759
exb_top,wire_length_um,1.19e+06
