corner,mode,parasitics,instance,group,ports,ports_without_budget,period_ps,partition_share_ps,top_share_ps,hold_budget_ps,worst_setup_slack_ps,worst_hold_slack_ps,ports_with_paths,worst_setup_pin,worst_hold_pin
SS,func,extracted,u_partition0,spine_out,223,0,1111,333.00,778.00,-7.0,186.24,247.03,223,u_apb_target/place18634/A,u_apb_target/gen_port[0].u_cfg_rsp_stage/place18612/A
SS,func,extracted,u_partition1,spine_out,223,0,1111,333.00,778.00,-7.0,437.79,75.17,223,u_apb_target/_1165_/A3,u_apb_target/gen_port[1].u_cfg_rsp_stage/_171_/B
SS,func,extracted,u_partition2,spine_out,223,0,1111,333.00,778.00,-7.0,574.85,59.39,223,u_router/gen_side[1].u_walk_rsp_stage/_772_/A,u_apb_target/gen_port[2].u_cfg_rsp_stage/_171_/B
SS,func,extracted,u_partition3,spine_out,223,0,1111,333.00,778.00,-7.0,411.28,207.24,223,u_router/gen_side[1].u_prq_credit_stage/place17956/A,u_apb_target/gen_port[3].u_cfg_rsp_stage/place17990/A
SS,func,extracted,u_partition4,spine_out,223,0,1111,333.00,778.00,-7.0,257.72,256.39,223,u_router/place16897/A,u_apb_target/gen_port[4].u_cfg_rsp_stage/place17420/A
SS,func,extracted,u_partition5,spine_out,223,0,1111,333.00,778.00,-7.0,414.99,80.91,223,u_router/place16776/A,u_apb_target/gen_port[5].u_cfg_rsp_stage/_155_/B
SS,func,extracted,u_partition6,spine_out,223,0,1111,333.00,778.00,-7.0,526.25,61.19,223,u_router/gen_side[1].u_walk_rsp_stage/_573_/B1,u_apb_target/gen_port[6].u_cfg_rsp_stage/_197_/B
SS,func,extracted,u_partition7,spine_out,223,0,1111,333.00,778.00,-7.0,375.52,217.4,223,u_router/place16225/A,u_apb_target/gen_port[7].u_cfg_rsp_stage/place16690/A
SS,func,extracted,u_partition0,spine_in,201,0,1111,333.00,778.00,25.0,231.94,240.09,190,u_partition0/input693/A,u_partition0/hold6802/A
SS,func,extracted,u_partition1,spine_in,201,0,1111,333.00,778.00,25.0,401.08,105.7,190,u_partition1/input693/A,u_partition1/hold6808/A
SS,func,extracted,u_partition2,spine_in,201,0,1111,333.00,778.00,25.0,203.49,126.06,190,u_partition2/input584/A,u_partition2/hold7288/A
SS,func,extracted,u_partition3,spine_in,201,0,1111,333.00,778.00,25.0,113.04,248.35,190,u_partition3/input483/A,u_partition3/hold9233/A
SS,func,extracted,u_partition4,spine_in,201,0,1111,333.00,778.00,25.0,234.11,239.76,190,u_partition4/input693/A,u_partition4/hold6802/A
SS,func,extracted,u_partition5,spine_in,201,0,1111,333.00,778.00,25.0,317.87,110.93,190,u_partition5/input693/A,u_partition5/hold6804/A
SS,func,extracted,u_partition6,spine_in,201,0,1111,333.00,778.00,25.0,214.59,103.77,190,u_partition6/input584/A,u_partition6/hold7366/A
SS,func,extracted,u_partition7,spine_in,201,0,1111,333.00,778.00,25.0,116.17,242.8,190,u_partition7/input584/A,u_partition7/hold9233/A
SS,func,extracted,u_partition0,rp_in,130,0,1111,349.00,762.00,6.0,16.05,39.11,106,u_partition0/hold10147/A,u_partition0/hold10147/A
SS,func,extracted,u_partition1,rp_in,130,0,1111,349.00,762.00,6.0,16.83,38.35,106,u_partition1/hold10147/A,u_partition1/hold10147/A
SS,func,extracted,u_partition2,rp_in,130,0,1111,349.00,762.00,6.0,13.11,42.05,106,u_partition2/hold10147/A,u_partition2/hold10147/A
SS,func,extracted,u_partition3,rp_in,130,0,1111,349.00,762.00,6.0,12.97,43.05,106,u_partition3/hold10147/A,u_partition3/hold10147/A
SS,func,extracted,u_partition4,rp_in,130,0,1111,349.00,762.00,6.0,14.45,40.28,106,u_partition4/hold10147/A,u_partition4/hold10147/A
SS,func,extracted,u_partition5,rp_in,130,0,1111,349.00,762.00,6.0,14.37,40.33,106,u_partition5/hold10147/A,u_partition5/hold10147/A
SS,func,extracted,u_partition6,rp_in,130,0,1111,349.00,762.00,6.0,15.81,39.97,106,u_partition6/hold10147/A,u_partition6/hold10147/A
SS,func,extracted,u_partition7,rp_in,130,0,1111,349.00,762.00,6.0,14.41,41.86,106,u_partition7/hold10147/A,u_partition7/hold10147/A
SS,func,extracted,u_partition0,rp_out,130,0,1111,349.00,762.00,16.0,136.21,114.88,66,output1954/A,output1991/A
SS,func,extracted,u_partition1,rp_out,130,0,1111,349.00,762.00,16.0,135.04,113.75,66,output2020/A,output2029/A
SS,func,extracted,u_partition2,rp_out,130,0,1111,349.00,762.00,16.0,133.57,112.27,66,output2086/A,output2123/A
SS,func,extracted,u_partition3,rp_out,130,0,1111,349.00,762.00,16.0,137.17,110.86,66,output2211/A,output2161/A
SS,func,extracted,u_partition4,rp_out,130,0,1111,349.00,762.00,16.0,137.11,114.97,66,output2277/A,output2227/A
SS,func,extracted,u_partition5,rp_out,130,0,1111,349.00,762.00,16.0,138.62,115.34,66,output2343/A,output2302/A
SS,func,extracted,u_partition6,rp_out,130,0,1111,349.00,762.00,16.0,137.6,114.59,66,output2350/A,output2387/A
SS,func,extracted,u_partition7,rp_out,130,0,1111,349.00,762.00,16.0,141.9,111.05,66,output2475/A,output2453/A
SS,func,extracted,u_partition0,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
SS,func,extracted,u_partition1,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
SS,func,extracted,u_partition2,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
SS,func,extracted,u_partition3,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
SS,func,extracted,u_partition4,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
SS,func,extracted,u_partition5,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
SS,func,extracted,u_partition6,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
SS,func,extracted,u_partition7,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
SS,func,extracted,u_partition0,scan_in,8,0,1111,333.00,778.00,25.0,596.76,55.5,8,u_partition0/hold10128/A,u_partition0/hold9491/A
SS,func,extracted,u_partition1,scan_in,8,0,1111,333.00,778.00,25.0,451.11,138.52,8,u_partition1/hold10128/A,u_partition1/hold9490/A
SS,func,extracted,u_partition2,scan_in,8,0,1111,333.00,778.00,25.0,294.0,310.01,8,u_partition2/hold9824/A,u_partition2/hold9491/A
SS,func,extracted,u_partition3,scan_in,8,0,1111,333.00,778.00,25.0,127.25,423.25,8,u_partition3/hold10128/A,u_partition3/hold9491/A
SS,func,extracted,u_partition4,scan_in,8,0,1111,333.00,778.00,25.0,639.83,47.54,8,u_partition4/hold9824/A,u_partition4/hold9491/A
SS,func,extracted,u_partition5,scan_in,8,0,1111,333.00,778.00,25.0,362.99,135.92,8,u_partition5/hold8864/A,u_partition5/hold9490/A
SS,func,extracted,u_partition6,scan_in,8,0,1111,333.00,778.00,25.0,188.53,324.15,8,u_partition6/hold9824/A,u_partition6/hold9490/A
SS,func,extracted,u_partition7,scan_in,8,0,1111,333.00,778.00,25.0,61.91,498.33,8,u_partition7/hold8855/A,u_partition7/hold9966/A
SS,func,extracted,u_partition0,scan_out,8,0,1111,333.00,778.00,-7.0,620.57,124.34,8,scanrep_7_1/A,output2487/A
SS,func,extracted,u_partition1,scan_out,8,0,1111,333.00,778.00,-7.0,494.42,220.28,8,scanrep_15_1/A,scanrep_9_1/A
SS,func,extracted,u_partition2,scan_out,8,0,1111,333.00,778.00,-7.0,353.39,359.18,8,scanrep_23_1/A,scanrep_18_1/A
SS,func,extracted,u_partition3,scan_out,8,0,1111,333.00,778.00,-7.0,234.79,463.28,8,scanrep_31_1/A,scanrep_26_1/A
SS,func,extracted,u_partition4,scan_out,8,0,1111,333.00,778.00,-7.0,638.57,135.84,8,scanrep_39_1/A,output2503/A
SS,func,extracted,u_partition5,scan_out,8,0,1111,333.00,778.00,-7.0,465.33,223.11,8,scanrep_47_1/A,scanrep_41_1/A
SS,func,extracted,u_partition6,scan_out,8,0,1111,333.00,778.00,-7.0,319.15,338.39,8,scanrep_55_1/A,scanrep_49_1/A
SS,func,extracted,u_partition7,scan_out,8,0,1111,333.00,778.00,-7.0,162.99,482.38,8,scanrep_63_1/A,scanrep_56_1/A
SS,shift,extracted,u_partition0,spine_out,223,0,10000,9222.00,778.00,-7.0,9075.24,247.03,223,u_apb_target/place18634/A,u_apb_target/gen_port[0].u_cfg_rsp_stage/place18612/A
SS,shift,extracted,u_partition1,spine_out,223,0,10000,9222.00,778.00,-7.0,9326.79,75.17,223,u_apb_target/_1165_/A3,u_apb_target/gen_port[1].u_cfg_rsp_stage/_171_/B
SS,shift,extracted,u_partition2,spine_out,223,0,10000,9222.00,778.00,-7.0,9463.85,59.39,223,u_router/gen_side[1].u_walk_rsp_stage/_772_/A,u_apb_target/gen_port[2].u_cfg_rsp_stage/_171_/B
SS,shift,extracted,u_partition3,spine_out,223,0,10000,9222.00,778.00,-7.0,9300.28,207.24,223,u_router/gen_side[1].u_prq_credit_stage/place17956/A,u_apb_target/gen_port[3].u_cfg_rsp_stage/place17990/A
SS,shift,extracted,u_partition4,spine_out,223,0,10000,9222.00,778.00,-7.0,9146.72,256.39,223,u_router/place16897/A,u_apb_target/gen_port[4].u_cfg_rsp_stage/place17420/A
SS,shift,extracted,u_partition5,spine_out,223,0,10000,9222.00,778.00,-7.0,9303.99,80.91,223,u_router/place16776/A,u_apb_target/gen_port[5].u_cfg_rsp_stage/_155_/B
SS,shift,extracted,u_partition6,spine_out,223,0,10000,9222.00,778.00,-7.0,9415.25,61.19,223,u_router/gen_side[1].u_walk_rsp_stage/_573_/B1,u_apb_target/gen_port[6].u_cfg_rsp_stage/_197_/B
SS,shift,extracted,u_partition7,spine_out,223,0,10000,9222.00,778.00,-7.0,9264.52,217.4,223,u_router/place16225/A,u_apb_target/gen_port[7].u_cfg_rsp_stage/place16690/A
SS,shift,extracted,u_partition0,spine_in,201,0,10000,9222.00,778.00,25.0,9120.94,240.09,190,u_partition0/input693/A,u_partition0/hold6802/A
SS,shift,extracted,u_partition1,spine_in,201,0,10000,9222.00,778.00,25.0,9290.08,105.7,190,u_partition1/input693/A,u_partition1/hold6808/A
SS,shift,extracted,u_partition2,spine_in,201,0,10000,9222.00,778.00,25.0,9092.49,126.06,190,u_partition2/input584/A,u_partition2/hold7288/A
SS,shift,extracted,u_partition3,spine_in,201,0,10000,9222.00,778.00,25.0,9002.04,248.35,190,u_partition3/input483/A,u_partition3/hold9233/A
SS,shift,extracted,u_partition4,spine_in,201,0,10000,9222.00,778.00,25.0,9123.11,239.76,190,u_partition4/input693/A,u_partition4/hold6802/A
SS,shift,extracted,u_partition5,spine_in,201,0,10000,9222.00,778.00,25.0,9206.87,110.93,190,u_partition5/input693/A,u_partition5/hold6804/A
SS,shift,extracted,u_partition6,spine_in,201,0,10000,9222.00,778.00,25.0,9103.59,103.77,190,u_partition6/input584/A,u_partition6/hold7366/A
SS,shift,extracted,u_partition7,spine_in,201,0,10000,9222.00,778.00,25.0,9005.17,242.8,190,u_partition7/input584/A,u_partition7/hold9233/A
SS,shift,extracted,u_partition0,rp_in,130,0,10000,9238.00,762.00,6.0,8905.04,39.11,106,u_partition0/hold10147/A,u_partition0/hold10147/A
SS,shift,extracted,u_partition1,rp_in,130,0,10000,9238.00,762.00,6.0,8905.83,38.35,106,u_partition1/hold10147/A,u_partition1/hold10147/A
SS,shift,extracted,u_partition2,rp_in,130,0,10000,9238.00,762.00,6.0,8902.1,42.05,106,u_partition2/hold10147/A,u_partition2/hold10147/A
SS,shift,extracted,u_partition3,rp_in,130,0,10000,9238.00,762.00,6.0,8901.97,43.05,106,u_partition3/hold10147/A,u_partition3/hold10147/A
SS,shift,extracted,u_partition4,rp_in,130,0,10000,9238.00,762.00,6.0,8903.45,40.28,106,u_partition4/hold10147/A,u_partition4/hold10147/A
SS,shift,extracted,u_partition5,rp_in,130,0,10000,9238.00,762.00,6.0,8903.37,40.33,106,u_partition5/hold10147/A,u_partition5/hold10147/A
SS,shift,extracted,u_partition6,rp_in,130,0,10000,9238.00,762.00,6.0,8904.81,39.97,106,u_partition6/hold10147/A,u_partition6/hold10147/A
SS,shift,extracted,u_partition7,rp_in,130,0,10000,9238.00,762.00,6.0,8903.41,41.86,106,u_partition7/hold10147/A,u_partition7/hold10147/A
SS,shift,extracted,u_partition0,rp_out,130,0,10000,9238.00,762.00,16.0,9025.21,114.88,66,output1954/A,output1991/A
SS,shift,extracted,u_partition1,rp_out,130,0,10000,9238.00,762.00,16.0,9024.04,113.75,66,output2020/A,output2029/A
SS,shift,extracted,u_partition2,rp_out,130,0,10000,9238.00,762.00,16.0,9022.57,112.27,66,output2086/A,output2123/A
SS,shift,extracted,u_partition3,rp_out,130,0,10000,9238.00,762.00,16.0,9026.17,110.86,66,output2211/A,output2161/A
SS,shift,extracted,u_partition4,rp_out,130,0,10000,9238.00,762.00,16.0,9026.11,114.97,66,output2277/A,output2227/A
SS,shift,extracted,u_partition5,rp_out,130,0,10000,9238.00,762.00,16.0,9027.62,115.34,66,output2343/A,output2302/A
SS,shift,extracted,u_partition6,rp_out,130,0,10000,9238.00,762.00,16.0,9026.6,114.59,66,output2350/A,output2387/A
SS,shift,extracted,u_partition7,rp_out,130,0,10000,9238.00,762.00,16.0,9030.9,111.05,66,output2475/A,output2453/A
SS,shift,extracted,u_partition0,scan_en_in,1,0,10000,3000.00,7000.00,25.0,8036.64,341.93,1,u_partition0/hold7116/A,u_partition0/hold7116/A
SS,shift,extracted,u_partition1,scan_en_in,1,0,10000,3000.00,7000.00,25.0,7807.16,546.73,1,u_partition1/hold7116/A,u_partition1/hold7116/A
SS,shift,extracted,u_partition2,scan_en_in,1,0,10000,3000.00,7000.00,25.0,7521.78,799.45,1,u_partition2/hold7116/A,u_partition2/hold7116/A
SS,shift,extracted,u_partition3,scan_en_in,1,0,10000,3000.00,7000.00,25.0,7167.31,1109.52,1,u_partition3/hold7116/A,u_partition3/hold7116/A
SS,shift,extracted,u_partition4,scan_en_in,1,0,10000,3000.00,7000.00,25.0,8081.17,302.39,1,u_partition4/hold7116/A,u_partition4/hold7116/A
SS,shift,extracted,u_partition5,scan_en_in,1,0,10000,3000.00,7000.00,25.0,7850.61,508.64,1,u_partition5/hold7116/A,u_partition5/hold7116/A
SS,shift,extracted,u_partition6,scan_en_in,1,0,10000,3000.00,7000.00,25.0,7468.8,839.14,1,u_partition6/hold7116/A,u_partition6/hold7116/A
SS,shift,extracted,u_partition7,scan_en_in,1,0,10000,3000.00,7000.00,25.0,7226.64,1056.56,1,u_partition7/hold7116/A,u_partition7/hold7116/A
SS,shift,extracted,u_partition0,scan_in,8,0,10000,3000.00,7000.00,25.0,8596.86,55.5,8,u_partition0/hold10128/A,u_partition0/hold9491/A
SS,shift,extracted,u_partition1,scan_in,8,0,10000,3000.00,7000.00,25.0,8451.2,138.52,8,u_partition1/hold10128/A,u_partition1/hold9490/A
SS,shift,extracted,u_partition2,scan_in,8,0,10000,3000.00,7000.00,25.0,8294.1,310.01,8,u_partition2/hold9824/A,u_partition2/hold9491/A
SS,shift,extracted,u_partition3,scan_in,8,0,10000,3000.00,7000.00,25.0,8127.35,423.25,8,u_partition3/hold10128/A,u_partition3/hold9491/A
SS,shift,extracted,u_partition4,scan_in,8,0,10000,3000.00,7000.00,25.0,8639.93,47.54,8,u_partition4/hold9824/A,u_partition4/hold9491/A
SS,shift,extracted,u_partition5,scan_in,8,0,10000,3000.00,7000.00,25.0,8363.09,135.92,8,u_partition5/hold8864/A,u_partition5/hold9490/A
SS,shift,extracted,u_partition6,scan_in,8,0,10000,3000.00,7000.00,25.0,8188.63,324.15,8,u_partition6/hold9824/A,u_partition6/hold9490/A
SS,shift,extracted,u_partition7,scan_in,8,0,10000,3000.00,7000.00,25.0,8062.01,498.33,8,u_partition7/hold8855/A,u_partition7/hold9966/A
SS,shift,extracted,u_partition0,scan_out,8,0,10000,3000.00,7000.00,-7.0,8620.67,124.34,8,scanrep_7_1/A,output2487/A
SS,shift,extracted,u_partition1,scan_out,8,0,10000,3000.00,7000.00,-7.0,8494.52,220.28,8,scanrep_15_1/A,scanrep_9_1/A
SS,shift,extracted,u_partition2,scan_out,8,0,10000,3000.00,7000.00,-7.0,8353.49,359.18,8,scanrep_23_1/A,scanrep_18_1/A
SS,shift,extracted,u_partition3,scan_out,8,0,10000,3000.00,7000.00,-7.0,8234.89,463.28,8,scanrep_31_1/A,scanrep_26_1/A
SS,shift,extracted,u_partition4,scan_out,8,0,10000,3000.00,7000.00,-7.0,8638.67,135.84,8,scanrep_39_1/A,output2503/A
SS,shift,extracted,u_partition5,scan_out,8,0,10000,3000.00,7000.00,-7.0,8465.43,223.11,8,scanrep_47_1/A,scanrep_41_1/A
SS,shift,extracted,u_partition6,scan_out,8,0,10000,3000.00,7000.00,-7.0,8319.25,338.39,8,scanrep_55_1/A,scanrep_49_1/A
SS,shift,extracted,u_partition7,scan_out,8,0,10000,3000.00,7000.00,-7.0,8163.08,482.38,8,scanrep_63_1/A,scanrep_56_1/A
FF,func,extracted,u_partition0,spine_out,223,0,1111,333.00,778.00,-7.0,500.65,140.14,223,u_apb_target/place18634/A,u_apb_target/gen_port[0].u_cfg_rsp_stage/place18623/A
FF,func,extracted,u_partition1,spine_out,223,0,1111,333.00,778.00,-7.0,678.6,27.47,223,u_apb_target/_1165_/A3,u_apb_target/gen_port[1].u_cfg_rsp_stage/_195_/B
FF,func,extracted,u_partition2,spine_out,223,0,1111,333.00,778.00,-7.0,778.57,17.36,223,u_router/gen_side[1].u_walk_rsp_stage/_772_/A,u_apb_target/gen_port[2].u_cfg_rsp_stage/_162_/B
FF,func,extracted,u_partition3,spine_out,223,0,1111,333.00,778.00,-7.0,668.5,109.43,223,u_router/gen_side[1].u_prq_credit_stage/place17956/A,u_apb_target/gen_port[3].u_cfg_rsp_stage/place17990/A
FF,func,extracted,u_partition4,spine_out,223,0,1111,333.00,778.00,-7.0,578.18,146.28,223,u_router/place16897/A,u_apb_target/gen_port[4].u_cfg_rsp_stage/place17425/A
FF,func,extracted,u_partition5,spine_out,223,0,1111,333.00,778.00,-7.0,676.54,31.58,223,u_router/place16776/A,u_apb_target/gen_port[5].u_cfg_rsp_stage/_149_/B
FF,func,extracted,u_partition6,spine_out,223,0,1111,333.00,778.00,-7.0,772.59,19.67,223,u_router/gen_side[1].u_walk_rsp_stage/_573_/B1,u_arbiter/gen_port[6].u_walk_req_stage/_502_/B
FF,func,extracted,u_partition7,spine_out,223,0,1111,333.00,778.00,-7.0,666.25,115.19,223,u_router/place16225/A,u_apb_target/gen_port[7].u_cfg_rsp_stage/place16690/A
FF,func,extracted,u_partition0,spine_in,201,0,1111,333.00,778.00,25.0,540.88,141.81,190,u_partition0/hold7611/A,u_partition0/hold6802/A
FF,func,extracted,u_partition1,spine_in,201,0,1111,333.00,778.00,25.0,673.63,51.55,190,u_partition1/input693/A,u_partition1/hold6808/A
FF,func,extracted,u_partition2,spine_in,201,0,1111,333.00,778.00,25.0,580.3,63.83,190,u_partition2/input584/A,u_partition2/input746/A
FF,func,extracted,u_partition3,spine_in,201,0,1111,333.00,778.00,25.0,492.81,146.12,190,u_partition3/input584/A,u_partition3/hold7423/A
FF,func,extracted,u_partition4,spine_in,201,0,1111,333.00,778.00,25.0,536.72,141.54,190,u_partition4/input693/A,u_partition4/hold6802/A
FF,func,extracted,u_partition5,spine_in,201,0,1111,333.00,778.00,25.0,628.51,48.8,190,u_partition5/input693/A,u_partition5/hold9708/A
FF,func,extracted,u_partition6,spine_in,201,0,1111,333.00,778.00,25.0,586.14,47.91,190,u_partition6/input584/A,u_partition6/hold7366/A
FF,func,extracted,u_partition7,spine_in,201,0,1111,333.00,778.00,25.0,488.26,150.55,190,u_partition7/input584/A,u_partition7/hold9233/A
FF,func,extracted,u_partition0,rp_in,130,0,1111,349.00,762.00,6.0,168.02,11.45,106,u_partition0/hold10147/A,u_partition0/hold10147/A
FF,func,extracted,u_partition1,rp_in,130,0,1111,349.00,762.00,6.0,168.86,10.36,106,u_partition1/hold10147/A,u_partition1/hold10147/A
FF,func,extracted,u_partition2,rp_in,130,0,1111,349.00,762.00,6.0,165.84,13.61,106,u_partition2/hold10147/A,u_partition2/hold10147/A
FF,func,extracted,u_partition3,rp_in,130,0,1111,349.00,762.00,6.0,165.0,15.05,106,u_partition3/hold10147/A,u_partition3/hold10147/A
FF,func,extracted,u_partition4,rp_in,130,0,1111,349.00,762.00,6.0,167.26,12.09,106,u_partition4/hold10147/A,u_partition4/hold10147/A
FF,func,extracted,u_partition5,rp_in,130,0,1111,349.00,762.00,6.0,167.45,11.64,106,u_partition5/hold10147/A,u_partition5/hold10147/A
FF,func,extracted,u_partition6,rp_in,130,0,1111,349.00,762.00,6.0,167.27,12.36,106,u_partition6/hold10147/A,u_partition6/hold10147/A
FF,func,extracted,u_partition7,rp_in,130,0,1111,349.00,762.00,6.0,165.79,14.28,106,u_partition7/hold10147/A,u_partition7/hold10147/A
FF,func,extracted,u_partition0,rp_out,130,0,1111,349.00,762.00,16.0,230.7,63.72,66,output1954/A,output1991/A
FF,func,extracted,u_partition1,rp_out,130,0,1111,349.00,762.00,16.0,229.46,63.59,66,output2020/A,output2029/A
FF,func,extracted,u_partition2,rp_out,130,0,1111,349.00,762.00,16.0,229.51,61.77,66,output2086/A,output2123/A
FF,func,extracted,u_partition3,rp_out,130,0,1111,349.00,762.00,16.0,236.07,60.19,66,output2152/A,output2161/A
FF,func,extracted,u_partition4,rp_out,130,0,1111,349.00,762.00,16.0,231.99,63.87,66,output2218/A,output2227/A
FF,func,extracted,u_partition5,rp_out,130,0,1111,349.00,762.00,16.0,232.82,64.49,66,output2284/A,output2302/A
FF,func,extracted,u_partition6,rp_out,130,0,1111,349.00,762.00,16.0,231.98,62.91,66,output2347/A,output2387/A
FF,func,extracted,u_partition7,rp_out,130,0,1111,349.00,762.00,16.0,236.18,60.36,66,output2416/A,output2453/A
FF,func,extracted,u_partition0,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
FF,func,extracted,u_partition1,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
FF,func,extracted,u_partition2,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
FF,func,extracted,u_partition3,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
FF,func,extracted,u_partition4,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
FF,func,extracted,u_partition5,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
FF,func,extracted,u_partition6,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
FF,func,extracted,u_partition7,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
FF,func,extracted,u_partition0,scan_in,8,0,1111,333.00,778.00,25.0,745.57,19.81,8,u_partition0/hold10128/A,u_partition0/hold9491/A
FF,func,extracted,u_partition1,scan_in,8,0,1111,333.00,778.00,25.0,612.59,90.17,8,u_partition1/hold10128/A,u_partition1/hold9490/A
FF,func,extracted,u_partition2,scan_in,8,0,1111,333.00,778.00,25.0,504.68,196.07,8,u_partition2/hold8864/A,u_partition2/hold9490/A
FF,func,extracted,u_partition3,scan_in,8,0,1111,333.00,778.00,25.0,384.13,284.46,8,u_partition3/hold10128/A,u_partition3/hold9491/A
FF,func,extracted,u_partition4,scan_in,8,0,1111,333.00,778.00,25.0,767.1,17.25,8,u_partition4/hold10128/A,u_partition4/hold9491/A
FF,func,extracted,u_partition5,scan_in,8,0,1111,333.00,778.00,25.0,554.83,88.37,8,u_partition5/hold8864/A,u_partition5/hold9490/A
FF,func,extracted,u_partition6,scan_in,8,0,1111,333.00,778.00,25.0,409.81,211.34,8,u_partition6/hold9824/A,u_partition6/hold9490/A
FF,func,extracted,u_partition7,scan_in,8,0,1111,333.00,778.00,25.0,342.06,325.39,8,u_partition7/hold10128/A,u_partition7/hold9966/A
FF,func,extracted,u_partition0,scan_out,8,0,1111,333.00,778.00,-7.0,756.23,58.55,8,scanrep_7_1/A,output2487/A
FF,func,extracted,u_partition1,scan_out,8,0,1111,333.00,778.00,-7.0,660.03,130.6,8,scanrep_15_1/A,scanrep_9_1/A
FF,func,extracted,u_partition2,scan_out,8,0,1111,333.00,778.00,-7.0,554.55,230.33,8,scanrep_23_1/A,scanrep_16_1/A
FF,func,extracted,u_partition3,scan_out,8,0,1111,333.00,778.00,-7.0,468.58,309.2,8,scanrep_31_1/A,scanrep_26_1/A
FF,func,extracted,u_partition4,scan_out,8,0,1111,333.00,778.00,-7.0,769.01,64.66,8,scanrep_39_1/A,output2503/A
FF,func,extracted,u_partition5,scan_out,8,0,1111,333.00,778.00,-7.0,634.07,134.01,8,scanrep_47_1/A,scanrep_41_1/A
FF,func,extracted,u_partition6,scan_out,8,0,1111,333.00,778.00,-7.0,526.01,214.99,8,scanrep_55_1/A,scanrep_49_1/A
FF,func,extracted,u_partition7,scan_out,8,0,1111,333.00,778.00,-7.0,398.61,322.54,8,scanrep_63_1/A,scanrep_56_1/A
FF,shift,extracted,u_partition0,spine_out,223,0,10000,9222.00,778.00,-7.0,9389.65,140.14,223,u_apb_target/place18634/A,u_apb_target/gen_port[0].u_cfg_rsp_stage/place18623/A
FF,shift,extracted,u_partition1,spine_out,223,0,10000,9222.00,778.00,-7.0,9567.6,27.47,223,u_apb_target/_1165_/A3,u_apb_target/gen_port[1].u_cfg_rsp_stage/_195_/B
FF,shift,extracted,u_partition2,spine_out,223,0,10000,9222.00,778.00,-7.0,9667.57,17.36,223,u_router/gen_side[1].u_walk_rsp_stage/_772_/A,u_apb_target/gen_port[2].u_cfg_rsp_stage/_162_/B
FF,shift,extracted,u_partition3,spine_out,223,0,10000,9222.00,778.00,-7.0,9557.5,109.43,223,u_router/gen_side[1].u_prq_credit_stage/place17956/A,u_apb_target/gen_port[3].u_cfg_rsp_stage/place17990/A
FF,shift,extracted,u_partition4,spine_out,223,0,10000,9222.00,778.00,-7.0,9467.18,146.28,223,u_router/place16897/A,u_apb_target/gen_port[4].u_cfg_rsp_stage/place17425/A
FF,shift,extracted,u_partition5,spine_out,223,0,10000,9222.00,778.00,-7.0,9565.54,31.58,223,u_router/place16776/A,u_apb_target/gen_port[5].u_cfg_rsp_stage/_149_/B
FF,shift,extracted,u_partition6,spine_out,223,0,10000,9222.00,778.00,-7.0,9661.59,19.67,223,u_router/gen_side[1].u_walk_rsp_stage/_573_/B1,u_arbiter/gen_port[6].u_walk_req_stage/_502_/B
FF,shift,extracted,u_partition7,spine_out,223,0,10000,9222.00,778.00,-7.0,9555.25,115.19,223,u_router/place16225/A,u_apb_target/gen_port[7].u_cfg_rsp_stage/place16690/A
FF,shift,extracted,u_partition0,spine_in,201,0,10000,9222.00,778.00,25.0,9429.88,141.81,190,u_partition0/hold7611/A,u_partition0/hold6802/A
FF,shift,extracted,u_partition1,spine_in,201,0,10000,9222.00,778.00,25.0,9562.63,51.55,190,u_partition1/input693/A,u_partition1/hold6808/A
FF,shift,extracted,u_partition2,spine_in,201,0,10000,9222.00,778.00,25.0,9469.3,63.83,190,u_partition2/input584/A,u_partition2/input746/A
FF,shift,extracted,u_partition3,spine_in,201,0,10000,9222.00,778.00,25.0,9381.81,146.12,190,u_partition3/input584/A,u_partition3/hold7423/A
FF,shift,extracted,u_partition4,spine_in,201,0,10000,9222.00,778.00,25.0,9425.72,141.54,190,u_partition4/input693/A,u_partition4/hold6802/A
FF,shift,extracted,u_partition5,spine_in,201,0,10000,9222.00,778.00,25.0,9517.51,48.8,190,u_partition5/input693/A,u_partition5/hold9708/A
FF,shift,extracted,u_partition6,spine_in,201,0,10000,9222.00,778.00,25.0,9475.14,47.91,190,u_partition6/input584/A,u_partition6/hold7366/A
FF,shift,extracted,u_partition7,spine_in,201,0,10000,9222.00,778.00,25.0,9377.26,150.55,190,u_partition7/input584/A,u_partition7/hold9233/A
FF,shift,extracted,u_partition0,rp_in,130,0,10000,9238.00,762.00,6.0,9057.02,11.45,106,u_partition0/hold10147/A,u_partition0/hold10147/A
FF,shift,extracted,u_partition1,rp_in,130,0,10000,9238.00,762.00,6.0,9057.86,10.36,106,u_partition1/hold10147/A,u_partition1/hold10147/A
FF,shift,extracted,u_partition2,rp_in,130,0,10000,9238.00,762.00,6.0,9054.84,13.61,106,u_partition2/hold10147/A,u_partition2/hold10147/A
FF,shift,extracted,u_partition3,rp_in,130,0,10000,9238.00,762.00,6.0,9054.0,15.05,106,u_partition3/hold10147/A,u_partition3/hold10147/A
FF,shift,extracted,u_partition4,rp_in,130,0,10000,9238.00,762.00,6.0,9056.26,12.09,106,u_partition4/hold10147/A,u_partition4/hold10147/A
FF,shift,extracted,u_partition5,rp_in,130,0,10000,9238.00,762.00,6.0,9056.45,11.64,106,u_partition5/hold10147/A,u_partition5/hold10147/A
FF,shift,extracted,u_partition6,rp_in,130,0,10000,9238.00,762.00,6.0,9056.27,12.36,106,u_partition6/hold10147/A,u_partition6/hold10147/A
FF,shift,extracted,u_partition7,rp_in,130,0,10000,9238.00,762.00,6.0,9054.79,14.28,106,u_partition7/hold10147/A,u_partition7/hold10147/A
FF,shift,extracted,u_partition0,rp_out,130,0,10000,9238.00,762.00,16.0,9119.7,63.72,66,output1954/A,output1991/A
FF,shift,extracted,u_partition1,rp_out,130,0,10000,9238.00,762.00,16.0,9118.46,63.59,66,output2020/A,output2029/A
FF,shift,extracted,u_partition2,rp_out,130,0,10000,9238.00,762.00,16.0,9118.51,61.77,66,output2086/A,output2123/A
FF,shift,extracted,u_partition3,rp_out,130,0,10000,9238.00,762.00,16.0,9125.07,60.19,66,output2152/A,output2161/A
FF,shift,extracted,u_partition4,rp_out,130,0,10000,9238.00,762.00,16.0,9120.99,63.87,66,output2218/A,output2227/A
FF,shift,extracted,u_partition5,rp_out,130,0,10000,9238.00,762.00,16.0,9121.82,64.49,66,output2284/A,output2302/A
FF,shift,extracted,u_partition6,rp_out,130,0,10000,9238.00,762.00,16.0,9120.98,62.91,66,output2347/A,output2387/A
FF,shift,extracted,u_partition7,rp_out,130,0,10000,9238.00,762.00,16.0,9125.18,60.36,66,output2416/A,output2453/A
FF,shift,extracted,u_partition0,scan_en_in,1,0,10000,3000.00,7000.00,25.0,8371.71,206.01,1,u_partition0/hold7116/A,u_partition0/hold7116/A
FF,shift,extracted,u_partition1,scan_en_in,1,0,10000,3000.00,7000.00,25.0,8220.28,330.49,1,u_partition1/hold7116/A,u_partition1/hold7116/A
FF,shift,extracted,u_partition2,scan_en_in,1,0,10000,3000.00,7000.00,25.0,8045.02,477.55,1,u_partition2/hold7116/A,u_partition2/hold7116/A
FF,shift,extracted,u_partition3,scan_en_in,1,0,10000,3000.00,7000.00,25.0,7777.4,689.99,1,u_partition3/hold7116/A,u_partition3/hold7116/A
FF,shift,extracted,u_partition4,scan_en_in,1,0,10000,3000.00,7000.00,25.0,8403.53,180.12,1,u_partition4/hold7116/A,u_partition4/hold7116/A
FF,shift,extracted,u_partition5,scan_en_in,1,0,10000,3000.00,7000.00,25.0,8247.55,307.3,1,u_partition5/hold7116/A,u_partition5/hold7116/A
FF,shift,extracted,u_partition6,scan_en_in,1,0,10000,3000.00,7000.00,25.0,7979.48,523.7,1,u_partition6/hold7116/A,u_partition6/hold7116/A
FF,shift,extracted,u_partition7,scan_en_in,1,0,10000,3000.00,7000.00,25.0,7815.76,657.65,1,u_partition7/hold7116/A,u_partition7/hold7116/A
FF,shift,extracted,u_partition0,scan_in,8,0,10000,3000.00,7000.00,25.0,8745.66,19.81,8,u_partition0/hold10128/A,u_partition0/hold9491/A
FF,shift,extracted,u_partition1,scan_in,8,0,10000,3000.00,7000.00,25.0,8612.69,90.17,8,u_partition1/hold10128/A,u_partition1/hold9490/A
FF,shift,extracted,u_partition2,scan_in,8,0,10000,3000.00,7000.00,25.0,8504.78,196.07,8,u_partition2/hold8864/A,u_partition2/hold9490/A
FF,shift,extracted,u_partition3,scan_in,8,0,10000,3000.00,7000.00,25.0,8384.23,284.46,8,u_partition3/hold10128/A,u_partition3/hold9491/A
FF,shift,extracted,u_partition4,scan_in,8,0,10000,3000.00,7000.00,25.0,8767.2,17.25,8,u_partition4/hold10128/A,u_partition4/hold9491/A
FF,shift,extracted,u_partition5,scan_in,8,0,10000,3000.00,7000.00,25.0,8554.92,88.37,8,u_partition5/hold8864/A,u_partition5/hold9490/A
FF,shift,extracted,u_partition6,scan_in,8,0,10000,3000.00,7000.00,25.0,8409.91,211.34,8,u_partition6/hold9824/A,u_partition6/hold9490/A
FF,shift,extracted,u_partition7,scan_in,8,0,10000,3000.00,7000.00,25.0,8342.16,325.39,8,u_partition7/hold10128/A,u_partition7/hold9966/A
FF,shift,extracted,u_partition0,scan_out,8,0,10000,3000.00,7000.00,-7.0,8756.33,58.55,8,scanrep_7_1/A,output2487/A
FF,shift,extracted,u_partition1,scan_out,8,0,10000,3000.00,7000.00,-7.0,8660.13,130.6,8,scanrep_15_1/A,scanrep_9_1/A
FF,shift,extracted,u_partition2,scan_out,8,0,10000,3000.00,7000.00,-7.0,8554.65,230.33,8,scanrep_23_1/A,scanrep_16_1/A
FF,shift,extracted,u_partition3,scan_out,8,0,10000,3000.00,7000.00,-7.0,8468.68,309.2,8,scanrep_31_1/A,scanrep_26_1/A
FF,shift,extracted,u_partition4,scan_out,8,0,10000,3000.00,7000.00,-7.0,8769.11,64.66,8,scanrep_39_1/A,output2503/A
FF,shift,extracted,u_partition5,scan_out,8,0,10000,3000.00,7000.00,-7.0,8634.17,134.01,8,scanrep_47_1/A,scanrep_41_1/A
FF,shift,extracted,u_partition6,scan_out,8,0,10000,3000.00,7000.00,-7.0,8526.11,214.99,8,scanrep_55_1/A,scanrep_49_1/A
FF,shift,extracted,u_partition7,scan_out,8,0,10000,3000.00,7000.00,-7.0,8398.71,322.54,8,scanrep_63_1/A,scanrep_56_1/A
