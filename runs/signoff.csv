name,figure,value
iotlb_partition,bench_cycles,51483
iotlb_partition,bench_hit_latency_cycles,4
iotlb_partition,bench_port_requests_per_cycle,1
iotlb_partition,cell_area_um2,5888.38
iotlb_partition,core_area_um2,22062
iotlb_partition,die_area_um2,22748.4
iotlb_partition,excepted_endpoints,0
iotlb_partition,exceptions,2
iotlb_partition,hold_slack_ns,0.003202
iotlb_partition,period_ns,1.111
iotlb_partition,power_mw,70.7909
iotlb_partition,setup_slack_ns,0.002818
iotlb_partition,synth_cells,39767
iotlb_partition,timed_endpoints,29070
iotlb_partition,wire_length_um,311974
timmins_iotlb,bench_hit_latency_cycles,4
timmins_iotlb,bench_port_requests_per_cycle,1
timmins_iotlb,bench_traffic_end_ns,10514
timmins_iotlb,bench_traffic_start_ns,5927
timmins_iotlb,cell_area_um2,3232.71
timmins_iotlb,core_area_um2,279591
timmins_iotlb,die_area_um2,280160
timmins_iotlb,excepted_endpoints,830
timmins_iotlb,exceptions,11
timmins_iotlb,hold_slack_ns,0.002942
timmins_iotlb,max_delays_ns,10.111
timmins_iotlb,period_ns,1.111
timmins_iotlb,power_mw,574.928
timmins_iotlb,setup_slack_ns,0.013749
timmins_iotlb,synth_cells,11571
timmins_iotlb,timed_endpoints,20456
timmins_iotlb,wire_length_um,915936
