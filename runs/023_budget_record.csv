corner,mode,parasitics,instance,group,ports,ports_without_budget,period_ps,partition_share_ps,top_share_ps,hold_budget_ps,worst_setup_slack_ps,worst_hold_slack_ps,ports_with_paths,worst_setup_pin,worst_hold_pin
SS,func,extracted,u_partition0,spine_out,223,0,1111,333.00,778.00,-7.0,240.5,267.56,223,u_apb_target/place18554/A,u_apb_target/gen_port[0].u_cfg_rsp_stage/place18542/A
SS,func,extracted,u_partition1,spine_out,223,0,1111,333.00,778.00,-7.0,446.68,104.13,223,u_router/place17935/A,u_arbiter/gen_port[1].u_prq_req_stage/_599_/B
SS,func,extracted,u_partition2,spine_out,223,0,1111,333.00,778.00,-7.0,542.8,52.89,223,u_router/gen_side[1].u_walk_rsp_stage/_772_/A,u_arbiter/gen_port[2].u_walk_req_stage/_490_/B
SS,func,extracted,u_partition3,spine_out,223,0,1111,333.00,778.00,-7.0,346.2,227.94,223,u_router/place17324/A,u_apb_target/gen_port[3].u_cfg_rsp_stage/place17881/A
SS,func,extracted,u_partition4,spine_out,223,0,1111,333.00,778.00,-7.0,170.8,268.29,223,u_router/place16783/A,u_arbiter/gen_port[4].u_walk_req_stage/place16819/A
SS,func,extracted,u_partition5,spine_out,223,0,1111,333.00,778.00,-7.0,437.28,81.29,223,u_apb_target/place16780/A,u_arbiter/gen_port[5].u_prq_req_stage/_521_/B
SS,func,extracted,u_partition6,spine_out,223,0,1111,333.00,778.00,-7.0,540.92,60.15,223,u_router/gen_side[1].u_walk_rsp_stage/_573_/B1,u_arbiter/gen_port[6].u_walk_req_stage/_567_/B
SS,func,extracted,u_partition7,spine_out,223,0,1111,333.00,778.00,-7.0,380.01,192.87,223,u_router/place16123/A,u_apb_target/gen_port[7].u_cfg_rsp_stage/place16565/A
SS,func,extracted,u_partition0,spine_in,201,0,1111,333.00,778.00,25.0,244.82,232.93,190,u_partition0/input693/A,u_partition0/hold9044/A
SS,func,extracted,u_partition1,spine_in,201,0,1111,333.00,778.00,25.0,445.67,99.42,190,u_partition1/input693/A,u_partition1/hold9036/A
SS,func,extracted,u_partition2,spine_in,201,0,1111,333.00,778.00,25.0,266.2,89.24,190,u_partition2/input584/A,u_partition2/hold6914/A
SS,func,extracted,u_partition3,spine_in,201,0,1111,333.00,778.00,25.0,243.74,214.72,190,u_partition3/input693/A,u_partition3/hold7138/A
SS,func,extracted,u_partition4,spine_in,201,0,1111,333.00,778.00,25.0,150.88,230.82,190,u_partition4/input693/A,u_partition4/hold9044/A
SS,func,extracted,u_partition5,spine_in,201,0,1111,333.00,778.00,25.0,361.06,80.17,190,u_partition5/input693/A,u_partition5/hold9060/A
SS,func,extracted,u_partition6,spine_in,201,0,1111,333.00,778.00,25.0,330.82,81.05,190,u_partition6/input584/A,u_partition6/hold7187/A
SS,func,extracted,u_partition7,spine_in,201,0,1111,333.00,778.00,25.0,154.16,210.75,190,u_partition7/input584/A,u_partition7/hold7138/A
SS,func,extracted,u_partition0,rp_in,130,0,1111,349.00,762.00,6.0,11.95,49.82,106,u_partition0/input585/A,u_partition0/input585/A
SS,func,extracted,u_partition1,rp_in,130,0,1111,349.00,762.00,6.0,16.05,45.46,106,u_partition1/input585/A,u_partition1/input585/A
SS,func,extracted,u_partition2,rp_in,130,0,1111,349.00,762.00,6.0,11.46,36.7,106,u_partition2/input585/A,u_partition2/input671/A
SS,func,extracted,u_partition3,rp_in,130,0,1111,349.00,762.00,6.0,21.02,39.96,106,u_partition3/input585/A,u_partition3/input585/A
SS,func,extracted,u_partition4,rp_in,130,0,1111,349.00,762.00,6.0,12.19,49.62,106,u_partition4/input585/A,u_partition4/input585/A
SS,func,extracted,u_partition5,rp_in,130,0,1111,349.00,762.00,6.0,17.59,44.08,106,u_partition5/input585/A,u_partition5/input585/A
SS,func,extracted,u_partition6,rp_in,130,0,1111,349.00,762.00,6.0,15.17,37.46,106,u_partition6/input585/A,u_partition6/input633/A
SS,func,extracted,u_partition7,rp_in,130,0,1111,349.00,762.00,6.0,20.61,40.18,106,u_partition7/input585/A,u_partition7/input585/A
SS,func,extracted,u_partition0,rp_out,130,0,1111,349.00,762.00,16.0,83.3,95.8,66,output2004/A,output2010/A
SS,func,extracted,u_partition1,rp_out,130,0,1111,349.00,762.00,16.0,87.0,95.6,66,output2070/A,output2047/A
SS,func,extracted,u_partition2,rp_out,130,0,1111,349.00,762.00,16.0,65.01,114.53,66,output2136/A,output2085/A
SS,func,extracted,u_partition3,rp_out,130,0,1111,349.00,762.00,16.0,82.83,103.85,66,output2202/A,output2190/A
SS,func,extracted,u_partition4,rp_out,130,0,1111,349.00,762.00,16.0,89.67,91.51,66,output2268/A,output2245/A
SS,func,extracted,u_partition5,rp_out,130,0,1111,349.00,762.00,16.0,80.31,99.58,66,output2334/A,output2283/A
SS,func,extracted,u_partition6,rp_out,130,0,1111,349.00,762.00,16.0,68.99,116.61,66,output2400/A,output2377/A
SS,func,extracted,u_partition7,rp_out,130,0,1111,349.00,762.00,16.0,79.94,106.38,66,output2466/A,output2454/A
SS,func,extracted,u_partition0,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
SS,func,extracted,u_partition1,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
SS,func,extracted,u_partition2,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
SS,func,extracted,u_partition3,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
SS,func,extracted,u_partition4,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
SS,func,extracted,u_partition5,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
SS,func,extracted,u_partition6,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
SS,func,extracted,u_partition7,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
SS,func,extracted,u_partition0,scan_in,8,0,1111,333.00,778.00,25.0,629.32,47.6,8,u_partition0/hold8692/A,u_partition0/hold8632/A
SS,func,extracted,u_partition1,scan_in,8,0,1111,333.00,778.00,25.0,436.83,108.49,8,u_partition1/hold7713/A,u_partition1/hold8549/A
SS,func,extracted,u_partition2,scan_in,8,0,1111,333.00,778.00,25.0,260.08,209.11,8,u_partition2/hold8692/A,u_partition2/hold8942/A
SS,func,extracted,u_partition3,scan_in,8,0,1111,333.00,778.00,25.0,117.84,440.16,8,u_partition3/hold8692/A,u_partition3/hold9058/A
SS,func,extracted,u_partition4,scan_in,8,0,1111,333.00,778.00,25.0,674.38,40.69,8,u_partition4/hold7713/A,u_partition4/hold8549/A
SS,func,extracted,u_partition5,scan_in,8,0,1111,333.00,778.00,25.0,289.92,109.11,8,u_partition5/hold8692/A,u_partition5/hold8942/A
SS,func,extracted,u_partition6,scan_in,8,0,1111,333.00,778.00,25.0,266.11,234.62,8,u_partition6/hold7713/A,u_partition6/hold8942/A
SS,func,extracted,u_partition7,scan_in,8,0,1111,333.00,778.00,25.0,92.69,442.27,8,u_partition7/hold8692/A,u_partition7/hold8942/A
SS,func,extracted,u_partition0,scan_out,8,0,1111,333.00,778.00,-7.0,676.64,122.0,8,output2536/A,output2487/A
SS,func,extracted,u_partition1,scan_out,8,0,1111,333.00,778.00,-7.0,501.86,247.11,8,scanrep_14_1/A,scanrep_8_1/A
SS,func,extracted,u_partition2,scan_out,8,0,1111,333.00,778.00,-7.0,357.72,373.29,8,scanrep_22_1/A,scanrep_17_1/A
SS,func,extracted,u_partition3,scan_out,8,0,1111,333.00,778.00,-7.0,271.0,459.85,8,scanrep_30_1/A,scanrep_25_1/A
SS,func,extracted,u_partition4,scan_out,8,0,1111,333.00,778.00,-7.0,670.76,129.94,8,scanrep_38_1/A,output2501/A
SS,func,extracted,u_partition5,scan_out,8,0,1111,333.00,778.00,-7.0,518.85,233.24,8,scanrep_46_1/A,scanrep_41_1/A
SS,func,extracted,u_partition6,scan_out,8,0,1111,333.00,778.00,-7.0,332.81,359.86,8,scanrep_54_1/A,scanrep_48_1/A
SS,func,extracted,u_partition7,scan_out,8,0,1111,333.00,778.00,-7.0,198.94,504.84,8,scanrep_62_1/A,scanrep_56_1/A
SS,shift,extracted,u_partition0,spine_out,223,0,10000,9222.00,778.00,-7.0,9129.5,267.56,223,u_apb_target/place18554/A,u_apb_target/gen_port[0].u_cfg_rsp_stage/place18542/A
SS,shift,extracted,u_partition1,spine_out,223,0,10000,9222.00,778.00,-7.0,9335.68,104.13,223,u_router/place17935/A,u_arbiter/gen_port[1].u_prq_req_stage/_599_/B
SS,shift,extracted,u_partition2,spine_out,223,0,10000,9222.00,778.00,-7.0,9431.8,52.89,223,u_router/gen_side[1].u_walk_rsp_stage/_772_/A,u_arbiter/gen_port[2].u_walk_req_stage/_490_/B
SS,shift,extracted,u_partition3,spine_out,223,0,10000,9222.00,778.00,-7.0,9235.2,227.94,223,u_router/place17324/A,u_apb_target/gen_port[3].u_cfg_rsp_stage/place17881/A
SS,shift,extracted,u_partition4,spine_out,223,0,10000,9222.00,778.00,-7.0,9059.8,268.29,223,u_router/place16783/A,u_arbiter/gen_port[4].u_walk_req_stage/place16819/A
SS,shift,extracted,u_partition5,spine_out,223,0,10000,9222.00,778.00,-7.0,9326.28,81.29,223,u_apb_target/place16780/A,u_arbiter/gen_port[5].u_prq_req_stage/_521_/B
SS,shift,extracted,u_partition6,spine_out,223,0,10000,9222.00,778.00,-7.0,9429.92,60.15,223,u_router/gen_side[1].u_walk_rsp_stage/_573_/B1,u_arbiter/gen_port[6].u_walk_req_stage/_567_/B
SS,shift,extracted,u_partition7,spine_out,223,0,10000,9222.00,778.00,-7.0,9269.01,192.87,223,u_router/place16123/A,u_apb_target/gen_port[7].u_cfg_rsp_stage/place16565/A
SS,shift,extracted,u_partition0,spine_in,201,0,10000,9222.00,778.00,25.0,9133.82,232.93,190,u_partition0/input693/A,u_partition0/hold9044/A
SS,shift,extracted,u_partition1,spine_in,201,0,10000,9222.00,778.00,25.0,9334.67,99.42,190,u_partition1/input693/A,u_partition1/hold9036/A
SS,shift,extracted,u_partition2,spine_in,201,0,10000,9222.00,778.00,25.0,9155.2,89.24,190,u_partition2/input584/A,u_partition2/hold6914/A
SS,shift,extracted,u_partition3,spine_in,201,0,10000,9222.00,778.00,25.0,9132.74,214.72,190,u_partition3/input693/A,u_partition3/hold7138/A
SS,shift,extracted,u_partition4,spine_in,201,0,10000,9222.00,778.00,25.0,9039.88,230.82,190,u_partition4/input693/A,u_partition4/hold9044/A
SS,shift,extracted,u_partition5,spine_in,201,0,10000,9222.00,778.00,25.0,9250.06,80.17,190,u_partition5/input693/A,u_partition5/hold9060/A
SS,shift,extracted,u_partition6,spine_in,201,0,10000,9222.00,778.00,25.0,9219.82,81.05,190,u_partition6/input584/A,u_partition6/hold7187/A
SS,shift,extracted,u_partition7,spine_in,201,0,10000,9222.00,778.00,25.0,9043.16,210.75,190,u_partition7/input584/A,u_partition7/hold7138/A
SS,shift,extracted,u_partition0,rp_in,130,0,10000,9238.00,762.00,6.0,8900.95,49.82,106,u_partition0/input585/A,u_partition0/input585/A
SS,shift,extracted,u_partition1,rp_in,130,0,10000,9238.00,762.00,6.0,8905.05,45.46,106,u_partition1/input585/A,u_partition1/input585/A
SS,shift,extracted,u_partition2,rp_in,130,0,10000,9238.00,762.00,6.0,8900.46,36.7,106,u_partition2/input585/A,u_partition2/input671/A
SS,shift,extracted,u_partition3,rp_in,130,0,10000,9238.00,762.00,6.0,8910.01,39.96,106,u_partition3/input585/A,u_partition3/input585/A
SS,shift,extracted,u_partition4,rp_in,130,0,10000,9238.00,762.00,6.0,8901.19,49.62,106,u_partition4/input585/A,u_partition4/input585/A
SS,shift,extracted,u_partition5,rp_in,130,0,10000,9238.00,762.00,6.0,8906.58,44.08,106,u_partition5/input585/A,u_partition5/input585/A
SS,shift,extracted,u_partition6,rp_in,130,0,10000,9238.00,762.00,6.0,8904.17,37.46,106,u_partition6/input585/A,u_partition6/input633/A
SS,shift,extracted,u_partition7,rp_in,130,0,10000,9238.00,762.00,6.0,8909.61,40.18,106,u_partition7/input585/A,u_partition7/input585/A
SS,shift,extracted,u_partition0,rp_out,130,0,10000,9238.00,762.00,16.0,8972.3,95.8,66,output2004/A,output2010/A
SS,shift,extracted,u_partition1,rp_out,130,0,10000,9238.00,762.00,16.0,8976.0,95.6,66,output2070/A,output2047/A
SS,shift,extracted,u_partition2,rp_out,130,0,10000,9238.00,762.00,16.0,8954.01,114.53,66,output2136/A,output2085/A
SS,shift,extracted,u_partition3,rp_out,130,0,10000,9238.00,762.00,16.0,8971.83,103.85,66,output2202/A,output2190/A
SS,shift,extracted,u_partition4,rp_out,130,0,10000,9238.00,762.00,16.0,8978.67,91.51,66,output2268/A,output2245/A
SS,shift,extracted,u_partition5,rp_out,130,0,10000,9238.00,762.00,16.0,8969.3,99.58,66,output2334/A,output2283/A
SS,shift,extracted,u_partition6,rp_out,130,0,10000,9238.00,762.00,16.0,8957.99,116.61,66,output2400/A,output2377/A
SS,shift,extracted,u_partition7,rp_out,130,0,10000,9238.00,762.00,16.0,8968.94,106.38,66,output2466/A,output2454/A
SS,shift,extracted,u_partition0,scan_en_in,1,0,10000,3000.00,7000.00,25.0,7866.09,342.22,1,u_partition0/hold8904/A,u_partition0/hold8904/A
SS,shift,extracted,u_partition1,scan_en_in,1,0,10000,3000.00,7000.00,25.0,7586.03,571.6,1,u_partition1/hold8904/A,u_partition1/hold8904/A
SS,shift,extracted,u_partition2,scan_en_in,1,0,10000,3000.00,7000.00,25.0,7478.7,680.96,1,u_partition2/hold8904/A,u_partition2/hold8904/A
SS,shift,extracted,u_partition3,scan_en_in,1,0,10000,3000.00,7000.00,25.0,7193.53,918.76,1,u_partition3/hold8904/A,u_partition3/hold8904/A
SS,shift,extracted,u_partition4,scan_en_in,1,0,10000,3000.00,7000.00,25.0,7919.03,294.34,1,u_partition4/hold8904/A,u_partition4/hold8904/A
SS,shift,extracted,u_partition5,scan_en_in,1,0,10000,3000.00,7000.00,25.0,7670.3,506.27,1,u_partition5/hold8904/A,u_partition5/hold8904/A
SS,shift,extracted,u_partition6,scan_en_in,1,0,10000,3000.00,7000.00,25.0,7431.95,702.0,1,u_partition6/hold8904/A,u_partition6/hold8904/A
SS,shift,extracted,u_partition7,scan_en_in,1,0,10000,3000.00,7000.00,25.0,7260.75,860.65,1,u_partition7/hold8904/A,u_partition7/hold8904/A
SS,shift,extracted,u_partition0,scan_in,8,0,10000,3000.00,7000.00,25.0,8629.42,47.6,8,u_partition0/hold8692/A,u_partition0/hold8632/A
SS,shift,extracted,u_partition1,scan_in,8,0,10000,3000.00,7000.00,25.0,8436.93,108.49,8,u_partition1/hold7713/A,u_partition1/hold8549/A
SS,shift,extracted,u_partition2,scan_in,8,0,10000,3000.00,7000.00,25.0,8260.18,209.11,8,u_partition2/hold8692/A,u_partition2/hold8942/A
SS,shift,extracted,u_partition3,scan_in,8,0,10000,3000.00,7000.00,25.0,8117.94,440.16,8,u_partition3/hold8692/A,u_partition3/hold9058/A
SS,shift,extracted,u_partition4,scan_in,8,0,10000,3000.00,7000.00,25.0,8674.48,40.69,8,u_partition4/hold7713/A,u_partition4/hold8549/A
SS,shift,extracted,u_partition5,scan_in,8,0,10000,3000.00,7000.00,25.0,8290.02,109.11,8,u_partition5/hold8692/A,u_partition5/hold8942/A
SS,shift,extracted,u_partition6,scan_in,8,0,10000,3000.00,7000.00,25.0,8266.21,234.62,8,u_partition6/hold7713/A,u_partition6/hold8942/A
SS,shift,extracted,u_partition7,scan_in,8,0,10000,3000.00,7000.00,25.0,8092.79,442.27,8,u_partition7/hold8692/A,u_partition7/hold8942/A
SS,shift,extracted,u_partition0,scan_out,8,0,10000,3000.00,7000.00,-7.0,8676.74,122.0,8,output2536/A,output2487/A
SS,shift,extracted,u_partition1,scan_out,8,0,10000,3000.00,7000.00,-7.0,8501.96,247.11,8,scanrep_14_1/A,scanrep_8_1/A
SS,shift,extracted,u_partition2,scan_out,8,0,10000,3000.00,7000.00,-7.0,8357.83,373.29,8,scanrep_22_1/A,scanrep_17_1/A
SS,shift,extracted,u_partition3,scan_out,8,0,10000,3000.00,7000.00,-7.0,8271.1,459.85,8,scanrep_30_1/A,scanrep_25_1/A
SS,shift,extracted,u_partition4,scan_out,8,0,10000,3000.00,7000.00,-7.0,8670.86,129.94,8,scanrep_38_1/A,output2501/A
SS,shift,extracted,u_partition5,scan_out,8,0,10000,3000.00,7000.00,-7.0,8518.95,233.24,8,scanrep_46_1/A,scanrep_41_1/A
SS,shift,extracted,u_partition6,scan_out,8,0,10000,3000.00,7000.00,-7.0,8332.91,359.86,8,scanrep_54_1/A,scanrep_48_1/A
SS,shift,extracted,u_partition7,scan_out,8,0,10000,3000.00,7000.00,-7.0,8199.04,504.84,8,scanrep_62_1/A,scanrep_56_1/A
FF,func,extracted,u_partition0,spine_out,223,0,1111,333.00,778.00,-7.0,539.77,160.83,223,u_apb_target/place18554/A,u_gatherer/place18484/A
FF,func,extracted,u_partition1,spine_out,223,0,1111,333.00,778.00,-7.0,677.46,47.39,223,u_router/place17935/A,u_arbiter/gen_port[1].u_prq_req_stage/_599_/B
FF,func,extracted,u_partition2,spine_out,223,0,1111,333.00,778.00,-7.0,737.9,32.42,223,u_router/gen_side[1].u_walk_rsp_stage/_772_/A,u_arbiter/gen_port[2].u_walk_req_stage/_490_/B
FF,func,extracted,u_partition3,spine_out,223,0,1111,333.00,778.00,-7.0,613.31,134.41,223,u_router/place17324/A,u_arbiter/gen_port[3].u_walk_req_stage/place17396/A
FF,func,extracted,u_partition4,spine_out,223,0,1111,333.00,778.00,-7.0,505.85,160.3,223,u_router/place16783/A,u_arbiter/gen_port[4].u_walk_req_stage/place16819/A
FF,func,extracted,u_partition5,spine_out,223,0,1111,333.00,778.00,-7.0,692.75,34.95,223,u_apb_target/place16780/A,u_arbiter/gen_port[5].u_prq_req_stage/_521_/B
FF,func,extracted,u_partition6,spine_out,223,0,1111,333.00,778.00,-7.0,737.41,36.05,223,u_router/gen_side[1].u_walk_rsp_stage/_573_/B1,u_arbiter/gen_port[6].u_walk_req_stage/_559_/B
FF,func,extracted,u_partition7,spine_out,223,0,1111,333.00,778.00,-7.0,630.17,136.61,223,u_router/place16123/A,u_arbiter/gen_port[7].u_walk_req_stage/place16212/A
FF,func,extracted,u_partition0,spine_in,201,0,1111,333.00,778.00,25.0,558.21,126.22,190,u_partition0/hold9006/A,u_partition0/hold9044/A
FF,func,extracted,u_partition1,spine_in,201,0,1111,333.00,778.00,25.0,713.13,32.04,190,u_partition1/input483/A,u_partition1/hold9036/A
FF,func,extracted,u_partition2,spine_in,201,0,1111,333.00,778.00,25.0,620.08,29.58,190,u_partition2/input584/A,u_partition2/hold7051/A
FF,func,extracted,u_partition3,spine_in,201,0,1111,333.00,778.00,25.0,536.33,115.19,190,u_partition3/input556/A,u_partition3/hold7138/A
FF,func,extracted,u_partition4,spine_in,201,0,1111,333.00,778.00,25.0,503.01,124.13,190,u_partition4/input693/A,u_partition4/hold9044/A
FF,func,extracted,u_partition5,spine_in,201,0,1111,333.00,778.00,25.0,669.06,22.34,190,u_partition5/input693/A,u_partition5/hold9040/A
FF,func,extracted,u_partition6,spine_in,201,0,1111,333.00,778.00,25.0,605.71,22.02,190,u_partition6/input483/A,u_partition6/hold6888/A
FF,func,extracted,u_partition7,spine_in,201,0,1111,333.00,778.00,25.0,522.71,111.58,190,u_partition7/input584/A,u_partition7/hold7138/A
FF,func,extracted,u_partition0,rp_in,130,0,1111,349.00,762.00,6.0,152.43,6.85,106,u_partition0/input585/A,u_partition0/input585/A
FF,func,extracted,u_partition1,rp_in,130,0,1111,349.00,762.00,6.0,155.33,3.76,106,u_partition1/input585/A,u_partition1/input585/A
FF,func,extracted,u_partition2,rp_in,130,0,1111,349.00,762.00,6.0,156.66,-0.89,106,u_partition2/input585/A,u_partition2/input585/A
FF,func,extracted,u_partition3,rp_in,130,0,1111,349.00,762.00,6.0,159.44,-0.74,106,u_partition3/input585/A,u_partition3/input585/A
FF,func,extracted,u_partition4,rp_in,130,0,1111,349.00,762.00,6.0,152.52,6.78,106,u_partition4/input585/A,u_partition4/input585/A
FF,func,extracted,u_partition5,rp_in,130,0,1111,349.00,762.00,6.0,156.28,2.85,106,u_partition5/input585/A,u_partition5/input585/A
FF,func,extracted,u_partition6,rp_in,130,0,1111,349.00,762.00,6.0,160.39,-4.82,106,u_partition6/input585/A,u_partition6/input585/A
FF,func,extracted,u_partition7,rp_in,130,0,1111,349.00,762.00,6.0,159.21,-0.62,106,u_partition7/input585/A,u_partition7/input585/A
FF,func,extracted,u_partition0,rp_out,130,0,1111,349.00,762.00,16.0,213.42,48.02,66,output2004/A,output2011/A
FF,func,extracted,u_partition1,rp_out,130,0,1111,349.00,762.00,16.0,214.55,49.81,66,output2070/A,output2047/A
FF,func,extracted,u_partition2,rp_out,130,0,1111,349.00,762.00,16.0,197.29,63.67,66,output2136/A,output2084/A
FF,func,extracted,u_partition3,rp_out,130,0,1111,349.00,762.00,16.0,211.28,54.62,66,output2202/A,output2190/A
FF,func,extracted,u_partition4,rp_out,130,0,1111,349.00,762.00,16.0,217.17,46.35,66,output2268/A,output2245/A
FF,func,extracted,u_partition5,rp_out,130,0,1111,349.00,762.00,16.0,210.78,50.92,66,output2334/A,output2283/A
FF,func,extracted,u_partition6,rp_out,130,0,1111,349.00,762.00,16.0,198.99,65.56,66,output2400/A,output2348/A
FF,func,extracted,u_partition7,rp_out,130,0,1111,349.00,762.00,16.0,209.18,56.41,66,output2466/A,output2454/A
FF,func,extracted,u_partition0,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
FF,func,extracted,u_partition1,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
FF,func,extracted,u_partition2,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
FF,func,extracted,u_partition3,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
FF,func,extracted,u_partition4,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
FF,func,extracted,u_partition5,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
FF,func,extracted,u_partition6,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
FF,func,extracted,u_partition7,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
FF,func,extracted,u_partition0,scan_in,8,0,1111,333.00,778.00,25.0,746.12,20.25,8,u_partition0/hold8692/A,u_partition0/hold8549/A
FF,func,extracted,u_partition1,scan_in,8,0,1111,333.00,778.00,25.0,552.53,69.5,8,u_partition1/hold8238/A,u_partition1/hold8549/A
FF,func,extracted,u_partition2,scan_in,8,0,1111,333.00,778.00,25.0,459.19,137.96,8,u_partition2/hold8692/A,u_partition2/hold8942/A
FF,func,extracted,u_partition3,scan_in,8,0,1111,333.00,778.00,25.0,348.85,280.54,8,u_partition3/hold8692/A,u_partition3/hold9058/A
FF,func,extracted,u_partition4,scan_in,8,0,1111,333.00,778.00,25.0,773.38,11.88,8,u_partition4/hold8692/A,u_partition4/hold9058/A
FF,func,extracted,u_partition5,scan_in,8,0,1111,333.00,778.00,25.0,419.91,71.12,8,u_partition5/hold8692/A,u_partition5/hold8942/A
FF,func,extracted,u_partition6,scan_in,8,0,1111,333.00,778.00,25.0,439.01,157.46,8,u_partition6/hold7713/A,u_partition6/hold8942/A
FF,func,extracted,u_partition7,scan_in,8,0,1111,333.00,778.00,25.0,336.16,284.06,8,u_partition7/hold8692/A,u_partition7/hold8942/A
FF,func,extracted,u_partition0,scan_out,8,0,1111,333.00,778.00,-7.0,806.5,59.39,8,output2536/A,output2487/A
FF,func,extracted,u_partition1,scan_out,8,0,1111,333.00,778.00,-7.0,665.68,151.98,8,scanrep_14_1/A,scanrep_8_1/A
FF,func,extracted,u_partition2,scan_out,8,0,1111,333.00,778.00,-7.0,556.65,248.49,8,scanrep_22_1/A,scanrep_19_1/A
FF,func,extracted,u_partition3,scan_out,8,0,1111,333.00,778.00,-7.0,500.18,308.23,8,scanrep_30_1/A,scanrep_25_1/A
FF,func,extracted,u_partition4,scan_out,8,0,1111,333.00,778.00,-7.0,793.69,65.05,8,scanrep_38_1/A,output2501/A
FF,func,extracted,u_partition5,scan_out,8,0,1111,333.00,778.00,-7.0,681.22,142.24,8,scanrep_46_1/A,scanrep_41_1/A
FF,func,extracted,u_partition6,scan_out,8,0,1111,333.00,778.00,-7.0,537.09,234.87,8,scanrep_54_1/A,scanrep_48_1/A
FF,func,extracted,u_partition7,scan_out,8,0,1111,333.00,778.00,-7.0,430.77,346.16,8,scanrep_62_1/A,scanrep_56_1/A
FF,shift,extracted,u_partition0,spine_out,223,0,10000,9222.00,778.00,-7.0,9428.78,160.83,223,u_apb_target/place18554/A,u_gatherer/place18484/A
FF,shift,extracted,u_partition1,spine_out,223,0,10000,9222.00,778.00,-7.0,9566.46,47.39,223,u_router/place17935/A,u_arbiter/gen_port[1].u_prq_req_stage/_599_/B
FF,shift,extracted,u_partition2,spine_out,223,0,10000,9222.00,778.00,-7.0,9626.9,32.42,223,u_router/gen_side[1].u_walk_rsp_stage/_772_/A,u_arbiter/gen_port[2].u_walk_req_stage/_490_/B
FF,shift,extracted,u_partition3,spine_out,223,0,10000,9222.00,778.00,-7.0,9502.31,134.41,223,u_router/place17324/A,u_arbiter/gen_port[3].u_walk_req_stage/place17396/A
FF,shift,extracted,u_partition4,spine_out,223,0,10000,9222.00,778.00,-7.0,9394.84,160.3,223,u_router/place16783/A,u_arbiter/gen_port[4].u_walk_req_stage/place16819/A
FF,shift,extracted,u_partition5,spine_out,223,0,10000,9222.00,778.00,-7.0,9581.75,34.95,223,u_apb_target/place16780/A,u_arbiter/gen_port[5].u_prq_req_stage/_521_/B
FF,shift,extracted,u_partition6,spine_out,223,0,10000,9222.00,778.00,-7.0,9626.41,36.05,223,u_router/gen_side[1].u_walk_rsp_stage/_573_/B1,u_arbiter/gen_port[6].u_walk_req_stage/_559_/B
FF,shift,extracted,u_partition7,spine_out,223,0,10000,9222.00,778.00,-7.0,9519.17,136.61,223,u_router/place16123/A,u_arbiter/gen_port[7].u_walk_req_stage/place16212/A
FF,shift,extracted,u_partition0,spine_in,201,0,10000,9222.00,778.00,25.0,9447.21,126.22,190,u_partition0/hold9006/A,u_partition0/hold9044/A
FF,shift,extracted,u_partition1,spine_in,201,0,10000,9222.00,778.00,25.0,9602.13,32.04,190,u_partition1/input483/A,u_partition1/hold9036/A
FF,shift,extracted,u_partition2,spine_in,201,0,10000,9222.00,778.00,25.0,9509.08,29.58,190,u_partition2/input584/A,u_partition2/hold7051/A
FF,shift,extracted,u_partition3,spine_in,201,0,10000,9222.00,778.00,25.0,9425.33,115.19,190,u_partition3/input556/A,u_partition3/hold7138/A
FF,shift,extracted,u_partition4,spine_in,201,0,10000,9222.00,778.00,25.0,9392.01,124.13,190,u_partition4/input693/A,u_partition4/hold9044/A
FF,shift,extracted,u_partition5,spine_in,201,0,10000,9222.00,778.00,25.0,9558.06,22.34,190,u_partition5/input693/A,u_partition5/hold9040/A
FF,shift,extracted,u_partition6,spine_in,201,0,10000,9222.00,778.00,25.0,9494.71,22.02,190,u_partition6/input483/A,u_partition6/hold6888/A
FF,shift,extracted,u_partition7,spine_in,201,0,10000,9222.00,778.00,25.0,9411.71,111.58,190,u_partition7/input584/A,u_partition7/hold7138/A
FF,shift,extracted,u_partition0,rp_in,130,0,10000,9238.00,762.00,6.0,9041.43,6.85,106,u_partition0/input585/A,u_partition0/input585/A
FF,shift,extracted,u_partition1,rp_in,130,0,10000,9238.00,762.00,6.0,9044.33,3.76,106,u_partition1/input585/A,u_partition1/input585/A
FF,shift,extracted,u_partition2,rp_in,130,0,10000,9238.00,762.00,6.0,9045.66,-0.89,106,u_partition2/input585/A,u_partition2/input585/A
FF,shift,extracted,u_partition3,rp_in,130,0,10000,9238.00,762.00,6.0,9048.44,-0.74,106,u_partition3/input585/A,u_partition3/input585/A
FF,shift,extracted,u_partition4,rp_in,130,0,10000,9238.00,762.00,6.0,9041.52,6.78,106,u_partition4/input585/A,u_partition4/input585/A
FF,shift,extracted,u_partition5,rp_in,130,0,10000,9238.00,762.00,6.0,9045.28,2.85,106,u_partition5/input585/A,u_partition5/input585/A
FF,shift,extracted,u_partition6,rp_in,130,0,10000,9238.00,762.00,6.0,9049.39,-4.82,106,u_partition6/input585/A,u_partition6/input585/A
FF,shift,extracted,u_partition7,rp_in,130,0,10000,9238.00,762.00,6.0,9048.21,-0.62,106,u_partition7/input585/A,u_partition7/input585/A
FF,shift,extracted,u_partition0,rp_out,130,0,10000,9238.00,762.00,16.0,9102.42,48.02,66,output2004/A,output2011/A
FF,shift,extracted,u_partition1,rp_out,130,0,10000,9238.00,762.00,16.0,9103.55,49.81,66,output2070/A,output2047/A
FF,shift,extracted,u_partition2,rp_out,130,0,10000,9238.00,762.00,16.0,9086.29,63.67,66,output2136/A,output2084/A
FF,shift,extracted,u_partition3,rp_out,130,0,10000,9238.00,762.00,16.0,9100.29,54.62,66,output2202/A,output2190/A
FF,shift,extracted,u_partition4,rp_out,130,0,10000,9238.00,762.00,16.0,9106.17,46.35,66,output2268/A,output2245/A
FF,shift,extracted,u_partition5,rp_out,130,0,10000,9238.00,762.00,16.0,9099.78,50.92,66,output2334/A,output2283/A
FF,shift,extracted,u_partition6,rp_out,130,0,10000,9238.00,762.00,16.0,9087.99,65.56,66,output2400/A,output2348/A
FF,shift,extracted,u_partition7,rp_out,130,0,10000,9238.00,762.00,16.0,9098.18,56.41,66,output2466/A,output2454/A
FF,shift,extracted,u_partition0,scan_en_in,1,0,10000,3000.00,7000.00,25.0,8278.82,198.92,1,u_partition0/hold8904/A,u_partition0/hold8904/A
FF,shift,extracted,u_partition1,scan_en_in,1,0,10000,3000.00,7000.00,25.0,8117.48,330.49,1,u_partition1/hold8904/A,u_partition1/hold8904/A
FF,shift,extracted,u_partition2,scan_en_in,1,0,10000,3000.00,7000.00,25.0,8004.94,412.8,1,u_partition2/hold8904/A,u_partition2/hold8904/A
FF,shift,extracted,u_partition3,scan_en_in,1,0,10000,3000.00,7000.00,25.0,7847.71,547.81,1,u_partition3/hold8904/A,u_partition3/hold8904/A
FF,shift,extracted,u_partition4,scan_en_in,1,0,10000,3000.00,7000.00,25.0,8313.13,170.56,1,u_partition4/hold8904/A,u_partition4/hold8904/A
FF,shift,extracted,u_partition5,scan_en_in,1,0,10000,3000.00,7000.00,25.0,8156.3,297.51,1,u_partition5/hold8904/A,u_partition5/hold8904/A
FF,shift,extracted,u_partition6,scan_en_in,1,0,10000,3000.00,7000.00,25.0,8013.3,409.3,1,u_partition6/hold8904/A,u_partition6/hold8904/A
FF,shift,extracted,u_partition7,scan_en_in,1,0,10000,3000.00,7000.00,25.0,7886.67,515.44,1,u_partition7/hold8904/A,u_partition7/hold8904/A
FF,shift,extracted,u_partition0,scan_in,8,0,10000,3000.00,7000.00,25.0,8746.22,20.25,8,u_partition0/hold8692/A,u_partition0/hold8549/A
FF,shift,extracted,u_partition1,scan_in,8,0,10000,3000.00,7000.00,25.0,8552.63,69.5,8,u_partition1/hold8238/A,u_partition1/hold8549/A
FF,shift,extracted,u_partition2,scan_in,8,0,10000,3000.00,7000.00,25.0,8459.29,137.96,8,u_partition2/hold8692/A,u_partition2/hold8942/A
FF,shift,extracted,u_partition3,scan_in,8,0,10000,3000.00,7000.00,25.0,8348.95,280.54,8,u_partition3/hold8692/A,u_partition3/hold9058/A
FF,shift,extracted,u_partition4,scan_in,8,0,10000,3000.00,7000.00,25.0,8773.48,11.88,8,u_partition4/hold8692/A,u_partition4/hold9058/A
FF,shift,extracted,u_partition5,scan_in,8,0,10000,3000.00,7000.00,25.0,8420.01,71.12,8,u_partition5/hold8692/A,u_partition5/hold8942/A
FF,shift,extracted,u_partition6,scan_in,8,0,10000,3000.00,7000.00,25.0,8439.11,157.46,8,u_partition6/hold7713/A,u_partition6/hold8942/A
FF,shift,extracted,u_partition7,scan_in,8,0,10000,3000.00,7000.00,25.0,8336.26,284.06,8,u_partition7/hold8692/A,u_partition7/hold8942/A
FF,shift,extracted,u_partition0,scan_out,8,0,10000,3000.00,7000.00,-7.0,8806.6,59.39,8,output2536/A,output2487/A
FF,shift,extracted,u_partition1,scan_out,8,0,10000,3000.00,7000.00,-7.0,8665.78,151.98,8,scanrep_14_1/A,scanrep_8_1/A
FF,shift,extracted,u_partition2,scan_out,8,0,10000,3000.00,7000.00,-7.0,8556.75,248.49,8,scanrep_22_1/A,scanrep_19_1/A
FF,shift,extracted,u_partition3,scan_out,8,0,10000,3000.00,7000.00,-7.0,8500.28,308.23,8,scanrep_30_1/A,scanrep_25_1/A
FF,shift,extracted,u_partition4,scan_out,8,0,10000,3000.00,7000.00,-7.0,8793.79,65.05,8,scanrep_38_1/A,output2501/A
FF,shift,extracted,u_partition5,scan_out,8,0,10000,3000.00,7000.00,-7.0,8681.32,142.24,8,scanrep_46_1/A,scanrep_41_1/A
FF,shift,extracted,u_partition6,scan_out,8,0,10000,3000.00,7000.00,-7.0,8537.19,234.87,8,scanrep_54_1/A,scanrep_48_1/A
FF,shift,extracted,u_partition7,scan_out,8,0,10000,3000.00,7000.00,-7.0,8430.87,346.16,8,scanrep_62_1/A,scanrep_56_1/A
