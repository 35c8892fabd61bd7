name,figure,value
beamdemod,bench_group_rate_kgps,713.2
beamdemod,cell_area_um2,1.54869e+06
beamdemod,core_area_um2,6.67904e+06
beamdemod,die_area_um2,6.81656e+06
beamdemod,excepted_endpoints,1854
beamdemod,exceptions,65
beamdemod,hold_slack_ns,-0.028018
beamdemod,max_delays_ns,10
beamdemod,period_ns,11.36
beamdemod,power_mw,305.73
beamdemod,setup_slack_ns,-0.821441
beamdemod,synth_cells,137374
beamdemod,timed_endpoints,109208
beamdemod,wire_length_um,1.09691e+07
