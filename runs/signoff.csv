name,figure,value
bethel_doa,bench_load_end_ns,415355
bethel_doa,bench_report_cycles,1024
bethel_doa,bench_snapshot_cycles,256
bethel_doa,bench_stream_latency,2
bethel_doa,bench_workload_end_ns,457519
bethel_doa,cell_area_um2,1.41724e+06
bethel_doa,core_area_um2,3.4866e+06
bethel_doa,die_area_um2,3.52017e+06
bethel_doa,excepted_endpoints,556
bethel_doa,exceptions,8
bethel_doa,hold_slack_ns,0.02297
bethel_doa,max_delays_ns,6.944
bethel_doa,period_ns,6.944
bethel_doa,power_mw,100.12
bethel_doa,setup_slack_ns,0.015765
bethel_doa,synth_cells,151263
bethel_doa,timed_endpoints,41672
bethel_doa,wire_length_um,4.44063e+06
