name,figure,value
wsu_bank,bench_stress_window_cycles,72858
wsu_bank,cell_area_um2,3429.55
wsu_bank,core_area_um2,8541.78
wsu_bank,die_area_um2,8946.75
wsu_bank,excepted_endpoints,48
wsu_bank,exceptions,4
wsu_bank,hold_slack_ns,0.007533
wsu_bank,max_delays_ns,11.25
wsu_bank,period_ns,1.25
wsu_bank,power_mw,22.3068
wsu_bank,setup_slack_ns,0.032103
wsu_bank,synth_cells,22107
wsu_bank,timed_endpoints,15684
wsu_bank,wire_length_um,139205
wsu_bank-eco833,bench_stress_window_cycles,72858
wsu_bank-eco833,cell_area_um2,3429.55
wsu_bank-eco833,core_area_um2,8541.78
wsu_bank-eco833,die_area_um2,8946.75
wsu_bank-eco833,excepted_endpoints,48
wsu_bank-eco833,exceptions,4
wsu_bank-eco833,hold_slack_ns,0.007533
wsu_bank-eco833,max_delays_ns,11.2
wsu_bank-eco833,period_ns,1.2
wsu_bank-eco833,power_mw,22.7596
wsu_bank-eco833,setup_slack_ns,0.019603
wsu_bank-eco833,synth_cells,22107
wsu_bank-eco833,timed_endpoints,15684
wsu_bank-eco833,wire_length_um,139205
wsu_ingress,bench_stress_window_cycles,72858
wsu_ingress,cell_area_um2,3351.65
wsu_ingress,core_area_um2,9692.32
wsu_ingress,die_area_um2,10122.5
wsu_ingress,excepted_endpoints,0
wsu_ingress,exceptions,2
wsu_ingress,hold_slack_ns,0.000122
wsu_ingress,period_ns,1.25
wsu_ingress,power_mw,22.3088
wsu_ingress,setup_slack_ns,0.033776
wsu_ingress,synth_cells,24195
wsu_ingress,timed_endpoints,16482
wsu_ingress,wire_length_um,124647
wsu_ingress-eco833,bench_stress_window_cycles,72858
wsu_ingress-eco833,cell_area_um2,3351.65
wsu_ingress-eco833,core_area_um2,9692.32
wsu_ingress-eco833,die_area_um2,10122.5
wsu_ingress-eco833,excepted_endpoints,0
wsu_ingress-eco833,exceptions,2
wsu_ingress-eco833,hold_slack_ns,0.000122
wsu_ingress-eco833,period_ns,1.2
wsu_ingress-eco833,power_mw,22.7205
wsu_ingress-eco833,setup_slack_ns,0.021276
wsu_ingress-eco833,synth_cells,24195
wsu_ingress-eco833,timed_endpoints,16482
wsu_ingress-eco833,wire_length_um,124647
wsu_top,bench_stress_window_cycles,72858
wsu_top,bench_window_cycles,189421
wsu_top,cell_area_um2,3186.53
wsu_top,core_area_um2,65688.8
wsu_top,die_area_um2,66815.1
wsu_top,excepted_endpoints,0
wsu_top,exceptions,2
wsu_top,hold_slack_ns,0.004485
wsu_top,period_ns,1.25
wsu_top,power_mw,116.035
wsu_top,setup_slack_ns,0.023801
wsu_top,synth_cells,16100
wsu_top,timed_endpoints,18434
wsu_top,wire_length_um,348429
wsu_top-eco833,bench_stress_window_cycles,72858
wsu_top-eco833,bench_window_cycles,189421
wsu_top-eco833,cell_area_um2,3186.53
wsu_top-eco833,core_area_um2,65688.8
wsu_top-eco833,die_area_um2,66815.1
wsu_top-eco833,excepted_endpoints,0
wsu_top-eco833,exceptions,2
wsu_top-eco833,hold_slack_ns,0.004485
wsu_top-eco833,period_ns,1.2
wsu_top-eco833,power_mw,118.444
wsu_top-eco833,setup_slack_ns,0.017096
wsu_top-eco833,synth_cells,16100
wsu_top-eco833,timed_endpoints,18434
wsu_top-eco833,wire_length_um,348429
