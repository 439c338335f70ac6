name,figure,value
exb_bankport,bench_unit_gbps,2306.3
exb_bankport,bench_virus_window_end_ns,4757.9
exb_bankport,bench_virus_window_start_ns,2626.7
exb_bankport,cell_area_um2,4467.73
exb_bankport,core_area_um2,19300
exb_bankport,die_area_um2,19386.5
exb_bankport,excepted_endpoints,0
exb_bankport,exceptions,6
exb_bankport,hold_slack_ns,0.003834
exb_bankport,period_ns,0.888
exb_bankport,power_mw,84.0395
exb_bankport,setup_slack_ns,0.058632
exb_bankport,synth_cells,18889
exb_bankport,timed_endpoints,47617
exb_bankport,wire_length_um,253096
