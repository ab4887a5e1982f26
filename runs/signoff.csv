name,figure,value
fbc_encoder,bench_tile_interval,64
fbc_encoder,cell_area_um2,2773.45
fbc_encoder,core_area_um2,91023.3
fbc_encoder,die_area_um2,92337.8
fbc_encoder,excepted_endpoints,1990
fbc_encoder,exceptions,24
fbc_encoder,hold_slack_ns,0.005347
fbc_encoder,max_delays_ns,16.111
fbc_encoder,period_ns,1.111
fbc_encoder,power_mw,83.6298
fbc_encoder,setup_slack_ns,0.042575
fbc_encoder,synth_cells,12339
fbc_encoder,timed_endpoints,18722
fbc_encoder,wire_length_um,182168
fbc_encoder-ports,bench_tile_interval,64
fbc_encoder-ports,cell_area_um2,2603.32
fbc_encoder-ports,core_area_um2,91023.3
fbc_encoder-ports,die_area_um2,92337.8
fbc_encoder-ports,excepted_endpoints,2000
fbc_encoder-ports,exceptions,24
fbc_encoder-ports,hold_slack_ns,0.001862
fbc_encoder-ports,max_delays_ns,16.111
fbc_encoder-ports,period_ns,1.111
fbc_encoder-ports,power_mw,83.593
fbc_encoder-ports,setup_slack_ns,0.026164
fbc_encoder-ports,synth_cells,11552
fbc_encoder-ports,timed_endpoints,18344
fbc_encoder-ports,wire_length_um,177535
fbc_lane,bench_tile_interval,64
fbc_lane,cell_area_um2,5114.65
fbc_lane,core_area_um2,12054.7
fbc_lane,die_area_um2,12548.1
fbc_lane,excepted_endpoints,0
fbc_lane,exceptions,2
fbc_lane,hold_slack_ns,0.01021
fbc_lane,period_ns,1.111
fbc_lane,power_mw,19.5936
fbc_lane,setup_slack_ns,0.082891
fbc_lane,synth_cells,29584
fbc_lane,timed_endpoints,26604
fbc_lane,wire_length_um,174403
