name,figure,value
sunfish_trk,bench_loop_close_cycles,34
sunfish_trk,cell_area_um2,515362
sunfish_trk,core_area_um2,8.87144e+06
sunfish_trk,die_area_um2,8.95407e+06
sunfish_trk,excepted_endpoints,232
sunfish_trk,exceptions,16
sunfish_trk,hold_slack_ns,0.106869
sunfish_trk,max_delays_ns,67.352
sunfish_trk,period_ns,7.352
sunfish_trk,power_mw,252.627
sunfish_trk,setup_slack_ns,0.125131
sunfish_trk,synth_cells,20391
sunfish_trk,timed_endpoints,26770
sunfish_trk,wire_length_um,2.98237e+06
trk_tile,bench_loop_close_cycles,34
trk_tile,cell_area_um2,383983
trk_tile,core_area_um2,608142
trk_tile,die_area_um2,620752
trk_tile,excepted_endpoints,0
trk_tile,exceptions,2
trk_tile,hold_slack_ns,0.04522
trk_tile,period_ns,7.352
trk_tile,power_mw,36.1004
trk_tile,setup_slack_ns,0.353036
trk_tile,synth_cells,10825
trk_tile,timed_endpoints,27580
trk_tile,wire_length_um,984426
