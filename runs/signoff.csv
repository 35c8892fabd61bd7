name,figure,value
beamdemod,bench_group_rate_kgps,713.3
beamdemod,cell_area_um2,1.44973e+06
beamdemod,core_area_um2,6.59741e+06
beamdemod,die_area_um2,6.7341e+06
beamdemod,excepted_endpoints,1890
beamdemod,exceptions,65
beamdemod,hold_slack_ns,-0.126309
beamdemod,max_delays_ns,10
beamdemod,period_ns,11.36
beamdemod,power_mw,287.122
beamdemod,setup_slack_ns,-1.04964
beamdemod,synth_cells,119103
beamdemod,timed_endpoints,108913
beamdemod,wire_length_um,8.73423e+06
