name,figure,value
scan_converter,bench_voxel_rate_mvps,128.63
scan_converter,cell_area_um2,1.31041e+06
scan_converter,core_area_um2,4.30207e+06
scan_converter,die_area_um2,4.30207e+06
scan_converter,excepted_endpoints,1056
scan_converter,exceptions,13
scan_converter,hold_slack_ns,0.039399
scan_converter,max_delays_ns,13.234
scan_converter,period_ns,7.352
scan_converter,power_mw,68.0491
scan_converter,setup_slack_ns,0.324816
scan_converter,synth_cells,60311
scan_converter,timed_endpoints,46668
scan_converter,wire_length_um,4.09194e+06
scan_converter_strip,bench_voxel_rate_mvps,128.63
scan_converter_strip,cell_area_um2,1.31248e+06
scan_converter_strip,core_area_um2,4.12466e+06
scan_converter_strip,die_area_um2,4.12466e+06
scan_converter_strip,excepted_endpoints,1056
scan_converter_strip,exceptions,13
scan_converter_strip,hold_slack_ns,0.056795
scan_converter_strip,max_delays_ns,13.234
scan_converter_strip,period_ns,7.352
scan_converter_strip,power_mw,68.4003
scan_converter_strip,setup_slack_ns,0.301534
scan_converter_strip,synth_cells,75193
scan_converter_strip,timed_endpoints,46668
scan_converter_strip,wire_length_um,4.11857e+06
