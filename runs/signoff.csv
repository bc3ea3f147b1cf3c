name,figure,value
skipper_rsu,bench_cycles,3176
skipper_rsu,bench_scan_cycles_per_warp,1.984
skipper_rsu,bench_stream_bytes_per_cycle,128
skipper_rsu,cell_area_um2,30037.4
skipper_rsu,core_area_um2,77271.7
skipper_rsu,die_area_um2,79837.7
skipper_rsu,excepted_endpoints,0
skipper_rsu,exceptions,2
skipper_rsu,hold_slack_ns,-0.012681
skipper_rsu,period_ns,1
skipper_rsu,power_mw,159.708
skipper_rsu,setup_slack_ns,-0.160232
skipper_rsu,synth_cells,172663
skipper_rsu,timed_endpoints,137974
skipper_rsu,wire_length_um,2.22122e+06
