name,figure,value
beamdemod,bench_group_rate_kgps,713.2
beamdemod,cell_area_um2,1.51554e+06
beamdemod,core_area_um2,6.67904e+06
beamdemod,die_area_um2,6.81656e+06
beamdemod,excepted_endpoints,1854
beamdemod,exceptions,65
beamdemod,hold_slack_ns,-0.099386
beamdemod,max_delays_ns,10
beamdemod,period_ns,11.36
beamdemod,power_mw,285.133
beamdemod,setup_slack_ns,-0.943805
beamdemod,synth_cells,137374
beamdemod,timed_endpoints,109208
beamdemod,wire_length_um,1.06724e+07
