name,figure,value
baq_rc,bench_cycles,69830
baq_rc,bench_line_cycles,5212
baq_rc,cell_area_um2,539258
baq_rc,core_area_um2,7.06495e+06
baq_rc,die_area_um2,7.17929e+06
baq_rc,excepted_endpoints,348
baq_rc,exceptions,8
baq_rc,hold_slack_ns,0.094722
baq_rc,max_delays_ns,72.5
baq_rc,period_ns,12.5
baq_rc,power_mw,137.888
baq_rc,setup_slack_ns,0.05581
baq_rc,synth_cells,52925
baq_rc,timed_endpoints,26734
baq_rc,wire_length_um,3.77429e+06
baq_rc_rev2,bench_cycles,69830
baq_rc_rev2,bench_line_cycles,5212
baq_rc_rev2,cell_area_um2,515866
baq_rc_rev2,core_area_um2,7.06598e+06
baq_rc_rev2,die_area_um2,7.18033e+06
baq_rc_rev2,excepted_endpoints,348
baq_rc_rev2,exceptions,8
baq_rc_rev2,hold_slack_ns,0.0938
baq_rc_rev2,max_delays_ns,72.5
baq_rc_rev2,period_ns,12.5
baq_rc_rev2,power_mw,135.949
baq_rc_rev2,setup_slack_ns,0.078108
baq_rc_rev2,synth_cells,53287
baq_rc_rev2,timed_endpoints,26730
baq_rc_rev2,wire_length_um,3.40396e+06
