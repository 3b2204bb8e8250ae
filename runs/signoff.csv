name,figure,value
xdp_encoder,bench_cycles_per_block,2
xdp_encoder,cell_area_um2,11769.8
xdp_encoder,core_area_um2,89160.2
xdp_encoder,die_area_um2,92846
xdp_encoder,excepted_endpoints,1396
xdp_encoder,exceptions,18
xdp_encoder,hold_slack_ns,0.011
xdp_encoder,max_delays_ns,0.9375
xdp_encoder,period_ns,0.9375
xdp_encoder,power_mw,131.721
xdp_encoder,setup_slack_ns,0.042249
xdp_encoder,synth_cells,56093
xdp_encoder,timed_endpoints,71502
xdp_encoder,wire_length_um,1.60111e+06
xdp_encoder-rev2,bench_cycles_per_block,2
xdp_encoder-rev2,cell_area_um2,11907.6
xdp_encoder-rev2,core_area_um2,89160.2
xdp_encoder-rev2,die_area_um2,92846
xdp_encoder-rev2,excepted_endpoints,1405
xdp_encoder-rev2,exceptions,18
xdp_encoder-rev2,hold_slack_ns,0.010999
xdp_encoder-rev2,max_delays_ns,0.9375
xdp_encoder-rev2,period_ns,0.9375
xdp_encoder-rev2,power_mw,131.751
xdp_encoder-rev2,setup_slack_ns,0.043454
xdp_encoder-rev2,synth_cells,55783
xdp_encoder-rev2,timed_endpoints,71526
xdp_encoder-rev2,wire_length_um,1.62012e+06
xdp_encoder-rev3,bench_cycles_per_block,2
xdp_encoder-rev3,cell_area_um2,12021.4
xdp_encoder-rev3,core_area_um2,89160.2
xdp_encoder-rev3,die_area_um2,92846
xdp_encoder-rev3,excepted_endpoints,1405
xdp_encoder-rev3,exceptions,18
xdp_encoder-rev3,hold_slack_ns,0.010418
xdp_encoder-rev3,max_delays_ns,0.9375
xdp_encoder-rev3,period_ns,0.9375
xdp_encoder-rev3,power_mw,131.969
xdp_encoder-rev3,setup_slack_ns,0.01477
xdp_encoder-rev3,synth_cells,56647
xdp_encoder-rev3,timed_endpoints,71974
xdp_encoder-rev3,wire_length_um,1.63256e+06
