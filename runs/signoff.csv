name,figure,value
edremit_pb,bench_read_latency_cycles,12
edremit_pb,bench_read_pct,100
edremit_pb,bench_write_pct,100
edremit_pb,cell_area_um2,10108.7
edremit_pb,core_area_um2,116328
edremit_pb,die_area_um2,119300
edremit_pb,excepted_endpoints,3092
edremit_pb,exceptions,7
edremit_pb,hold_slack_ns,0.00213
edremit_pb,max_delays_ns,0.833
edremit_pb,period_ns,0.833
edremit_pb,power_mw,291.186
edremit_pb,setup_slack_ns,0.016135
edremit_pb,synth_cells,54490
edremit_pb,timed_endpoints,67718
edremit_pb,wire_length_um,883714
pb_partition,bench_read_latency_cycles,12
pb_partition,bench_read_pct,100
pb_partition,bench_write_pct,100
pb_partition,cell_area_um2,3460.52
pb_partition,core_area_um2,18605.9
pb_partition,die_area_um2,19976.9
pb_partition,excepted_endpoints,0
pb_partition,exceptions,1
pb_partition,hold_slack_ns,0.000204
pb_partition,period_ns,0.833
pb_partition,power_mw,45.8032
pb_partition,setup_slack_ns,0.001959
pb_partition,synth_cells,16619
pb_partition,timed_endpoints,14478
pb_partition,wire_length_um,327940
