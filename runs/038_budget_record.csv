corner,mode,parasitics,instance,group,ports,ports_without_budget,period_ps,partition_share_ps,top_share_ps,hold_budget_ps,worst_setup_slack_ps,worst_hold_slack_ps,ports_with_paths,worst_setup_pin,worst_hold_pin
SS,func,extracted,u_partition0,spine_out,223,0,1111,333.00,778.00,-7.0,213.47,241.44,223,u_apb_target/place18599/A,u_apb_target/gen_port[0].u_cfg_rsp_stage/place18594/A
SS,func,extracted,u_partition1,spine_out,223,0,1111,333.00,778.00,-7.0,426.7,81.67,223,u_apb_target/_1165_/A3,u_apb_target/gen_port[1].u_cfg_rsp_stage/_149_/B
SS,func,extracted,u_partition2,spine_out,223,0,1111,333.00,778.00,-7.0,548.34,52.96,223,u_router/gen_side[1].u_walk_rsp_stage/_772_/A,u_apb_target/gen_port[2].u_cfg_rsp_stage/_203_/B
SS,func,extracted,u_partition3,spine_out,223,0,1111,333.00,778.00,-7.0,372.93,223.25,223,u_router/place17411/A,u_apb_target/gen_port[3].u_cfg_rsp_stage/place17933/A
SS,func,extracted,u_partition4,spine_out,223,0,1111,333.00,778.00,-7.0,233.8,243.26,223,u_router/place16864/A,u_apb_target/gen_port[4].u_cfg_rsp_stage/place17391/A
SS,func,extracted,u_partition5,spine_out,223,0,1111,333.00,778.00,-7.0,409.22,83.53,223,u_router/place16741/A,u_apb_target/gen_port[5].u_cfg_rsp_stage/_165_/B
SS,func,extracted,u_partition6,spine_out,223,0,1111,333.00,778.00,-7.0,591.79,62.04,223,u_router/gen_side[1].u_walk_rsp_stage/_580_/B1,u_apb_target/gen_port[6].u_cfg_rsp_stage/_179_/B
SS,func,extracted,u_partition7,spine_out,223,0,1111,333.00,778.00,-7.0,375.06,215.07,223,u_router/place16193/A,u_apb_target/gen_port[7].u_cfg_rsp_stage/place16658/A
SS,func,extracted,u_partition0,spine_in,201,0,1111,333.00,778.00,25.0,218.21,248.75,190,u_partition0/hold7585/A,u_partition0/hold6802/A
SS,func,extracted,u_partition1,spine_in,201,0,1111,333.00,778.00,25.0,342.99,106.41,190,u_partition1/input693/A,u_partition1/hold6800/A
SS,func,extracted,u_partition2,spine_in,201,0,1111,333.00,778.00,25.0,320.73,119.13,190,u_partition2/input584/A,u_partition2/hold6955/A
SS,func,extracted,u_partition3,spine_in,201,0,1111,333.00,778.00,25.0,236.31,222.81,190,u_partition3/input584/A,u_partition3/hold6741/A
SS,func,extracted,u_partition4,spine_in,201,0,1111,333.00,778.00,25.0,161.33,250.09,190,u_partition4/input693/A,u_partition4/hold6802/A
SS,func,extracted,u_partition5,spine_in,201,0,1111,333.00,778.00,25.0,232.88,104.65,190,u_partition5/input693/A,u_partition5/hold6804/A
SS,func,extracted,u_partition6,spine_in,201,0,1111,333.00,778.00,25.0,312.71,106.92,190,u_partition6/input584/A,u_partition6/hold7267/A
SS,func,extracted,u_partition7,spine_in,201,0,1111,333.00,778.00,25.0,197.34,221.62,190,u_partition7/input584/A,u_partition7/hold6741/A
SS,func,extracted,u_partition0,rp_in,130,0,1111,349.00,762.00,6.0,3.47,54.03,106,u_partition0/hold10147/A,u_partition0/hold10147/A
SS,func,extracted,u_partition1,rp_in,130,0,1111,349.00,762.00,6.0,8.42,48.24,106,u_partition1/hold10147/A,u_partition1/hold10147/A
SS,func,extracted,u_partition2,rp_in,130,0,1111,349.00,762.00,6.0,0.56,56.84,106,u_partition2/hold10147/A,u_partition2/hold10147/A
SS,func,extracted,u_partition3,rp_in,130,0,1111,349.00,762.00,6.0,12.24,45.16,106,u_partition3/hold10147/A,u_partition3/hold10147/A
SS,func,extracted,u_partition4,rp_in,130,0,1111,349.00,762.00,6.0,0.53,56.84,106,u_partition4/hold10147/A,u_partition4/hold10147/A
SS,func,extracted,u_partition5,rp_in,130,0,1111,349.00,762.00,6.0,7.91,48.81,106,u_partition5/hold10147/A,u_partition5/hold10147/A
SS,func,extracted,u_partition6,rp_in,130,0,1111,349.00,762.00,6.0,7.79,49.51,106,u_partition6/hold10147/A,u_partition6/hold10147/A
SS,func,extracted,u_partition7,rp_in,130,0,1111,349.00,762.00,6.0,13.68,43.56,106,u_partition7/hold10147/A,u_partition7/hold10147/A
SS,func,extracted,u_partition0,rp_out,130,0,1111,349.00,762.00,16.0,137.59,108.52,66,output2013/A,output1991/A
SS,func,extracted,u_partition1,rp_out,130,0,1111,349.00,762.00,16.0,134.53,112.55,66,output2079/A,output2057/A
SS,func,extracted,u_partition2,rp_out,130,0,1111,349.00,762.00,16.0,135.39,108.03,66,output2086/A,output2095/A
SS,func,extracted,u_partition3,rp_out,130,0,1111,349.00,762.00,16.0,129.76,117.49,66,output2211/A,output2161/A
SS,func,extracted,u_partition4,rp_out,130,0,1111,349.00,762.00,16.0,141.01,107.61,66,output2277/A,output2227/A
SS,func,extracted,u_partition5,rp_out,130,0,1111,349.00,762.00,16.0,131.51,112.03,66,output2284/A,output2321/A
SS,func,extracted,u_partition6,rp_out,130,0,1111,349.00,762.00,16.0,128.38,111.99,66,output2347/A,output2387/A
SS,func,extracted,u_partition7,rp_out,130,0,1111,349.00,762.00,16.0,128.03,118.49,66,output2475/A,output2425/A
SS,func,extracted,u_partition0,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
SS,func,extracted,u_partition1,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
SS,func,extracted,u_partition2,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
SS,func,extracted,u_partition3,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
SS,func,extracted,u_partition4,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
SS,func,extracted,u_partition5,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
SS,func,extracted,u_partition6,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
SS,func,extracted,u_partition7,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
SS,func,extracted,u_partition0,scan_in,8,0,1111,333.00,778.00,25.0,631.64,57.71,8,u_partition0/hold9824/A,u_partition0/hold9491/A
SS,func,extracted,u_partition1,scan_in,8,0,1111,333.00,778.00,25.0,413.9,117.68,8,u_partition1/hold8864/A,u_partition1/hold9491/A
SS,func,extracted,u_partition2,scan_in,8,0,1111,333.00,778.00,25.0,219.62,315.54,8,u_partition2/hold10128/A,u_partition2/hold8855/A
SS,func,extracted,u_partition3,scan_in,8,0,1111,333.00,778.00,25.0,168.6,459.67,8,u_partition3/hold10128/A,u_partition3/hold9491/A
SS,func,extracted,u_partition4,scan_in,8,0,1111,333.00,778.00,25.0,605.39,53.09,8,u_partition4/hold9824/A,u_partition4/hold9491/A
SS,func,extracted,u_partition5,scan_in,8,0,1111,333.00,778.00,25.0,415.16,146.81,8,u_partition5/hold9824/A,u_partition5/hold8855/A
SS,func,extracted,u_partition6,scan_in,8,0,1111,333.00,778.00,25.0,243.67,355.75,8,u_partition6/hold10128/A,u_partition6/hold9869/A
SS,func,extracted,u_partition7,scan_in,8,0,1111,333.00,778.00,25.0,122.64,447.73,8,u_partition7/hold9824/A,u_partition7/hold9490/A
SS,func,extracted,u_partition0,scan_out,8,0,1111,333.00,778.00,-7.0,619.0,112.44,8,scanrep_7_1/A,output2487/A
SS,func,extracted,u_partition1,scan_out,8,0,1111,333.00,778.00,-7.0,465.49,223.49,8,scanrep_15_1/A,scanrep_9_1/A
SS,func,extracted,u_partition2,scan_out,8,0,1111,333.00,778.00,-7.0,337.27,325.96,8,scanrep_23_1/A,scanrep_17_1/A
SS,func,extracted,u_partition3,scan_out,8,0,1111,333.00,778.00,-7.0,204.85,424.69,8,scanrep_31_1/A,scanrep_25_1/A
SS,func,extracted,u_partition4,scan_out,8,0,1111,333.00,778.00,-7.0,640.91,122.77,8,scanrep_39_1/A,output2502/A
SS,func,extracted,u_partition5,scan_out,8,0,1111,333.00,778.00,-7.0,466.0,219.01,8,scanrep_47_1/A,scanrep_41_1/A
SS,func,extracted,u_partition6,scan_out,8,0,1111,333.00,778.00,-7.0,297.6,342.14,8,scanrep_55_1/A,scanrep_48_1/A
SS,func,extracted,u_partition7,scan_out,8,0,1111,333.00,778.00,-7.0,150.19,508.33,8,scanrep_63_1/A,scanrep_56_1/A
SS,shift,extracted,u_partition0,spine_out,223,0,10000,9222.00,778.00,-7.0,9102.47,241.44,223,u_apb_target/place18599/A,u_apb_target/gen_port[0].u_cfg_rsp_stage/place18594/A
SS,shift,extracted,u_partition1,spine_out,223,0,10000,9222.00,778.00,-7.0,9315.7,81.67,223,u_apb_target/_1165_/A3,u_apb_target/gen_port[1].u_cfg_rsp_stage/_149_/B
SS,shift,extracted,u_partition2,spine_out,223,0,10000,9222.00,778.00,-7.0,9437.34,52.96,223,u_router/gen_side[1].u_walk_rsp_stage/_772_/A,u_apb_target/gen_port[2].u_cfg_rsp_stage/_203_/B
SS,shift,extracted,u_partition3,spine_out,223,0,10000,9222.00,778.00,-7.0,9261.93,223.25,223,u_router/place17411/A,u_apb_target/gen_port[3].u_cfg_rsp_stage/place17933/A
SS,shift,extracted,u_partition4,spine_out,223,0,10000,9222.00,778.00,-7.0,9122.8,243.26,223,u_router/place16864/A,u_apb_target/gen_port[4].u_cfg_rsp_stage/place17391/A
SS,shift,extracted,u_partition5,spine_out,223,0,10000,9222.00,778.00,-7.0,9298.22,83.53,223,u_router/place16741/A,u_apb_target/gen_port[5].u_cfg_rsp_stage/_165_/B
SS,shift,extracted,u_partition6,spine_out,223,0,10000,9222.00,778.00,-7.0,9480.79,62.04,223,u_router/gen_side[1].u_walk_rsp_stage/_580_/B1,u_apb_target/gen_port[6].u_cfg_rsp_stage/_179_/B
SS,shift,extracted,u_partition7,spine_out,223,0,10000,9222.00,778.00,-7.0,9264.06,215.07,223,u_router/place16193/A,u_apb_target/gen_port[7].u_cfg_rsp_stage/place16658/A
SS,shift,extracted,u_partition0,spine_in,201,0,10000,9222.00,778.00,25.0,9107.21,248.75,190,u_partition0/hold7585/A,u_partition0/hold6802/A
SS,shift,extracted,u_partition1,spine_in,201,0,10000,9222.00,778.00,25.0,9231.99,106.41,190,u_partition1/input693/A,u_partition1/hold6800/A
SS,shift,extracted,u_partition2,spine_in,201,0,10000,9222.00,778.00,25.0,9209.73,119.13,190,u_partition2/input584/A,u_partition2/hold6955/A
SS,shift,extracted,u_partition3,spine_in,201,0,10000,9222.00,778.00,25.0,9125.31,222.81,190,u_partition3/input584/A,u_partition3/hold6741/A
SS,shift,extracted,u_partition4,spine_in,201,0,10000,9222.00,778.00,25.0,9050.33,250.09,190,u_partition4/input693/A,u_partition4/hold6802/A
SS,shift,extracted,u_partition5,spine_in,201,0,10000,9222.00,778.00,25.0,9121.88,104.65,190,u_partition5/input693/A,u_partition5/hold6804/A
SS,shift,extracted,u_partition6,spine_in,201,0,10000,9222.00,778.00,25.0,9201.71,106.92,190,u_partition6/input584/A,u_partition6/hold7267/A
SS,shift,extracted,u_partition7,spine_in,201,0,10000,9222.00,778.00,25.0,9086.33,221.62,190,u_partition7/input584/A,u_partition7/hold6741/A
SS,shift,extracted,u_partition0,rp_in,130,0,10000,9238.00,762.00,6.0,8892.47,54.03,106,u_partition0/hold10147/A,u_partition0/hold10147/A
SS,shift,extracted,u_partition1,rp_in,130,0,10000,9238.00,762.00,6.0,8897.42,48.24,106,u_partition1/hold10147/A,u_partition1/hold10147/A
SS,shift,extracted,u_partition2,rp_in,130,0,10000,9238.00,762.00,6.0,8889.56,56.84,106,u_partition2/hold10147/A,u_partition2/hold10147/A
SS,shift,extracted,u_partition3,rp_in,130,0,10000,9238.00,762.00,6.0,8901.24,45.16,106,u_partition3/hold10147/A,u_partition3/hold10147/A
SS,shift,extracted,u_partition4,rp_in,130,0,10000,9238.00,762.00,6.0,8889.53,56.84,106,u_partition4/hold10147/A,u_partition4/hold10147/A
SS,shift,extracted,u_partition5,rp_in,130,0,10000,9238.00,762.00,6.0,8896.91,48.81,106,u_partition5/hold10147/A,u_partition5/hold10147/A
SS,shift,extracted,u_partition6,rp_in,130,0,10000,9238.00,762.00,6.0,8896.79,49.51,106,u_partition6/hold10147/A,u_partition6/hold10147/A
SS,shift,extracted,u_partition7,rp_in,130,0,10000,9238.00,762.00,6.0,8902.68,43.56,106,u_partition7/hold10147/A,u_partition7/hold10147/A
SS,shift,extracted,u_partition0,rp_out,130,0,10000,9238.00,762.00,16.0,9026.59,108.52,66,output2013/A,output1991/A
SS,shift,extracted,u_partition1,rp_out,130,0,10000,9238.00,762.00,16.0,9023.53,112.55,66,output2079/A,output2057/A
SS,shift,extracted,u_partition2,rp_out,130,0,10000,9238.00,762.00,16.0,9024.39,108.03,66,output2086/A,output2095/A
SS,shift,extracted,u_partition3,rp_out,130,0,10000,9238.00,762.00,16.0,9018.76,117.49,66,output2211/A,output2161/A
SS,shift,extracted,u_partition4,rp_out,130,0,10000,9238.00,762.00,16.0,9030.01,107.61,66,output2277/A,output2227/A
SS,shift,extracted,u_partition5,rp_out,130,0,10000,9238.00,762.00,16.0,9020.51,112.03,66,output2284/A,output2321/A
SS,shift,extracted,u_partition6,rp_out,130,0,10000,9238.00,762.00,16.0,9017.38,111.99,66,output2347/A,output2387/A
SS,shift,extracted,u_partition7,rp_out,130,0,10000,9238.00,762.00,16.0,9017.03,118.49,66,output2475/A,output2425/A
SS,shift,extracted,u_partition0,scan_en_in,1,0,10000,3000.00,7000.00,25.0,8040.39,348.25,1,u_partition0/hold7116/A,u_partition0/hold7116/A
SS,shift,extracted,u_partition1,scan_en_in,1,0,10000,3000.00,7000.00,25.0,7749.5,595.59,1,u_partition1/hold7116/A,u_partition1/hold7116/A
SS,shift,extracted,u_partition2,scan_en_in,1,0,10000,3000.00,7000.00,25.0,7616.62,718.96,1,u_partition2/hold7116/A,u_partition2/hold7116/A
SS,shift,extracted,u_partition3,scan_en_in,1,0,10000,3000.00,7000.00,25.0,7377.67,926.39,1,u_partition3/hold7116/A,u_partition3/hold7116/A
SS,shift,extracted,u_partition4,scan_en_in,1,0,10000,3000.00,7000.00,25.0,8088.01,306.29,1,u_partition4/hold7116/A,u_partition4/hold7116/A
SS,shift,extracted,u_partition5,scan_en_in,1,0,10000,3000.00,7000.00,25.0,7844.85,519.47,1,u_partition5/hold7116/A,u_partition5/hold7116/A
SS,shift,extracted,u_partition6,scan_en_in,1,0,10000,3000.00,7000.00,25.0,7604.78,725.63,1,u_partition6/hold7116/A,u_partition6/hold7116/A
SS,shift,extracted,u_partition7,scan_en_in,1,0,10000,3000.00,7000.00,25.0,7356.2,940.91,1,u_partition7/hold7116/A,u_partition7/hold7116/A
SS,shift,extracted,u_partition0,scan_in,8,0,10000,3000.00,7000.00,25.0,8631.74,57.71,8,u_partition0/hold9824/A,u_partition0/hold9491/A
SS,shift,extracted,u_partition1,scan_in,8,0,10000,3000.00,7000.00,25.0,8414.0,117.68,8,u_partition1/hold8864/A,u_partition1/hold9491/A
SS,shift,extracted,u_partition2,scan_in,8,0,10000,3000.00,7000.00,25.0,8219.72,315.54,8,u_partition2/hold10128/A,u_partition2/hold8855/A
SS,shift,extracted,u_partition3,scan_in,8,0,10000,3000.00,7000.00,25.0,8168.7,459.67,8,u_partition3/hold10128/A,u_partition3/hold9491/A
SS,shift,extracted,u_partition4,scan_in,8,0,10000,3000.00,7000.00,25.0,8605.49,53.09,8,u_partition4/hold9824/A,u_partition4/hold9491/A
SS,shift,extracted,u_partition5,scan_in,8,0,10000,3000.00,7000.00,25.0,8415.26,146.81,8,u_partition5/hold9824/A,u_partition5/hold8855/A
SS,shift,extracted,u_partition6,scan_in,8,0,10000,3000.00,7000.00,25.0,8243.77,355.75,8,u_partition6/hold10128/A,u_partition6/hold9869/A
SS,shift,extracted,u_partition7,scan_in,8,0,10000,3000.00,7000.00,25.0,8122.74,447.73,8,u_partition7/hold9824/A,u_partition7/hold9490/A
SS,shift,extracted,u_partition0,scan_out,8,0,10000,3000.00,7000.00,-7.0,8619.1,112.44,8,scanrep_7_1/A,output2487/A
SS,shift,extracted,u_partition1,scan_out,8,0,10000,3000.00,7000.00,-7.0,8465.59,223.49,8,scanrep_15_1/A,scanrep_9_1/A
SS,shift,extracted,u_partition2,scan_out,8,0,10000,3000.00,7000.00,-7.0,8337.37,325.96,8,scanrep_23_1/A,scanrep_17_1/A
SS,shift,extracted,u_partition3,scan_out,8,0,10000,3000.00,7000.00,-7.0,8204.95,424.69,8,scanrep_31_1/A,scanrep_25_1/A
SS,shift,extracted,u_partition4,scan_out,8,0,10000,3000.00,7000.00,-7.0,8641.01,122.77,8,scanrep_39_1/A,output2502/A
SS,shift,extracted,u_partition5,scan_out,8,0,10000,3000.00,7000.00,-7.0,8466.1,219.01,8,scanrep_47_1/A,scanrep_41_1/A
SS,shift,extracted,u_partition6,scan_out,8,0,10000,3000.00,7000.00,-7.0,8297.7,342.14,8,scanrep_55_1/A,scanrep_48_1/A
SS,shift,extracted,u_partition7,scan_out,8,0,10000,3000.00,7000.00,-7.0,8150.29,508.33,8,scanrep_63_1/A,scanrep_56_1/A
FF,func,extracted,u_partition0,spine_out,223,0,1111,333.00,778.00,-7.0,547.51,136.79,223,u_apb_target/place18599/A,u_apb_target/gen_port[0].u_cfg_rsp_stage/place18594/A
FF,func,extracted,u_partition1,spine_out,223,0,1111,333.00,778.00,-7.0,680.38,31.54,223,u_apb_target/_1165_/A3,u_apb_target/gen_port[1].u_cfg_rsp_stage/_149_/B
FF,func,extracted,u_partition2,spine_out,223,0,1111,333.00,778.00,-7.0,766.15,15.09,223,u_router/gen_side[1].u_walk_rsp_stage/_772_/A,u_apb_target/gen_port[2].u_cfg_rsp_stage/_203_/B
FF,func,extracted,u_partition3,spine_out,223,0,1111,333.00,778.00,-7.0,655.35,110.76,223,u_router/place17411/A,u_apb_target/gen_port[3].u_cfg_rsp_stage/place17926/A
FF,func,extracted,u_partition4,spine_out,223,0,1111,333.00,778.00,-7.0,565.46,137.78,223,u_router/place16864/A,u_apb_target/gen_port[4].u_cfg_rsp_stage/place17377/A
FF,func,extracted,u_partition5,spine_out,223,0,1111,333.00,778.00,-7.0,693.1,34.11,223,u_router/place16741/A,u_apb_target/gen_port[5].u_cfg_rsp_stage/_165_/B
FF,func,extracted,u_partition6,spine_out,223,0,1111,333.00,778.00,-7.0,803.91,17.64,223,u_router/gen_side[1].u_walk_rsp_stage/_580_/B1,u_arbiter/gen_port[6].u_walk_req_stage/_520_/B
FF,func,extracted,u_partition7,spine_out,223,0,1111,333.00,778.00,-7.0,660.79,117.53,223,u_router/place16193/A,u_apb_target/gen_port[7].u_cfg_rsp_stage/place16658/A
FF,func,extracted,u_partition0,spine_in,201,0,1111,333.00,778.00,25.0,519.43,149.69,190,u_partition0/hold7585/A,u_partition0/hold6802/A
FF,func,extracted,u_partition1,spine_in,201,0,1111,333.00,778.00,25.0,632.62,50.86,190,u_partition1/input693/A,u_partition1/hold6800/A
FF,func,extracted,u_partition2,spine_in,201,0,1111,333.00,778.00,25.0,650.53,60.33,190,u_partition2/input584/A,u_partition2/hold6955/A
FF,func,extracted,u_partition3,spine_in,201,0,1111,333.00,778.00,25.0,544.86,139.38,190,u_partition3/input584/A,u_partition3/hold6741/A
FF,func,extracted,u_partition4,spine_in,201,0,1111,333.00,778.00,25.0,494.1,150.85,190,u_partition4/input693/A,u_partition4/hold6802/A
FF,func,extracted,u_partition5,spine_in,201,0,1111,333.00,778.00,25.0,547.49,48.84,190,u_partition5/input693/A,u_partition5/hold6804/A
FF,func,extracted,u_partition6,spine_in,201,0,1111,333.00,778.00,25.0,628.23,52.43,190,u_partition6/input584/A,u_partition6/hold7267/A
FF,func,extracted,u_partition7,spine_in,201,0,1111,333.00,778.00,25.0,531.94,138.36,190,u_partition7/input584/A,u_partition7/hold6741/A
FF,func,extracted,u_partition0,rp_in,130,0,1111,349.00,762.00,6.0,162.36,14.99,106,u_partition0/hold10147/A,u_partition0/hold10147/A
FF,func,extracted,u_partition1,rp_in,130,0,1111,349.00,762.00,6.0,166.66,9.88,106,u_partition1/hold10147/A,u_partition1/hold10147/A
FF,func,extracted,u_partition2,rp_in,130,0,1111,349.00,762.00,6.0,159.9,17.15,106,u_partition2/hold10147/A,u_partition2/input647/A
FF,func,extracted,u_partition3,rp_in,130,0,1111,349.00,762.00,6.0,160.96,17.63,106,u_partition3/hold10147/A,u_partition3/hold10147/A
FF,func,extracted,u_partition4,rp_in,130,0,1111,349.00,762.00,6.0,160.28,17.12,106,u_partition4/hold10147/A,u_partition4/hold10147/A
FF,func,extracted,u_partition5,rp_in,130,0,1111,349.00,762.00,6.0,166.2,10.39,106,u_partition5/hold10147/A,u_partition5/hold10147/A
FF,func,extracted,u_partition6,rp_in,130,0,1111,349.00,762.00,6.0,165.26,12.18,106,u_partition6/hold10147/A,u_partition6/hold10147/A
FF,func,extracted,u_partition7,rp_in,130,0,1111,349.00,762.00,6.0,162.3,16.14,106,u_partition7/hold10147/A,u_partition7/hold10147/A
FF,func,extracted,u_partition0,rp_out,130,0,1111,349.00,762.00,16.0,233.18,63.27,66,output1954/A,output1991/A
FF,func,extracted,u_partition1,rp_out,130,0,1111,349.00,762.00,16.0,229.15,67.09,66,output2020/A,output2057/A
FF,func,extracted,u_partition2,rp_out,130,0,1111,349.00,762.00,16.0,231.87,62.12,66,output2086/A,output2095/A
FF,func,extracted,u_partition3,rp_out,130,0,1111,349.00,762.00,16.0,236.82,62.06,66,output2152/A,output2189/A
FF,func,extracted,u_partition4,rp_out,130,0,1111,349.00,762.00,16.0,234.78,62.29,66,output2218/A,output2255/A
FF,func,extracted,u_partition5,rp_out,130,0,1111,349.00,762.00,16.0,226.6,66.62,66,output2284/A,output2321/A
FF,func,extracted,u_partition6,rp_out,130,0,1111,349.00,762.00,16.0,226.23,65.75,66,output2347/A,output2387/A
FF,func,extracted,u_partition7,rp_out,130,0,1111,349.00,762.00,16.0,233.95,63.13,66,output2416/A,output2425/A
FF,func,extracted,u_partition0,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
FF,func,extracted,u_partition1,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
FF,func,extracted,u_partition2,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
FF,func,extracted,u_partition3,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
FF,func,extracted,u_partition4,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
FF,func,extracted,u_partition5,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
FF,func,extracted,u_partition6,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
FF,func,extracted,u_partition7,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
FF,func,extracted,u_partition0,scan_in,8,0,1111,333.00,778.00,25.0,769.97,18.19,8,u_partition0/hold10128/A,u_partition0/hold9491/A
FF,func,extracted,u_partition1,scan_in,8,0,1111,333.00,778.00,25.0,550.82,72.81,8,u_partition1/hold9824/A,u_partition1/hold9491/A
FF,func,extracted,u_partition2,scan_in,8,0,1111,333.00,778.00,25.0,430.91,193.6,8,u_partition2/hold10128/A,u_partition2/hold8855/A
FF,func,extracted,u_partition3,scan_in,8,0,1111,333.00,778.00,25.0,361.95,300.32,8,u_partition3/hold10128/A,u_partition3/hold9490/A
FF,func,extracted,u_partition4,scan_in,8,0,1111,333.00,778.00,25.0,733.85,15.21,8,u_partition4/hold10128/A,u_partition4/hold9490/A
FF,func,extracted,u_partition5,scan_in,8,0,1111,333.00,778.00,25.0,554.87,89.43,8,u_partition5/hold9824/A,u_partition5/hold8855/A
FF,func,extracted,u_partition6,scan_in,8,0,1111,333.00,778.00,25.0,453.3,218.47,8,u_partition6/hold10128/A,u_partition6/hold9869/A
FF,func,extracted,u_partition7,scan_in,8,0,1111,333.00,778.00,25.0,371.18,286.63,8,u_partition7/hold9824/A,u_partition7/hold9490/A
FF,func,extracted,u_partition0,scan_out,8,0,1111,333.00,778.00,-7.0,755.7,54.43,8,scanrep_7_1/A,output2487/A
FF,func,extracted,u_partition1,scan_out,8,0,1111,333.00,778.00,-7.0,636.73,137.15,8,scanrep_15_1/A,scanrep_9_1/A
FF,func,extracted,u_partition2,scan_out,8,0,1111,333.00,778.00,-7.0,542.81,212.17,8,scanrep_23_1/A,scanrep_17_1/A
FF,func,extracted,u_partition3,scan_out,8,0,1111,333.00,778.00,-7.0,454.27,274.89,8,scanrep_31_1/A,scanrep_25_1/A
FF,func,extracted,u_partition4,scan_out,8,0,1111,333.00,778.00,-7.0,772.4,59.76,8,scanrep_39_1/A,output2502/A
FF,func,extracted,u_partition5,scan_out,8,0,1111,333.00,778.00,-7.0,635.5,134.99,8,scanrep_47_1/A,scanrep_41_1/A
FF,func,extracted,u_partition6,scan_out,8,0,1111,333.00,778.00,-7.0,509.0,220.38,8,scanrep_55_1/A,scanrep_48_1/A
FF,func,extracted,u_partition7,scan_out,8,0,1111,333.00,778.00,-7.0,394.94,340.76,8,scanrep_62_1/A,scanrep_56_1/A
FF,shift,extracted,u_partition0,spine_out,223,0,10000,9222.00,778.00,-7.0,9436.51,136.79,223,u_apb_target/place18599/A,u_apb_target/gen_port[0].u_cfg_rsp_stage/place18594/A
FF,shift,extracted,u_partition1,spine_out,223,0,10000,9222.00,778.00,-7.0,9569.38,31.54,223,u_apb_target/_1165_/A3,u_apb_target/gen_port[1].u_cfg_rsp_stage/_149_/B
FF,shift,extracted,u_partition2,spine_out,223,0,10000,9222.00,778.00,-7.0,9655.15,15.09,223,u_router/gen_side[1].u_walk_rsp_stage/_772_/A,u_apb_target/gen_port[2].u_cfg_rsp_stage/_203_/B
FF,shift,extracted,u_partition3,spine_out,223,0,10000,9222.00,778.00,-7.0,9544.35,110.76,223,u_router/place17411/A,u_apb_target/gen_port[3].u_cfg_rsp_stage/place17926/A
FF,shift,extracted,u_partition4,spine_out,223,0,10000,9222.00,778.00,-7.0,9454.46,137.78,223,u_router/place16864/A,u_apb_target/gen_port[4].u_cfg_rsp_stage/place17377/A
FF,shift,extracted,u_partition5,spine_out,223,0,10000,9222.00,778.00,-7.0,9582.1,34.11,223,u_router/place16741/A,u_apb_target/gen_port[5].u_cfg_rsp_stage/_165_/B
FF,shift,extracted,u_partition6,spine_out,223,0,10000,9222.00,778.00,-7.0,9692.91,17.64,223,u_router/gen_side[1].u_walk_rsp_stage/_580_/B1,u_arbiter/gen_port[6].u_walk_req_stage/_520_/B
FF,shift,extracted,u_partition7,spine_out,223,0,10000,9222.00,778.00,-7.0,9549.79,117.53,223,u_router/place16193/A,u_apb_target/gen_port[7].u_cfg_rsp_stage/place16658/A
FF,shift,extracted,u_partition0,spine_in,201,0,10000,9222.00,778.00,25.0,9408.43,149.69,190,u_partition0/hold7585/A,u_partition0/hold6802/A
FF,shift,extracted,u_partition1,spine_in,201,0,10000,9222.00,778.00,25.0,9521.62,50.86,190,u_partition1/input693/A,u_partition1/hold6800/A
FF,shift,extracted,u_partition2,spine_in,201,0,10000,9222.00,778.00,25.0,9539.53,60.33,190,u_partition2/input584/A,u_partition2/hold6955/A
FF,shift,extracted,u_partition3,spine_in,201,0,10000,9222.00,778.00,25.0,9433.86,139.38,190,u_partition3/input584/A,u_partition3/hold6741/A
FF,shift,extracted,u_partition4,spine_in,201,0,10000,9222.00,778.00,25.0,9383.1,150.85,190,u_partition4/input693/A,u_partition4/hold6802/A
FF,shift,extracted,u_partition5,spine_in,201,0,10000,9222.00,778.00,25.0,9436.49,48.84,190,u_partition5/input693/A,u_partition5/hold6804/A
FF,shift,extracted,u_partition6,spine_in,201,0,10000,9222.00,778.00,25.0,9517.23,52.43,190,u_partition6/input584/A,u_partition6/hold7267/A
FF,shift,extracted,u_partition7,spine_in,201,0,10000,9222.00,778.00,25.0,9420.94,138.36,190,u_partition7/input584/A,u_partition7/hold6741/A
FF,shift,extracted,u_partition0,rp_in,130,0,10000,9238.00,762.00,6.0,9051.36,14.99,106,u_partition0/hold10147/A,u_partition0/hold10147/A
FF,shift,extracted,u_partition1,rp_in,130,0,10000,9238.00,762.00,6.0,9055.66,9.88,106,u_partition1/hold10147/A,u_partition1/hold10147/A
FF,shift,extracted,u_partition2,rp_in,130,0,10000,9238.00,762.00,6.0,9048.9,17.15,106,u_partition2/hold10147/A,u_partition2/input647/A
FF,shift,extracted,u_partition3,rp_in,130,0,10000,9238.00,762.00,6.0,9049.96,17.63,106,u_partition3/hold10147/A,u_partition3/hold10147/A
FF,shift,extracted,u_partition4,rp_in,130,0,10000,9238.00,762.00,6.0,9049.28,17.12,106,u_partition4/hold10147/A,u_partition4/hold10147/A
FF,shift,extracted,u_partition5,rp_in,130,0,10000,9238.00,762.00,6.0,9055.19,10.39,106,u_partition5/hold10147/A,u_partition5/hold10147/A
FF,shift,extracted,u_partition6,rp_in,130,0,10000,9238.00,762.00,6.0,9054.26,12.18,106,u_partition6/hold10147/A,u_partition6/hold10147/A
FF,shift,extracted,u_partition7,rp_in,130,0,10000,9238.00,762.00,6.0,9051.3,16.14,106,u_partition7/hold10147/A,u_partition7/hold10147/A
FF,shift,extracted,u_partition0,rp_out,130,0,10000,9238.00,762.00,16.0,9122.18,63.27,66,output1954/A,output1991/A
FF,shift,extracted,u_partition1,rp_out,130,0,10000,9238.00,762.00,16.0,9118.15,67.09,66,output2020/A,output2057/A
FF,shift,extracted,u_partition2,rp_out,130,0,10000,9238.00,762.00,16.0,9120.87,62.12,66,output2086/A,output2095/A
FF,shift,extracted,u_partition3,rp_out,130,0,10000,9238.00,762.00,16.0,9125.82,62.06,66,output2152/A,output2189/A
FF,shift,extracted,u_partition4,rp_out,130,0,10000,9238.00,762.00,16.0,9123.78,62.29,66,output2218/A,output2255/A
FF,shift,extracted,u_partition5,rp_out,130,0,10000,9238.00,762.00,16.0,9115.6,66.62,66,output2284/A,output2321/A
FF,shift,extracted,u_partition6,rp_out,130,0,10000,9238.00,762.00,16.0,9115.23,65.75,66,output2347/A,output2387/A
FF,shift,extracted,u_partition7,rp_out,130,0,10000,9238.00,762.00,16.0,9122.95,63.13,66,output2416/A,output2425/A
FF,shift,extracted,u_partition0,scan_en_in,1,0,10000,3000.00,7000.00,25.0,8377.38,198.32,1,u_partition0/hold7116/A,u_partition0/hold7116/A
FF,shift,extracted,u_partition1,scan_en_in,1,0,10000,3000.00,7000.00,25.0,8212.52,334.21,1,u_partition1/hold7116/A,u_partition1/hold7116/A
FF,shift,extracted,u_partition2,scan_en_in,1,0,10000,3000.00,7000.00,25.0,8100.6,423.85,1,u_partition2/hold7116/A,u_partition2/hold7116/A
FF,shift,extracted,u_partition3,scan_en_in,1,0,10000,3000.00,7000.00,25.0,7916.01,572.28,1,u_partition3/hold7116/A,u_partition3/hold7116/A
FF,shift,extracted,u_partition4,scan_en_in,1,0,10000,3000.00,7000.00,25.0,8406.19,174.58,1,u_partition4/hold7116/A,u_partition4/hold7116/A
FF,shift,extracted,u_partition5,scan_en_in,1,0,10000,3000.00,7000.00,25.0,8259.6,294.27,1,u_partition5/hold7116/A,u_partition5/hold7116/A
FF,shift,extracted,u_partition6,scan_en_in,1,0,10000,3000.00,7000.00,25.0,8092.51,427.28,1,u_partition6/hold7116/A,u_partition6/hold7116/A
FF,shift,extracted,u_partition7,scan_en_in,1,0,10000,3000.00,7000.00,25.0,7910.02,576.03,1,u_partition7/hold7116/A,u_partition7/hold7116/A
FF,shift,extracted,u_partition0,scan_in,8,0,10000,3000.00,7000.00,25.0,8770.07,18.19,8,u_partition0/hold10128/A,u_partition0/hold9491/A
FF,shift,extracted,u_partition1,scan_in,8,0,10000,3000.00,7000.00,25.0,8550.92,72.81,8,u_partition1/hold9824/A,u_partition1/hold9491/A
FF,shift,extracted,u_partition2,scan_in,8,0,10000,3000.00,7000.00,25.0,8431.01,193.6,8,u_partition2/hold10128/A,u_partition2/hold8855/A
FF,shift,extracted,u_partition3,scan_in,8,0,10000,3000.00,7000.00,25.0,8362.05,300.32,8,u_partition3/hold10128/A,u_partition3/hold9490/A
FF,shift,extracted,u_partition4,scan_in,8,0,10000,3000.00,7000.00,25.0,8733.95,15.21,8,u_partition4/hold10128/A,u_partition4/hold9490/A
FF,shift,extracted,u_partition5,scan_in,8,0,10000,3000.00,7000.00,25.0,8554.97,89.43,8,u_partition5/hold9824/A,u_partition5/hold8855/A
FF,shift,extracted,u_partition6,scan_in,8,0,10000,3000.00,7000.00,25.0,8453.4,218.47,8,u_partition6/hold10128/A,u_partition6/hold9869/A
FF,shift,extracted,u_partition7,scan_in,8,0,10000,3000.00,7000.00,25.0,8371.28,286.63,8,u_partition7/hold9824/A,u_partition7/hold9490/A
FF,shift,extracted,u_partition0,scan_out,8,0,10000,3000.00,7000.00,-7.0,8755.79,54.43,8,scanrep_7_1/A,output2487/A
FF,shift,extracted,u_partition1,scan_out,8,0,10000,3000.00,7000.00,-7.0,8636.83,137.15,8,scanrep_15_1/A,scanrep_9_1/A
FF,shift,extracted,u_partition2,scan_out,8,0,10000,3000.00,7000.00,-7.0,8542.91,212.17,8,scanrep_23_1/A,scanrep_17_1/A
FF,shift,extracted,u_partition3,scan_out,8,0,10000,3000.00,7000.00,-7.0,8454.37,274.89,8,scanrep_31_1/A,scanrep_25_1/A
FF,shift,extracted,u_partition4,scan_out,8,0,10000,3000.00,7000.00,-7.0,8772.5,59.76,8,scanrep_39_1/A,output2502/A
FF,shift,extracted,u_partition5,scan_out,8,0,10000,3000.00,7000.00,-7.0,8635.6,134.99,8,scanrep_47_1/A,scanrep_41_1/A
FF,shift,extracted,u_partition6,scan_out,8,0,10000,3000.00,7000.00,-7.0,8509.1,220.38,8,scanrep_55_1/A,scanrep_48_1/A
FF,shift,extracted,u_partition7,scan_out,8,0,10000,3000.00,7000.00,-7.0,8395.04,340.76,8,scanrep_62_1/A,scanrep_56_1/A
