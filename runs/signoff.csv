name,figure,value
wsu_bank,bench_window_cycles,87470
wsu_bank,cell_area_um2,3323.1
wsu_bank,core_area_um2,8541.78
wsu_bank,die_area_um2,8946.75
wsu_bank,excepted_endpoints,48
wsu_bank,exceptions,4
wsu_bank,hold_slack_ns,0.006466
wsu_bank,max_delays_ns,11.25
wsu_bank,period_ns,1.25
wsu_bank,power_mw,22.172
wsu_bank,setup_slack_ns,0.043005
wsu_bank,synth_cells,21111
wsu_bank,timed_endpoints,15340
wsu_bank,wire_length_um,135384
wsu_ingress,bench_window_cycles,87470
wsu_ingress,cell_area_um2,3311.05
wsu_ingress,core_area_um2,9667.12
wsu_ingress,die_area_um2,10105.7
wsu_ingress,excepted_endpoints,0
wsu_ingress,exceptions,2
wsu_ingress,hold_slack_ns,0.000382
wsu_ingress,period_ns,1.25
wsu_ingress,power_mw,22.0493
wsu_ingress,setup_slack_ns,0.031848
wsu_ingress,synth_cells,24086
wsu_ingress,timed_endpoints,16484
wsu_ingress,wire_length_um,119500
