name,figure,value
sunfish_trk,bench_loop_close_cycles,34
sunfish_trk,cell_area_um2,517841
sunfish_trk,core_area_um2,6.8355e+06
sunfish_trk,die_area_um2,6.90492e+06
sunfish_trk,excepted_endpoints,232
sunfish_trk,exceptions,16
sunfish_trk,hold_slack_ns,0.077178
sunfish_trk,max_delays_ns,67.352
sunfish_trk,period_ns,7.352
sunfish_trk,power_mw,267.005
sunfish_trk,setup_slack_ns,0.375742
sunfish_trk,synth_cells,20553
sunfish_trk,timed_endpoints,26770
sunfish_trk,wire_length_um,2.87474e+06
sunfish_trk_code_write,bench_loop_close_cycles,34
sunfish_trk_code_write,cell_area_um2,525122
sunfish_trk_code_write,core_area_um2,6.8355e+06
sunfish_trk_code_write,die_area_um2,6.90492e+06
sunfish_trk_code_write,excepted_endpoints,232
sunfish_trk_code_write,exceptions,16
sunfish_trk_code_write,hold_slack_ns,0.077175
sunfish_trk_code_write,max_delays_ns,67.352
sunfish_trk_code_write,period_ns,7.352
sunfish_trk_code_write,power_mw,267.274
sunfish_trk_code_write,setup_slack_ns,0.389142
sunfish_trk_code_write,synth_cells,20640
sunfish_trk_code_write,timed_endpoints,26768
sunfish_trk_code_write,wire_length_um,2.94776e+06
sunfish_trk_record_number,bench_loop_close_cycles,34
sunfish_trk_record_number,cell_area_um2,519739
sunfish_trk_record_number,core_area_um2,6.8355e+06
sunfish_trk_record_number,die_area_um2,6.90492e+06
sunfish_trk_record_number,excepted_endpoints,232
sunfish_trk_record_number,exceptions,16
sunfish_trk_record_number,hold_slack_ns,0.077178
sunfish_trk_record_number,max_delays_ns,67.352
sunfish_trk_record_number,period_ns,7.352
sunfish_trk_record_number,power_mw,267.118
sunfish_trk_record_number,setup_slack_ns,0.375741
sunfish_trk_record_number,synth_cells,20471
sunfish_trk_record_number,timed_endpoints,26866
sunfish_trk_record_number,wire_length_um,2.88087e+06
sunfish_trk_repairs,bench_loop_close_cycles,34
sunfish_trk_repairs,cell_area_um2,521498
sunfish_trk_repairs,core_area_um2,6.8355e+06
sunfish_trk_repairs,die_area_um2,6.90492e+06
sunfish_trk_repairs,excepted_endpoints,232
sunfish_trk_repairs,exceptions,16
sunfish_trk_repairs,hold_slack_ns,0.077177
sunfish_trk_repairs,max_delays_ns,67.352
sunfish_trk_repairs,period_ns,7.352
sunfish_trk_repairs,power_mw,267.122
sunfish_trk_repairs,setup_slack_ns,0.375262
sunfish_trk_repairs,synth_cells,20504
sunfish_trk_repairs,timed_endpoints,26708
sunfish_trk_repairs,wire_length_um,2.88841e+06
trk_tile,bench_loop_close_cycles,34
trk_tile,cell_area_um2,393892
trk_tile,core_area_um2,605551
trk_tile,die_area_um2,617253
trk_tile,excepted_endpoints,0
trk_tile,exceptions,2
trk_tile,hold_slack_ns,0.039432
trk_tile,period_ns,7.352
trk_tile,power_mw,38.3949
trk_tile,setup_slack_ns,0.734802
trk_tile,synth_cells,10825
trk_tile,timed_endpoints,27580
trk_tile,wire_length_um,963062
