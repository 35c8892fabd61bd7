name,figure,value
beamdemod,bench_group_rate_kgps,713.2
beamdemod,cell_area_um2,1.54035e+06
beamdemod,core_area_um2,6.6617e+06
beamdemod,die_area_um2,6.79905e+06
beamdemod,excepted_endpoints,1790
beamdemod,exceptions,65
beamdemod,hold_slack_ns,-0.140265
beamdemod,max_delays_ns,10
beamdemod,period_ns,11.36
beamdemod,power_mw,329.873
beamdemod,setup_slack_ns,-4.36436
beamdemod,synth_cells,137341
beamdemod,timed_endpoints,108412
beamdemod,wire_length_um,9.48716e+06
