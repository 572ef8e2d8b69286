corner,mode,parasitics,instance,group,ports,ports_without_budget,period_ps,partition_share_ps,top_share_ps,hold_budget_ps,worst_setup_slack_ps,worst_hold_slack_ps,ports_with_paths,worst_setup_pin,worst_hold_pin
SS,func,extracted,u_partition0,spine_out,223,0,1111,333.00,778.00,-7.0,210.95,241.16,223,u_apb_target/place18615/A,u_apb_target/gen_port[0].u_cfg_rsp_stage/place18602/A
SS,func,extracted,u_partition1,spine_out,223,0,1111,333.00,778.00,-7.0,473.14,74.79,223,u_apb_target/_1165_/A3,u_apb_target/gen_port[1].u_cfg_rsp_stage/_193_/B
SS,func,extracted,u_partition2,spine_out,223,0,1111,333.00,778.00,-7.0,581.49,54.63,223,u_router/gen_side[1].u_walk_rsp_stage/_772_/A,u_apb_target/gen_port[2].u_cfg_rsp_stage/_199_/B
SS,func,extracted,u_partition3,spine_out,223,0,1111,333.00,778.00,-7.0,384.06,200.5,223,u_router/place17422/A,u_apb_target/gen_port[3].u_cfg_rsp_stage/place17967/A
SS,func,extracted,u_partition4,spine_out,223,0,1111,333.00,778.00,-7.0,184.48,254.86,223,u_apb_target/place17420/A,u_apb_target/gen_port[4].u_cfg_rsp_stage/place17390/A
SS,func,extracted,u_partition5,spine_out,223,0,1111,333.00,778.00,-7.0,416.81,74.32,223,u_apb_target/place16874/A,u_apb_target/gen_port[5].u_cfg_rsp_stage/_171_/B
SS,func,extracted,u_partition6,spine_out,223,0,1111,333.00,778.00,-7.0,603.74,48.26,223,u_router/gen_side[1].u_walk_rsp_stage/_580_/B1,u_apb_target/gen_port[6].u_cfg_rsp_stage/_155_/B
SS,func,extracted,u_partition7,spine_out,223,0,1111,333.00,778.00,-7.0,421.36,215.98,223,u_router/place16209/A,u_apb_target/gen_port[7].u_cfg_rsp_stage/place16680/A
SS,func,extracted,u_partition0,spine_in,201,0,1111,333.00,778.00,25.0,202.29,230.37,190,u_partition0/input483/A,u_partition0/hold6802/A
SS,func,extracted,u_partition1,spine_in,201,0,1111,333.00,778.00,25.0,395.06,105.26,190,u_partition1/input693/A,u_partition1/hold6800/A
SS,func,extracted,u_partition2,spine_in,201,0,1111,333.00,778.00,25.0,358.43,123.16,190,u_partition2/input584/A,u_partition2/hold7645/A
SS,func,extracted,u_partition3,spine_in,201,0,1111,333.00,778.00,25.0,182.71,228.59,190,u_partition3/input584/A,u_partition3/hold9279/A
SS,func,extracted,u_partition4,spine_in,201,0,1111,333.00,778.00,25.0,232.11,229.97,190,u_partition4/input693/A,u_partition4/hold6802/A
SS,func,extracted,u_partition5,spine_in,201,0,1111,333.00,778.00,25.0,375.43,100.09,190,u_partition5/input693/A,u_partition5/hold6798/A
SS,func,extracted,u_partition6,spine_in,201,0,1111,333.00,778.00,25.0,242.47,109.15,190,u_partition6/input584/A,u_partition6/hold7523/A
SS,func,extracted,u_partition7,spine_in,201,0,1111,333.00,778.00,25.0,198.34,224.51,190,u_partition7/input483/A,u_partition7/hold9279/A
SS,func,extracted,u_partition0,rp_in,130,0,1111,349.00,762.00,6.0,21.61,30.33,106,u_partition0/hold10147/A,u_partition0/hold10147/A
SS,func,extracted,u_partition1,rp_in,130,0,1111,349.00,762.00,6.0,14.11,38.76,106,u_partition1/hold10147/A,u_partition1/hold10147/A
SS,func,extracted,u_partition2,rp_in,130,0,1111,349.00,762.00,6.0,8.87,44.88,106,u_partition2/hold10147/A,u_partition2/hold10147/A
SS,func,extracted,u_partition3,rp_in,130,0,1111,349.00,762.00,6.0,8.98,44.51,106,u_partition3/hold10147/A,u_partition3/hold10147/A
SS,func,extracted,u_partition4,rp_in,130,0,1111,349.00,762.00,6.0,21.92,30.52,106,u_partition4/hold10147/A,u_partition4/hold10147/A
SS,func,extracted,u_partition5,rp_in,130,0,1111,349.00,762.00,6.0,14.1,38.7,106,u_partition5/hold10147/A,u_partition5/hold10147/A
SS,func,extracted,u_partition6,rp_in,130,0,1111,349.00,762.00,6.0,4.27,50.23,106,u_partition6/hold10147/A,u_partition6/hold10147/A
SS,func,extracted,u_partition7,rp_in,130,0,1111,349.00,762.00,6.0,11.31,42.61,106,u_partition7/hold10147/A,u_partition7/hold10147/A
SS,func,extracted,u_partition0,rp_out,130,0,1111,349.00,762.00,16.0,127.43,121.34,66,output2013/A,output1963/A
SS,func,extracted,u_partition1,rp_out,130,0,1111,349.00,762.00,16.0,135.29,113.78,66,output2079/A,output2030/A
SS,func,extracted,u_partition2,rp_out,130,0,1111,349.00,762.00,16.0,139.9,107.89,66,output2145/A,output2123/A
SS,func,extracted,u_partition3,rp_out,130,0,1111,349.00,762.00,16.0,134.39,109.58,66,output2211/A,output2189/A
SS,func,extracted,u_partition4,rp_out,130,0,1111,349.00,762.00,16.0,125.01,120.81,66,output2277/A,output2227/A
SS,func,extracted,u_partition5,rp_out,130,0,1111,349.00,762.00,16.0,135.6,111.32,66,output2343/A,output2293/A
SS,func,extracted,u_partition6,rp_out,130,0,1111,349.00,762.00,16.0,145.81,101.88,66,output2409/A,output2387/A
SS,func,extracted,u_partition7,rp_out,130,0,1111,349.00,762.00,16.0,135.8,111.95,66,output2475/A,output2425/A
SS,func,extracted,u_partition0,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
SS,func,extracted,u_partition1,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
SS,func,extracted,u_partition2,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
SS,func,extracted,u_partition3,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
SS,func,extracted,u_partition4,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
SS,func,extracted,u_partition5,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
SS,func,extracted,u_partition6,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
SS,func,extracted,u_partition7,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
SS,func,extracted,u_partition0,scan_in,8,0,1111,333.00,778.00,25.0,633.8,40.82,8,u_partition0/hold8864/A,u_partition0/hold9491/A
SS,func,extracted,u_partition1,scan_in,8,0,1111,333.00,778.00,25.0,432.21,151.6,8,u_partition1/hold10128/A,u_partition1/hold9490/A
SS,func,extracted,u_partition2,scan_in,8,0,1111,333.00,778.00,25.0,279.86,324.4,8,u_partition2/hold10128/A,u_partition2/hold9490/A
SS,func,extracted,u_partition3,scan_in,8,0,1111,333.00,778.00,25.0,71.14,420.92,8,u_partition3/hold8864/A,u_partition3/hold9491/A
SS,func,extracted,u_partition4,scan_in,8,0,1111,333.00,778.00,25.0,644.82,46.33,8,u_partition4/hold8864/A,u_partition4/hold9491/A
SS,func,extracted,u_partition5,scan_in,8,0,1111,333.00,778.00,25.0,433.38,148.66,8,u_partition5/hold10128/A,u_partition5/hold8855/A
SS,func,extracted,u_partition6,scan_in,8,0,1111,333.00,778.00,25.0,238.2,289.13,8,u_partition6/hold8864/A,u_partition6/hold9490/A
SS,func,extracted,u_partition7,scan_in,8,0,1111,333.00,778.00,25.0,23.06,474.66,8,u_partition7/hold10128/A,u_partition7/hold9491/A
SS,func,extracted,u_partition0,scan_out,8,0,1111,333.00,778.00,-7.0,621.02,124.42,8,scanrep_7_1/A,output2487/A
SS,func,extracted,u_partition1,scan_out,8,0,1111,333.00,778.00,-7.0,467.72,230.88,8,scanrep_15_1/A,scanrep_8_1/A
SS,func,extracted,u_partition2,scan_out,8,0,1111,333.00,778.00,-7.0,378.82,329.4,8,scanrep_23_1/A,scanrep_17_1/A
SS,func,extracted,u_partition3,scan_out,8,0,1111,333.00,778.00,-7.0,239.95,438.31,8,scanrep_30_1/A,scanrep_27_1/A
SS,func,extracted,u_partition4,scan_out,8,0,1111,333.00,778.00,-7.0,633.87,136.8,8,scanrep_39_1/A,output2502/A
SS,func,extracted,u_partition5,scan_out,8,0,1111,333.00,778.00,-7.0,485.87,221.57,8,scanrep_47_1/A,scanrep_41_1/A
SS,func,extracted,u_partition6,scan_out,8,0,1111,333.00,778.00,-7.0,320.28,343.23,8,scanrep_55_1/A,scanrep_48_1/A
SS,func,extracted,u_partition7,scan_out,8,0,1111,333.00,778.00,-7.0,158.94,512.74,8,scanrep_62_1/A,scanrep_57_1/A
SS,shift,extracted,u_partition0,spine_out,223,0,10000,9222.00,778.00,-7.0,9099.96,241.16,223,u_apb_target/place18615/A,u_apb_target/gen_port[0].u_cfg_rsp_stage/place18602/A
SS,shift,extracted,u_partition1,spine_out,223,0,10000,9222.00,778.00,-7.0,9362.14,74.79,223,u_apb_target/_1165_/A3,u_apb_target/gen_port[1].u_cfg_rsp_stage/_193_/B
SS,shift,extracted,u_partition2,spine_out,223,0,10000,9222.00,778.00,-7.0,9470.49,54.63,223,u_router/gen_side[1].u_walk_rsp_stage/_772_/A,u_apb_target/gen_port[2].u_cfg_rsp_stage/_199_/B
SS,shift,extracted,u_partition3,spine_out,223,0,10000,9222.00,778.00,-7.0,9273.06,200.5,223,u_router/place17422/A,u_apb_target/gen_port[3].u_cfg_rsp_stage/place17967/A
SS,shift,extracted,u_partition4,spine_out,223,0,10000,9222.00,778.00,-7.0,9073.48,254.86,223,u_apb_target/place17420/A,u_apb_target/gen_port[4].u_cfg_rsp_stage/place17390/A
SS,shift,extracted,u_partition5,spine_out,223,0,10000,9222.00,778.00,-7.0,9305.81,74.32,223,u_apb_target/place16874/A,u_apb_target/gen_port[5].u_cfg_rsp_stage/_171_/B
SS,shift,extracted,u_partition6,spine_out,223,0,10000,9222.00,778.00,-7.0,9492.73,48.26,223,u_router/gen_side[1].u_walk_rsp_stage/_580_/B1,u_apb_target/gen_port[6].u_cfg_rsp_stage/_155_/B
SS,shift,extracted,u_partition7,spine_out,223,0,10000,9222.00,778.00,-7.0,9310.36,215.98,223,u_router/place16209/A,u_apb_target/gen_port[7].u_cfg_rsp_stage/place16680/A
SS,shift,extracted,u_partition0,spine_in,201,0,10000,9222.00,778.00,25.0,9091.29,230.37,190,u_partition0/input483/A,u_partition0/hold6802/A
SS,shift,extracted,u_partition1,spine_in,201,0,10000,9222.00,778.00,25.0,9284.06,105.26,190,u_partition1/input693/A,u_partition1/hold6800/A
SS,shift,extracted,u_partition2,spine_in,201,0,10000,9222.00,778.00,25.0,9247.42,123.16,190,u_partition2/input584/A,u_partition2/hold7645/A
SS,shift,extracted,u_partition3,spine_in,201,0,10000,9222.00,778.00,25.0,9071.71,228.59,190,u_partition3/input584/A,u_partition3/hold9279/A
SS,shift,extracted,u_partition4,spine_in,201,0,10000,9222.00,778.00,25.0,9121.11,229.97,190,u_partition4/input693/A,u_partition4/hold6802/A
SS,shift,extracted,u_partition5,spine_in,201,0,10000,9222.00,778.00,25.0,9264.43,100.09,190,u_partition5/input693/A,u_partition5/hold6798/A
SS,shift,extracted,u_partition6,spine_in,201,0,10000,9222.00,778.00,25.0,9131.47,109.15,190,u_partition6/input584/A,u_partition6/hold7523/A
SS,shift,extracted,u_partition7,spine_in,201,0,10000,9222.00,778.00,25.0,9087.34,224.51,190,u_partition7/input483/A,u_partition7/hold9279/A
SS,shift,extracted,u_partition0,rp_in,130,0,10000,9238.00,762.00,6.0,8910.61,30.33,106,u_partition0/hold10147/A,u_partition0/hold10147/A
SS,shift,extracted,u_partition1,rp_in,130,0,10000,9238.00,762.00,6.0,8903.11,38.76,106,u_partition1/hold10147/A,u_partition1/hold10147/A
SS,shift,extracted,u_partition2,rp_in,130,0,10000,9238.00,762.00,6.0,8897.87,44.88,106,u_partition2/hold10147/A,u_partition2/hold10147/A
SS,shift,extracted,u_partition3,rp_in,130,0,10000,9238.00,762.00,6.0,8897.98,44.51,106,u_partition3/hold10147/A,u_partition3/hold10147/A
SS,shift,extracted,u_partition4,rp_in,130,0,10000,9238.00,762.00,6.0,8910.92,30.52,106,u_partition4/hold10147/A,u_partition4/hold10147/A
SS,shift,extracted,u_partition5,rp_in,130,0,10000,9238.00,762.00,6.0,8903.1,38.7,106,u_partition5/hold10147/A,u_partition5/hold10147/A
SS,shift,extracted,u_partition6,rp_in,130,0,10000,9238.00,762.00,6.0,8893.27,50.23,106,u_partition6/hold10147/A,u_partition6/hold10147/A
SS,shift,extracted,u_partition7,rp_in,130,0,10000,9238.00,762.00,6.0,8900.31,42.61,106,u_partition7/hold10147/A,u_partition7/hold10147/A
SS,shift,extracted,u_partition0,rp_out,130,0,10000,9238.00,762.00,16.0,9016.43,121.34,66,output2013/A,output1963/A
SS,shift,extracted,u_partition1,rp_out,130,0,10000,9238.00,762.00,16.0,9024.29,113.78,66,output2079/A,output2030/A
SS,shift,extracted,u_partition2,rp_out,130,0,10000,9238.00,762.00,16.0,9028.9,107.89,66,output2145/A,output2123/A
SS,shift,extracted,u_partition3,rp_out,130,0,10000,9238.00,762.00,16.0,9023.39,109.58,66,output2211/A,output2189/A
SS,shift,extracted,u_partition4,rp_out,130,0,10000,9238.00,762.00,16.0,9014.01,120.81,66,output2277/A,output2227/A
SS,shift,extracted,u_partition5,rp_out,130,0,10000,9238.00,762.00,16.0,9024.6,111.32,66,output2343/A,output2293/A
SS,shift,extracted,u_partition6,rp_out,130,0,10000,9238.00,762.00,16.0,9034.81,101.88,66,output2409/A,output2387/A
SS,shift,extracted,u_partition7,rp_out,130,0,10000,9238.00,762.00,16.0,9024.79,111.95,66,output2475/A,output2425/A
SS,shift,extracted,u_partition0,scan_en_in,1,0,10000,3000.00,7000.00,25.0,8039.32,328.49,1,u_partition0/hold7116/A,u_partition0/hold7116/A
SS,shift,extracted,u_partition1,scan_en_in,1,0,10000,3000.00,7000.00,25.0,7807.15,536.29,1,u_partition1/hold7116/A,u_partition1/hold7116/A
SS,shift,extracted,u_partition2,scan_en_in,1,0,10000,3000.00,7000.00,25.0,7490.18,802.28,1,u_partition2/hold7116/A,u_partition2/hold7116/A
SS,shift,extracted,u_partition3,scan_en_in,1,0,10000,3000.00,7000.00,25.0,7315.13,971.1,1,u_partition3/hold7116/A,u_partition3/hold7116/A
SS,shift,extracted,u_partition4,scan_en_in,1,0,10000,3000.00,7000.00,25.0,8087.38,286.04,1,u_partition4/hold7116/A,u_partition4/hold7116/A
SS,shift,extracted,u_partition5,scan_en_in,1,0,10000,3000.00,7000.00,25.0,7893.37,460.25,1,u_partition5/hold7116/A,u_partition5/hold7116/A
SS,shift,extracted,u_partition6,scan_en_in,1,0,10000,3000.00,7000.00,25.0,7502.25,803.92,1,u_partition6/hold7116/A,u_partition6/hold7116/A
SS,shift,extracted,u_partition7,scan_en_in,1,0,10000,3000.00,7000.00,25.0,7326.53,962.67,1,u_partition7/hold7116/A,u_partition7/hold7116/A
SS,shift,extracted,u_partition0,scan_in,8,0,10000,3000.00,7000.00,25.0,8633.9,40.82,8,u_partition0/hold8864/A,u_partition0/hold9491/A
SS,shift,extracted,u_partition1,scan_in,8,0,10000,3000.00,7000.00,25.0,8432.31,151.6,8,u_partition1/hold10128/A,u_partition1/hold9490/A
SS,shift,extracted,u_partition2,scan_in,8,0,10000,3000.00,7000.00,25.0,8279.96,324.4,8,u_partition2/hold10128/A,u_partition2/hold9490/A
SS,shift,extracted,u_partition3,scan_in,8,0,10000,3000.00,7000.00,25.0,8071.24,420.92,8,u_partition3/hold8864/A,u_partition3/hold9491/A
SS,shift,extracted,u_partition4,scan_in,8,0,10000,3000.00,7000.00,25.0,8644.92,46.33,8,u_partition4/hold8864/A,u_partition4/hold9491/A
SS,shift,extracted,u_partition5,scan_in,8,0,10000,3000.00,7000.00,25.0,8433.48,148.66,8,u_partition5/hold10128/A,u_partition5/hold8855/A
SS,shift,extracted,u_partition6,scan_in,8,0,10000,3000.00,7000.00,25.0,8238.3,289.13,8,u_partition6/hold8864/A,u_partition6/hold9490/A
SS,shift,extracted,u_partition7,scan_in,8,0,10000,3000.00,7000.00,25.0,8023.16,474.66,8,u_partition7/hold10128/A,u_partition7/hold9491/A
SS,shift,extracted,u_partition0,scan_out,8,0,10000,3000.00,7000.00,-7.0,8621.12,124.42,8,scanrep_7_1/A,output2487/A
SS,shift,extracted,u_partition1,scan_out,8,0,10000,3000.00,7000.00,-7.0,8467.82,230.88,8,scanrep_15_1/A,scanrep_8_1/A
SS,shift,extracted,u_partition2,scan_out,8,0,10000,3000.00,7000.00,-7.0,8378.92,329.4,8,scanrep_23_1/A,scanrep_17_1/A
SS,shift,extracted,u_partition3,scan_out,8,0,10000,3000.00,7000.00,-7.0,8240.05,438.31,8,scanrep_30_1/A,scanrep_27_1/A
SS,shift,extracted,u_partition4,scan_out,8,0,10000,3000.00,7000.00,-7.0,8633.97,136.8,8,scanrep_39_1/A,output2502/A
SS,shift,extracted,u_partition5,scan_out,8,0,10000,3000.00,7000.00,-7.0,8485.97,221.57,8,scanrep_47_1/A,scanrep_41_1/A
SS,shift,extracted,u_partition6,scan_out,8,0,10000,3000.00,7000.00,-7.0,8320.38,343.23,8,scanrep_55_1/A,scanrep_48_1/A
SS,shift,extracted,u_partition7,scan_out,8,0,10000,3000.00,7000.00,-7.0,8159.04,512.74,8,scanrep_62_1/A,scanrep_57_1/A
FF,func,extracted,u_partition0,spine_out,223,0,1111,333.00,778.00,-7.0,530.83,131.24,223,u_apb_target/place18615/A,u_apb_target/gen_port[0].u_cfg_rsp_stage/place18602/A
FF,func,extracted,u_partition1,spine_out,223,0,1111,333.00,778.00,-7.0,712.35,27.18,223,u_apb_target/_1165_/A3,u_apb_target/gen_port[1].u_cfg_rsp_stage/_214_/B
FF,func,extracted,u_partition2,spine_out,223,0,1111,333.00,778.00,-7.0,787.01,17.77,223,u_router/gen_side[1].u_walk_rsp_stage/_772_/A,u_apb_target/gen_port[2].u_cfg_rsp_stage/_199_/B
FF,func,extracted,u_partition3,spine_out,223,0,1111,333.00,778.00,-7.0,654.77,105.74,223,u_router/place17422/A,u_apb_target/gen_port[3].u_cfg_rsp_stage/place17967/A
FF,func,extracted,u_partition4,spine_out,223,0,1111,333.00,778.00,-7.0,534.27,139.62,223,u_apb_target/place17420/A,u_apb_target/gen_port[4].u_cfg_rsp_stage/place17396/A
FF,func,extracted,u_partition5,spine_out,223,0,1111,333.00,778.00,-7.0,685.77,27.55,223,u_apb_target/place16874/A,u_apb_target/gen_port[5].u_cfg_rsp_stage/_171_/B
FF,func,extracted,u_partition6,spine_out,223,0,1111,333.00,778.00,-7.0,811.69,12.98,223,u_router/gen_side[1].u_walk_rsp_stage/_580_/B1,u_arbiter/gen_port[6].u_walk_req_stage/_502_/B
FF,func,extracted,u_partition7,spine_out,223,0,1111,333.00,778.00,-7.0,698.48,113.32,223,u_router/place16209/A,u_apb_target/gen_port[7].u_cfg_rsp_stage/place16680/A
FF,func,extracted,u_partition0,spine_in,201,0,1111,333.00,778.00,25.0,556.02,140.66,190,u_partition0/input483/A,u_partition0/hold6802/A
FF,func,extracted,u_partition1,spine_in,201,0,1111,333.00,778.00,25.0,686.3,50.26,190,u_partition1/input483/A,u_partition1/hold6800/A
FF,func,extracted,u_partition2,spine_in,201,0,1111,333.00,778.00,25.0,666.51,64.26,190,u_partition2/input584/A,u_partition2/hold7645/A
FF,func,extracted,u_partition3,spine_in,201,0,1111,333.00,778.00,25.0,518.05,140.67,190,u_partition3/input584/A,u_partition3/hold7423/A
FF,func,extracted,u_partition4,spine_in,201,0,1111,333.00,778.00,25.0,551.46,140.23,190,u_partition4/input693/A,u_partition4/hold6802/A
FF,func,extracted,u_partition5,spine_in,201,0,1111,333.00,778.00,25.0,663.28,45.86,190,u_partition5/input483/A,u_partition5/hold6798/A
FF,func,extracted,u_partition6,spine_in,201,0,1111,333.00,778.00,25.0,595.14,55.25,190,u_partition6/input584/A,u_partition6/hold7523/A
FF,func,extracted,u_partition7,spine_in,201,0,1111,333.00,778.00,25.0,524.58,144.15,190,u_partition7/input584/A,u_partition7/hold9279/A
FF,func,extracted,u_partition0,rp_in,130,0,1111,349.00,762.00,6.0,169.03,5.58,106,u_partition0/hold10147/A,u_partition0/hold10147/A
FF,func,extracted,u_partition1,rp_in,130,0,1111,349.00,762.00,6.0,168.93,5.2,106,u_partition1/hold10147/A,u_partition1/hold10147/A
FF,func,extracted,u_partition2,rp_in,130,0,1111,349.00,762.00,6.0,163.54,11.72,106,u_partition2/hold10147/A,u_partition2/hold10147/A
FF,func,extracted,u_partition3,rp_in,130,0,1111,349.00,762.00,6.0,157.71,18.75,106,u_partition3/hold10147/A,u_partition3/hold10147/A
FF,func,extracted,u_partition4,rp_in,130,0,1111,349.00,762.00,6.0,168.64,6.17,106,u_partition4/hold10147/A,u_partition4/hold10147/A
FF,func,extracted,u_partition5,rp_in,130,0,1111,349.00,762.00,6.0,168.99,5.1,106,u_partition5/hold10147/A,u_partition5/hold10147/A
FF,func,extracted,u_partition6,rp_in,130,0,1111,349.00,762.00,6.0,159.38,16.56,106,u_partition6/hold10147/A,u_partition6/hold10147/A
FF,func,extracted,u_partition7,rp_in,130,0,1111,349.00,762.00,6.0,158.99,17.57,106,u_partition7/hold10147/A,u_partition7/hold10147/A
FF,func,extracted,u_partition0,rp_out,130,0,1111,349.00,762.00,16.0,230.09,68.16,66,output1954/A,output1963/A
FF,func,extracted,u_partition1,rp_out,130,0,1111,349.00,762.00,16.0,230.4,67.92,66,output2020/A,output2030/A
FF,func,extracted,u_partition2,rp_out,130,0,1111,349.00,762.00,16.0,235.13,62.19,66,output2086/A,output2123/A
FF,func,extracted,u_partition3,rp_out,130,0,1111,349.00,762.00,16.0,242.38,57.27,66,output2152/A,output2189/A
FF,func,extracted,u_partition4,rp_out,130,0,1111,349.00,762.00,16.0,230.04,67.45,66,output2218/A,output2227/A
FF,func,extracted,u_partition5,rp_out,130,0,1111,349.00,762.00,16.0,229.87,66.77,66,output2284/A,output2293/A
FF,func,extracted,u_partition6,rp_out,130,0,1111,349.00,762.00,16.0,238.98,57.43,66,output2350/A,output2387/A
FF,func,extracted,u_partition7,rp_out,130,0,1111,349.00,762.00,16.0,240.11,58.58,66,output2416/A,output2453/A
FF,func,extracted,u_partition0,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
FF,func,extracted,u_partition1,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
FF,func,extracted,u_partition2,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
FF,func,extracted,u_partition3,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
FF,func,extracted,u_partition4,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
FF,func,extracted,u_partition5,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
FF,func,extracted,u_partition6,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
FF,func,extracted,u_partition7,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
FF,func,extracted,u_partition0,scan_in,8,0,1111,333.00,778.00,25.0,753.45,10.66,8,u_partition0/hold8864/A,u_partition0/hold9491/A
FF,func,extracted,u_partition1,scan_in,8,0,1111,333.00,778.00,25.0,603.05,96.93,8,u_partition1/hold9824/A,u_partition1/hold9490/A
FF,func,extracted,u_partition2,scan_in,8,0,1111,333.00,778.00,25.0,490.1,202.51,8,u_partition2/hold10128/A,u_partition2/hold9490/A
FF,func,extracted,u_partition3,scan_in,8,0,1111,333.00,778.00,25.0,346.69,282.19,8,u_partition3/hold8864/A,u_partition3/hold9491/A
FF,func,extracted,u_partition4,scan_in,8,0,1111,333.00,778.00,25.0,774.15,17.79,8,u_partition4/hold8864/A,u_partition4/hold9491/A
FF,func,extracted,u_partition5,scan_in,8,0,1111,333.00,778.00,25.0,589.25,89.66,8,u_partition5/hold10128/A,u_partition5/hold8855/A
FF,func,extracted,u_partition6,scan_in,8,0,1111,333.00,778.00,25.0,458.58,174.6,8,u_partition6/hold8864/A,u_partition6/hold9490/A
FF,func,extracted,u_partition7,scan_in,8,0,1111,333.00,778.00,25.0,274.23,308.34,8,u_partition7/hold10128/A,u_partition7/hold9490/A
FF,func,extracted,u_partition0,scan_out,8,0,1111,333.00,778.00,-7.0,759.3,59.85,8,scanrep_7_1/A,output2487/A
FF,func,extracted,u_partition1,scan_out,8,0,1111,333.00,778.00,-7.0,634.39,141.4,8,scanrep_15_1/A,scanrep_8_1/A
FF,func,extracted,u_partition2,scan_out,8,0,1111,333.00,778.00,-7.0,574.65,214.7,8,scanrep_23_1/A,scanrep_17_1/A
FF,func,extracted,u_partition3,scan_out,8,0,1111,333.00,778.00,-7.0,466.29,288.27,8,scanrep_30_1/A,scanrep_27_1/A
FF,func,extracted,u_partition4,scan_out,8,0,1111,333.00,778.00,-7.0,768.95,66.68,8,scanrep_39_1/A,output2502/A
FF,func,extracted,u_partition5,scan_out,8,0,1111,333.00,778.00,-7.0,651.01,137.99,8,scanrep_47_1/A,scanrep_41_1/A
FF,func,extracted,u_partition6,scan_out,8,0,1111,333.00,778.00,-7.0,526.05,220.68,8,scanrep_55_1/A,scanrep_48_1/A
FF,func,extracted,u_partition7,scan_out,8,0,1111,333.00,778.00,-7.0,388.27,346.12,8,scanrep_62_1/A,scanrep_56_1/A
FF,shift,extracted,u_partition0,spine_out,223,0,10000,9222.00,778.00,-7.0,9419.83,131.24,223,u_apb_target/place18615/A,u_apb_target/gen_port[0].u_cfg_rsp_stage/place18602/A
FF,shift,extracted,u_partition1,spine_out,223,0,10000,9222.00,778.00,-7.0,9601.35,27.18,223,u_apb_target/_1165_/A3,u_apb_target/gen_port[1].u_cfg_rsp_stage/_214_/B
FF,shift,extracted,u_partition2,spine_out,223,0,10000,9222.00,778.00,-7.0,9676.02,17.77,223,u_router/gen_side[1].u_walk_rsp_stage/_772_/A,u_apb_target/gen_port[2].u_cfg_rsp_stage/_199_/B
FF,shift,extracted,u_partition3,spine_out,223,0,10000,9222.00,778.00,-7.0,9543.78,105.74,223,u_router/place17422/A,u_apb_target/gen_port[3].u_cfg_rsp_stage/place17967/A
FF,shift,extracted,u_partition4,spine_out,223,0,10000,9222.00,778.00,-7.0,9423.27,139.62,223,u_apb_target/place17420/A,u_apb_target/gen_port[4].u_cfg_rsp_stage/place17396/A
FF,shift,extracted,u_partition5,spine_out,223,0,10000,9222.00,778.00,-7.0,9574.76,27.56,223,u_apb_target/place16874/A,u_apb_target/gen_port[5].u_cfg_rsp_stage/_171_/B
FF,shift,extracted,u_partition6,spine_out,223,0,10000,9222.00,778.00,-7.0,9700.69,12.98,223,u_router/gen_side[1].u_walk_rsp_stage/_580_/B1,u_arbiter/gen_port[6].u_walk_req_stage/_502_/B
FF,shift,extracted,u_partition7,spine_out,223,0,10000,9222.00,778.00,-7.0,9587.48,113.32,223,u_router/place16209/A,u_apb_target/gen_port[7].u_cfg_rsp_stage/place16680/A
FF,shift,extracted,u_partition0,spine_in,201,0,10000,9222.00,778.00,25.0,9445.02,140.66,190,u_partition0/input483/A,u_partition0/hold6802/A
FF,shift,extracted,u_partition1,spine_in,201,0,10000,9222.00,778.00,25.0,9575.29,50.26,190,u_partition1/input483/A,u_partition1/hold6800/A
FF,shift,extracted,u_partition2,spine_in,201,0,10000,9222.00,778.00,25.0,9555.51,64.26,190,u_partition2/input584/A,u_partition2/hold7645/A
FF,shift,extracted,u_partition3,spine_in,201,0,10000,9222.00,778.00,25.0,9407.05,140.67,190,u_partition3/input584/A,u_partition3/hold7423/A
FF,shift,extracted,u_partition4,spine_in,201,0,10000,9222.00,778.00,25.0,9440.46,140.23,190,u_partition4/input693/A,u_partition4/hold6802/A
FF,shift,extracted,u_partition5,spine_in,201,0,10000,9222.00,778.00,25.0,9552.28,45.86,190,u_partition5/input483/A,u_partition5/hold6798/A
FF,shift,extracted,u_partition6,spine_in,201,0,10000,9222.00,778.00,25.0,9484.14,55.25,190,u_partition6/input584/A,u_partition6/hold7523/A
FF,shift,extracted,u_partition7,spine_in,201,0,10000,9222.00,778.00,25.0,9413.58,144.15,190,u_partition7/input584/A,u_partition7/hold9279/A
FF,shift,extracted,u_partition0,rp_in,130,0,10000,9238.00,762.00,6.0,9058.03,5.58,106,u_partition0/hold10147/A,u_partition0/hold10147/A
FF,shift,extracted,u_partition1,rp_in,130,0,10000,9238.00,762.00,6.0,9057.93,5.2,106,u_partition1/hold10147/A,u_partition1/hold10147/A
FF,shift,extracted,u_partition2,rp_in,130,0,10000,9238.00,762.00,6.0,9052.54,11.72,106,u_partition2/hold10147/A,u_partition2/hold10147/A
FF,shift,extracted,u_partition3,rp_in,130,0,10000,9238.00,762.00,6.0,9046.71,18.75,106,u_partition3/hold10147/A,u_partition3/hold10147/A
FF,shift,extracted,u_partition4,rp_in,130,0,10000,9238.00,762.00,6.0,9057.64,6.17,106,u_partition4/hold10147/A,u_partition4/hold10147/A
FF,shift,extracted,u_partition5,rp_in,130,0,10000,9238.00,762.00,6.0,9057.99,5.1,106,u_partition5/hold10147/A,u_partition5/hold10147/A
FF,shift,extracted,u_partition6,rp_in,130,0,10000,9238.00,762.00,6.0,9048.38,16.56,106,u_partition6/hold10147/A,u_partition6/hold10147/A
FF,shift,extracted,u_partition7,rp_in,130,0,10000,9238.00,762.00,6.0,9047.98,17.57,106,u_partition7/hold10147/A,u_partition7/hold10147/A
FF,shift,extracted,u_partition0,rp_out,130,0,10000,9238.00,762.00,16.0,9119.09,68.16,66,output1954/A,output1963/A
FF,shift,extracted,u_partition1,rp_out,130,0,10000,9238.00,762.00,16.0,9119.4,67.92,66,output2020/A,output2030/A
FF,shift,extracted,u_partition2,rp_out,130,0,10000,9238.00,762.00,16.0,9124.13,62.19,66,output2086/A,output2123/A
FF,shift,extracted,u_partition3,rp_out,130,0,10000,9238.00,762.00,16.0,9131.38,57.27,66,output2152/A,output2189/A
FF,shift,extracted,u_partition4,rp_out,130,0,10000,9238.00,762.00,16.0,9119.04,67.45,66,output2218/A,output2227/A
FF,shift,extracted,u_partition5,rp_out,130,0,10000,9238.00,762.00,16.0,9118.87,66.77,66,output2284/A,output2293/A
FF,shift,extracted,u_partition6,rp_out,130,0,10000,9238.00,762.00,16.0,9127.98,57.43,66,output2350/A,output2387/A
FF,shift,extracted,u_partition7,rp_out,130,0,10000,9238.00,762.00,16.0,9129.11,58.58,66,output2416/A,output2453/A
FF,shift,extracted,u_partition0,scan_en_in,1,0,10000,3000.00,7000.00,25.0,8367.66,198.61,1,u_partition0/hold7116/A,u_partition0/hold7116/A
FF,shift,extracted,u_partition1,scan_en_in,1,0,10000,3000.00,7000.00,25.0,8217.03,320.69,1,u_partition1/hold7116/A,u_partition1/hold7116/A
FF,shift,extracted,u_partition2,scan_en_in,1,0,10000,3000.00,7000.00,25.0,8016.13,485.02,1,u_partition2/hold7116/A,u_partition2/hold7116/A
FF,shift,extracted,u_partition3,scan_en_in,1,0,10000,3000.00,7000.00,25.0,7887.63,595.38,1,u_partition3/hold7116/A,u_partition3/hold7116/A
FF,shift,extracted,u_partition4,scan_en_in,1,0,10000,3000.00,7000.00,25.0,8396.71,174.64,1,u_partition4/hold7116/A,u_partition4/hold7116/A
FF,shift,extracted,u_partition5,scan_en_in,1,0,10000,3000.00,7000.00,25.0,8264.56,280.63,1,u_partition5/hold7116/A,u_partition5/hold7116/A
FF,shift,extracted,u_partition6,scan_en_in,1,0,10000,3000.00,7000.00,25.0,8042.49,470.99,1,u_partition6/hold7116/A,u_partition6/hold7116/A
FF,shift,extracted,u_partition7,scan_en_in,1,0,10000,3000.00,7000.00,25.0,7903.07,583.99,1,u_partition7/hold7116/A,u_partition7/hold7116/A
FF,shift,extracted,u_partition0,scan_in,8,0,10000,3000.00,7000.00,25.0,8753.55,10.66,8,u_partition0/hold8864/A,u_partition0/hold9491/A
FF,shift,extracted,u_partition1,scan_in,8,0,10000,3000.00,7000.00,25.0,8603.15,96.93,8,u_partition1/hold9824/A,u_partition1/hold9490/A
FF,shift,extracted,u_partition2,scan_in,8,0,10000,3000.00,7000.00,25.0,8490.2,202.51,8,u_partition2/hold10128/A,u_partition2/hold9490/A
FF,shift,extracted,u_partition3,scan_in,8,0,10000,3000.00,7000.00,25.0,8346.78,282.19,8,u_partition3/hold8864/A,u_partition3/hold9491/A
FF,shift,extracted,u_partition4,scan_in,8,0,10000,3000.00,7000.00,25.0,8774.25,17.79,8,u_partition4/hold8864/A,u_partition4/hold9491/A
FF,shift,extracted,u_partition5,scan_in,8,0,10000,3000.00,7000.00,25.0,8589.35,89.66,8,u_partition5/hold10128/A,u_partition5/hold8855/A
FF,shift,extracted,u_partition6,scan_in,8,0,10000,3000.00,7000.00,25.0,8458.68,174.6,8,u_partition6/hold8864/A,u_partition6/hold9490/A
FF,shift,extracted,u_partition7,scan_in,8,0,10000,3000.00,7000.00,25.0,8274.33,308.34,8,u_partition7/hold10128/A,u_partition7/hold9490/A
FF,shift,extracted,u_partition0,scan_out,8,0,10000,3000.00,7000.00,-7.0,8759.4,59.85,8,scanrep_7_1/A,output2487/A
FF,shift,extracted,u_partition1,scan_out,8,0,10000,3000.00,7000.00,-7.0,8634.49,141.4,8,scanrep_15_1/A,scanrep_8_1/A
FF,shift,extracted,u_partition2,scan_out,8,0,10000,3000.00,7000.00,-7.0,8574.75,214.7,8,scanrep_23_1/A,scanrep_17_1/A
FF,shift,extracted,u_partition3,scan_out,8,0,10000,3000.00,7000.00,-7.0,8466.39,288.27,8,scanrep_30_1/A,scanrep_27_1/A
FF,shift,extracted,u_partition4,scan_out,8,0,10000,3000.00,7000.00,-7.0,8769.05,66.68,8,scanrep_39_1/A,output2502/A
FF,shift,extracted,u_partition5,scan_out,8,0,10000,3000.00,7000.00,-7.0,8651.11,137.99,8,scanrep_47_1/A,scanrep_41_1/A
FF,shift,extracted,u_partition6,scan_out,8,0,10000,3000.00,7000.00,-7.0,8526.15,220.68,8,scanrep_55_1/A,scanrep_48_1/A
FF,shift,extracted,u_partition7,scan_out,8,0,10000,3000.00,7000.00,-7.0,8388.36,346.12,8,scanrep_62_1/A,scanrep_56_1/A
