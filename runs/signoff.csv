name,figure,value
lippe_irt,bench_cut_through_cycles,14.5
lippe_irt,bench_cycles_per_byte,8
lippe_irt,cell_area_um2,1.74638e+06
lippe_irt,core_area_um2,5.14382e+06
lippe_irt,die_area_um2,8.9626e+06
lippe_irt,excepted_endpoints,1168
lippe_irt,exceptions,27
lippe_irt,hold_slack_ns,0.080652
lippe_irt,max_delays_ns,50
lippe_irt,multicycles,3
lippe_irt,period_ns,10
lippe_irt,power_mw,95.7702
lippe_irt,setup_slack_ns,0.551485
lippe_irt,synth_cells,61245
lippe_irt,timed_endpoints,174730
lippe_irt,wire_length_um,7.06962e+06
lippe_irt_eco1,bench_cut_through_cycles,14.5
lippe_irt_eco1,bench_cycles_per_byte,8
lippe_irt_eco1,cell_area_um2,1.6901e+06
lippe_irt_eco1,core_area_um2,5.14382e+06
lippe_irt_eco1,die_area_um2,8.9626e+06
lippe_irt_eco1,excepted_endpoints,1092
lippe_irt_eco1,exceptions,26
lippe_irt_eco1,hold_slack_ns,0.067118
lippe_irt_eco1,max_delays_ns,45
lippe_irt_eco1,multicycles,3
lippe_irt_eco1,period_ns,10
lippe_irt_eco1,power_mw,94.5028
lippe_irt_eco1,setup_slack_ns,0.301343
lippe_irt_eco1,synth_cells,59541
lippe_irt_eco1,timed_endpoints,171580
lippe_irt_eco1,wire_length_um,7.05576e+06
