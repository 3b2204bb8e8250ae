name,figure,value
xdp_encoder,bench_cycles_per_block,2
xdp_encoder,cell_area_um2,11172.7
xdp_encoder,core_area_um2,89160.2
xdp_encoder,die_area_um2,92846
xdp_encoder,excepted_endpoints,1330
xdp_encoder,exceptions,18
xdp_encoder,hold_slack_ns,0.009244
xdp_encoder,max_delays_ns,0.9375
xdp_encoder,period_ns,0.9375
xdp_encoder,power_mw,130.907
xdp_encoder,setup_slack_ns,0.039748
xdp_encoder,synth_cells,55607
xdp_encoder,timed_endpoints,71392
xdp_encoder,wire_length_um,1.54204e+06
