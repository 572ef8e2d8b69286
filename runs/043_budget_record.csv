corner,mode,parasitics,instance,group,ports,ports_without_budget,period_ps,partition_share_ps,top_share_ps,hold_budget_ps,worst_setup_slack_ps,worst_hold_slack_ps,ports_with_paths,worst_setup_pin,worst_hold_pin
SS,func,extracted,u_partition0,spine_out,223,0,1111,333.00,778.00,-7.0,327.38,236.73,223,u_router/place18102/A,u_apb_target/gen_port[0].u_cfg_rsp_stage/place18570/A
SS,func,extracted,u_partition1,spine_out,223,0,1111,333.00,778.00,-7.0,489.17,73.72,223,u_router/place18008/A,u_apb_target/gen_port[1].u_cfg_rsp_stage/_171_/B
SS,func,extracted,u_partition2,spine_out,223,0,1111,333.00,778.00,-7.0,553.4,65.6,223,u_router/gen_side[1].u_walk_rsp_stage/_772_/A,u_arbiter/gen_port[2].u_walk_req_stage/_480_/B
SS,func,extracted,u_partition3,spine_out,223,0,1111,333.00,778.00,-7.0,408.31,195.2,223,u_router/place17414/A,u_apb_target/gen_port[3].u_cfg_rsp_stage/place17943/A
SS,func,extracted,u_partition4,spine_out,223,0,1111,333.00,778.00,-7.0,276.96,252.18,223,u_apb_target/place17411/A,u_apb_target/gen_port[4].u_cfg_rsp_stage/place17396/A
SS,func,extracted,u_partition5,spine_out,223,0,1111,333.00,778.00,-7.0,464.46,72.57,223,u_router/place16755/A,u_apb_target/gen_port[5].u_cfg_rsp_stage/_171_/B
SS,func,extracted,u_partition6,spine_out,223,0,1111,333.00,778.00,-7.0,604.74,63.98,223,u_router/gen_side[1].u_walk_rsp_stage/_580_/B1,u_arbiter/gen_port[6].u_walk_req_stage/_502_/B
SS,func,extracted,u_partition7,spine_out,223,0,1111,333.00,778.00,-7.0,389.25,215.48,223,u_router/gen_side[1].u_prq_credit_stage/place16644/A,u_apb_target/gen_port[7].u_cfg_rsp_stage/place16682/A
SS,func,extracted,u_partition0,spine_in,201,0,1111,333.00,778.00,25.0,274.41,233.47,190,u_partition0/input693/A,u_partition0/hold6798/A
SS,func,extracted,u_partition1,spine_in,201,0,1111,333.00,778.00,25.0,424.34,98.15,190,u_partition1/input584/A,u_partition1/hold6800/A
SS,func,extracted,u_partition2,spine_in,201,0,1111,333.00,778.00,25.0,302.4,109.46,190,u_partition2/input584/A,u_partition2/hold7366/A
SS,func,extracted,u_partition3,spine_in,201,0,1111,333.00,778.00,25.0,217.87,241.16,190,u_partition3/input584/A,u_partition3/hold7442/A
SS,func,extracted,u_partition4,spine_in,201,0,1111,333.00,778.00,25.0,250.92,234.11,190,u_partition4/input483/A,u_partition4/hold6798/A
SS,func,extracted,u_partition5,spine_in,201,0,1111,333.00,778.00,25.0,288.61,92.73,190,u_partition5/input693/A,u_partition5/hold6798/A
SS,func,extracted,u_partition6,spine_in,201,0,1111,333.00,778.00,25.0,190.08,106.33,190,u_partition6/input584/A,u_partition6/hold7538/A
SS,func,extracted,u_partition7,spine_in,201,0,1111,333.00,778.00,25.0,103.2,241.74,190,u_partition7/input483/A,u_partition7/hold7645/A
SS,func,extracted,u_partition0,rp_in,130,0,1111,349.00,762.00,6.0,11.99,46.67,106,u_partition0/hold10147/A,u_partition0/hold10147/A
SS,func,extracted,u_partition1,rp_in,130,0,1111,349.00,762.00,6.0,15.08,42.79,106,u_partition1/hold10147/A,u_partition1/hold10147/A
SS,func,extracted,u_partition2,rp_in,130,0,1111,349.00,762.00,6.0,24.4,32.57,106,u_partition2/hold10147/A,u_partition2/hold10147/A
SS,func,extracted,u_partition3,rp_in,130,0,1111,349.00,762.00,6.0,17.48,41.27,106,u_partition3/hold10147/A,u_partition3/hold10147/A
SS,func,extracted,u_partition4,rp_in,130,0,1111,349.00,762.00,6.0,11.52,47.24,106,u_partition4/hold10147/A,u_partition4/hold10147/A
SS,func,extracted,u_partition5,rp_in,130,0,1111,349.00,762.00,6.0,13.44,44.12,106,u_partition5/hold10147/A,u_partition5/hold10147/A
SS,func,extracted,u_partition6,rp_in,130,0,1111,349.00,762.00,6.0,21.8,35.4,106,u_partition6/hold10147/A,u_partition6/hold10147/A
SS,func,extracted,u_partition7,rp_in,130,0,1111,349.00,762.00,6.0,16.94,41.66,106,u_partition7/hold10147/A,u_partition7/hold10147/A
SS,func,extracted,u_partition0,rp_out,130,0,1111,349.00,762.00,16.0,142.16,105.86,66,output2013/A,output1991/A
SS,func,extracted,u_partition1,rp_out,130,0,1111,349.00,762.00,16.0,137.79,109.31,66,output2079/A,output2057/A
SS,func,extracted,u_partition2,rp_out,130,0,1111,349.00,762.00,16.0,127.42,118.94,66,output2145/A,output2123/A
SS,func,extracted,u_partition3,rp_out,130,0,1111,349.00,762.00,16.0,135.48,111.4,66,output2211/A,output2189/A
SS,func,extracted,u_partition4,rp_out,130,0,1111,349.00,762.00,16.0,142.8,105.17,66,output2277/A,output2255/A
SS,func,extracted,u_partition5,rp_out,130,0,1111,349.00,762.00,16.0,137.79,109.38,66,output2343/A,output2321/A
SS,func,extracted,u_partition6,rp_out,130,0,1111,349.00,762.00,16.0,130.07,116.99,66,output2409/A,output2359/A
SS,func,extracted,u_partition7,rp_out,130,0,1111,349.00,762.00,16.0,136.52,111.36,66,output2475/A,output2453/A
SS,func,extracted,u_partition0,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
SS,func,extracted,u_partition1,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
SS,func,extracted,u_partition2,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
SS,func,extracted,u_partition3,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
SS,func,extracted,u_partition4,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
SS,func,extracted,u_partition5,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
SS,func,extracted,u_partition6,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
SS,func,extracted,u_partition7,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
SS,func,extracted,u_partition0,scan_in,8,0,1111,333.00,778.00,25.0,616.89,61.43,8,u_partition0/hold10128/A,u_partition0/hold9491/A
SS,func,extracted,u_partition1,scan_in,8,0,1111,333.00,778.00,25.0,417.12,115.02,8,u_partition1/hold10128/A,u_partition1/hold9491/A
SS,func,extracted,u_partition2,scan_in,8,0,1111,333.00,778.00,25.0,267.38,298.29,8,u_partition2/hold8864/A,u_partition2/hold9491/A
SS,func,extracted,u_partition3,scan_in,8,0,1111,333.00,778.00,25.0,165.08,393.41,8,u_partition3/hold8864/A,u_partition3/hold9490/A
SS,func,extracted,u_partition4,scan_in,8,0,1111,333.00,778.00,25.0,618.72,54.69,8,u_partition4/hold8864/A,u_partition4/hold9491/A
SS,func,extracted,u_partition5,scan_in,8,0,1111,333.00,778.00,25.0,364.85,159.43,8,u_partition5/hold9824/A,u_partition5/hold9490/A
SS,func,extracted,u_partition6,scan_in,8,0,1111,333.00,778.00,25.0,206.23,271.85,8,u_partition6/hold10128/A,u_partition6/hold9490/A
SS,func,extracted,u_partition7,scan_in,8,0,1111,333.00,778.00,25.0,47.14,508.58,8,u_partition7/hold8864/A,u_partition7/hold9966/A
SS,func,extracted,u_partition0,scan_out,8,0,1111,333.00,778.00,-7.0,628.19,108.93,8,scanrep_7_1/A,output2487/A
SS,func,extracted,u_partition1,scan_out,8,0,1111,333.00,778.00,-7.0,512.81,213.97,8,scanrep_15_1/A,scanrep_9_1/A
SS,func,extracted,u_partition2,scan_out,8,0,1111,333.00,778.00,-7.0,359.49,328.6,8,scanrep_23_1/A,scanrep_17_1/A
SS,func,extracted,u_partition3,scan_out,8,0,1111,333.00,778.00,-7.0,196.94,429.63,8,scanrep_31_1/A,scanrep_26_1/A
SS,func,extracted,u_partition4,scan_out,8,0,1111,333.00,778.00,-7.0,642.12,115.57,8,scanrep_39_1/A,output2502/A
SS,func,extracted,u_partition5,scan_out,8,0,1111,333.00,778.00,-7.0,475.98,221.42,8,scanrep_47_1/A,scanrep_41_1/A
SS,func,extracted,u_partition6,scan_out,8,0,1111,333.00,778.00,-7.0,334.5,343.63,8,scanrep_55_1/A,scanrep_48_1/A
SS,func,extracted,u_partition7,scan_out,8,0,1111,333.00,778.00,-7.0,145.57,489.85,8,scanrep_63_1/A,scanrep_57_1/A
SS,shift,extracted,u_partition0,spine_out,223,0,10000,9222.00,778.00,-7.0,9216.38,236.73,223,u_router/place18102/A,u_apb_target/gen_port[0].u_cfg_rsp_stage/place18570/A
SS,shift,extracted,u_partition1,spine_out,223,0,10000,9222.00,778.00,-7.0,9378.17,73.72,223,u_router/place18008/A,u_apb_target/gen_port[1].u_cfg_rsp_stage/_171_/B
SS,shift,extracted,u_partition2,spine_out,223,0,10000,9222.00,778.00,-7.0,9442.4,65.6,223,u_router/gen_side[1].u_walk_rsp_stage/_772_/A,u_arbiter/gen_port[2].u_walk_req_stage/_480_/B
SS,shift,extracted,u_partition3,spine_out,223,0,10000,9222.00,778.00,-7.0,9297.31,195.2,223,u_router/place17414/A,u_apb_target/gen_port[3].u_cfg_rsp_stage/place17943/A
SS,shift,extracted,u_partition4,spine_out,223,0,10000,9222.00,778.00,-7.0,9165.96,252.18,223,u_apb_target/place17411/A,u_apb_target/gen_port[4].u_cfg_rsp_stage/place17396/A
SS,shift,extracted,u_partition5,spine_out,223,0,10000,9222.00,778.00,-7.0,9353.46,72.57,223,u_router/place16755/A,u_apb_target/gen_port[5].u_cfg_rsp_stage/_171_/B
SS,shift,extracted,u_partition6,spine_out,223,0,10000,9222.00,778.00,-7.0,9493.73,63.98,223,u_router/gen_side[1].u_walk_rsp_stage/_580_/B1,u_arbiter/gen_port[6].u_walk_req_stage/_502_/B
SS,shift,extracted,u_partition7,spine_out,223,0,10000,9222.00,778.00,-7.0,9278.25,215.48,223,u_router/gen_side[1].u_prq_credit_stage/place16644/A,u_apb_target/gen_port[7].u_cfg_rsp_stage/place16682/A
SS,shift,extracted,u_partition0,spine_in,201,0,10000,9222.00,778.00,25.0,9163.41,233.47,190,u_partition0/input693/A,u_partition0/hold6798/A
SS,shift,extracted,u_partition1,spine_in,201,0,10000,9222.00,778.00,25.0,9313.34,98.15,190,u_partition1/input584/A,u_partition1/hold6800/A
SS,shift,extracted,u_partition2,spine_in,201,0,10000,9222.00,778.00,25.0,9191.4,109.46,190,u_partition2/input584/A,u_partition2/hold7366/A
SS,shift,extracted,u_partition3,spine_in,201,0,10000,9222.00,778.00,25.0,9106.87,241.16,190,u_partition3/input584/A,u_partition3/hold7442/A
SS,shift,extracted,u_partition4,spine_in,201,0,10000,9222.00,778.00,25.0,9139.92,234.11,190,u_partition4/input483/A,u_partition4/hold6798/A
SS,shift,extracted,u_partition5,spine_in,201,0,10000,9222.00,778.00,25.0,9177.61,92.73,190,u_partition5/input693/A,u_partition5/hold6798/A
SS,shift,extracted,u_partition6,spine_in,201,0,10000,9222.00,778.00,25.0,9079.08,106.33,190,u_partition6/input584/A,u_partition6/hold7538/A
SS,shift,extracted,u_partition7,spine_in,201,0,10000,9222.00,778.00,25.0,8992.2,241.74,190,u_partition7/input483/A,u_partition7/hold7645/A
SS,shift,extracted,u_partition0,rp_in,130,0,10000,9238.00,762.00,6.0,8901.0,46.67,106,u_partition0/hold10147/A,u_partition0/hold10147/A
SS,shift,extracted,u_partition1,rp_in,130,0,10000,9238.00,762.00,6.0,8904.08,42.79,106,u_partition1/hold10147/A,u_partition1/hold10147/A
SS,shift,extracted,u_partition2,rp_in,130,0,10000,9238.00,762.00,6.0,8913.4,32.57,106,u_partition2/hold10147/A,u_partition2/hold10147/A
SS,shift,extracted,u_partition3,rp_in,130,0,10000,9238.00,762.00,6.0,8906.48,41.27,106,u_partition3/hold10147/A,u_partition3/hold10147/A
SS,shift,extracted,u_partition4,rp_in,130,0,10000,9238.00,762.00,6.0,8900.52,47.24,106,u_partition4/hold10147/A,u_partition4/hold10147/A
SS,shift,extracted,u_partition5,rp_in,130,0,10000,9238.00,762.00,6.0,8902.44,44.12,106,u_partition5/hold10147/A,u_partition5/hold10147/A
SS,shift,extracted,u_partition6,rp_in,130,0,10000,9238.00,762.00,6.0,8910.8,35.4,106,u_partition6/hold10147/A,u_partition6/hold10147/A
SS,shift,extracted,u_partition7,rp_in,130,0,10000,9238.00,762.00,6.0,8905.94,41.66,106,u_partition7/hold10147/A,u_partition7/hold10147/A
SS,shift,extracted,u_partition0,rp_out,130,0,10000,9238.00,762.00,16.0,9031.16,105.86,66,output2013/A,output1991/A
SS,shift,extracted,u_partition1,rp_out,130,0,10000,9238.00,762.00,16.0,9026.79,109.31,66,output2079/A,output2057/A
SS,shift,extracted,u_partition2,rp_out,130,0,10000,9238.00,762.00,16.0,9016.42,118.94,66,output2145/A,output2123/A
SS,shift,extracted,u_partition3,rp_out,130,0,10000,9238.00,762.00,16.0,9024.48,111.4,66,output2211/A,output2189/A
SS,shift,extracted,u_partition4,rp_out,130,0,10000,9238.00,762.00,16.0,9031.8,105.17,66,output2277/A,output2255/A
SS,shift,extracted,u_partition5,rp_out,130,0,10000,9238.00,762.00,16.0,9026.79,109.38,66,output2343/A,output2321/A
SS,shift,extracted,u_partition6,rp_out,130,0,10000,9238.00,762.00,16.0,9019.07,116.99,66,output2409/A,output2359/A
SS,shift,extracted,u_partition7,rp_out,130,0,10000,9238.00,762.00,16.0,9025.52,111.36,66,output2475/A,output2453/A
SS,shift,extracted,u_partition0,scan_en_in,1,0,10000,3000.00,7000.00,25.0,8006.44,360.51,1,u_partition0/hold7116/A,u_partition0/hold7116/A
SS,shift,extracted,u_partition1,scan_en_in,1,0,10000,3000.00,7000.00,25.0,7660.84,661.41,1,u_partition1/hold7116/A,u_partition1/hold7116/A
SS,shift,extracted,u_partition2,scan_en_in,1,0,10000,3000.00,7000.00,25.0,7303.1,973.65,1,u_partition2/hold7116/A,u_partition2/hold7116/A
SS,shift,extracted,u_partition3,scan_en_in,1,0,10000,3000.00,7000.00,25.0,7155.65,1112.68,1,u_partition3/hold7116/A,u_partition3/hold7116/A
SS,shift,extracted,u_partition4,scan_en_in,1,0,10000,3000.00,7000.00,25.0,8075.77,299.32,1,u_partition4/hold7116/A,u_partition4/hold7116/A
SS,shift,extracted,u_partition5,scan_en_in,1,0,10000,3000.00,7000.00,25.0,7679.31,649.33,1,u_partition5/hold7116/A,u_partition5/hold7116/A
SS,shift,extracted,u_partition6,scan_en_in,1,0,10000,3000.00,7000.00,25.0,7452.35,849.37,1,u_partition6/hold7116/A,u_partition6/hold7116/A
SS,shift,extracted,u_partition7,scan_en_in,1,0,10000,3000.00,7000.00,25.0,7234.35,1042.48,1,u_partition7/hold7116/A,u_partition7/hold7116/A
SS,shift,extracted,u_partition0,scan_in,8,0,10000,3000.00,7000.00,25.0,8616.99,61.43,8,u_partition0/hold10128/A,u_partition0/hold9491/A
SS,shift,extracted,u_partition1,scan_in,8,0,10000,3000.00,7000.00,25.0,8417.22,115.02,8,u_partition1/hold10128/A,u_partition1/hold9491/A
SS,shift,extracted,u_partition2,scan_in,8,0,10000,3000.00,7000.00,25.0,8267.48,298.29,8,u_partition2/hold8864/A,u_partition2/hold9491/A
SS,shift,extracted,u_partition3,scan_in,8,0,10000,3000.00,7000.00,25.0,8165.18,393.41,8,u_partition3/hold8864/A,u_partition3/hold9490/A
SS,shift,extracted,u_partition4,scan_in,8,0,10000,3000.00,7000.00,25.0,8618.82,54.69,8,u_partition4/hold8864/A,u_partition4/hold9491/A
SS,shift,extracted,u_partition5,scan_in,8,0,10000,3000.00,7000.00,25.0,8364.95,159.43,8,u_partition5/hold9824/A,u_partition5/hold9490/A
SS,shift,extracted,u_partition6,scan_in,8,0,10000,3000.00,7000.00,25.0,8206.33,271.85,8,u_partition6/hold10128/A,u_partition6/hold9490/A
SS,shift,extracted,u_partition7,scan_in,8,0,10000,3000.00,7000.00,25.0,8047.24,508.58,8,u_partition7/hold8864/A,u_partition7/hold9966/A
SS,shift,extracted,u_partition0,scan_out,8,0,10000,3000.00,7000.00,-7.0,8628.29,108.93,8,scanrep_7_1/A,output2487/A
SS,shift,extracted,u_partition1,scan_out,8,0,10000,3000.00,7000.00,-7.0,8512.91,213.97,8,scanrep_15_1/A,scanrep_9_1/A
SS,shift,extracted,u_partition2,scan_out,8,0,10000,3000.00,7000.00,-7.0,8359.59,328.6,8,scanrep_23_1/A,scanrep_17_1/A
SS,shift,extracted,u_partition3,scan_out,8,0,10000,3000.00,7000.00,-7.0,8197.04,429.63,8,scanrep_31_1/A,scanrep_26_1/A
SS,shift,extracted,u_partition4,scan_out,8,0,10000,3000.00,7000.00,-7.0,8642.22,115.57,8,scanrep_39_1/A,output2502/A
SS,shift,extracted,u_partition5,scan_out,8,0,10000,3000.00,7000.00,-7.0,8476.08,221.42,8,scanrep_47_1/A,scanrep_41_1/A
SS,shift,extracted,u_partition6,scan_out,8,0,10000,3000.00,7000.00,-7.0,8334.6,343.63,8,scanrep_55_1/A,scanrep_48_1/A
SS,shift,extracted,u_partition7,scan_out,8,0,10000,3000.00,7000.00,-7.0,8145.67,489.85,8,scanrep_63_1/A,scanrep_57_1/A
FF,func,extracted,u_partition0,spine_out,223,0,1111,333.00,778.00,-7.0,604.62,130.26,223,u_apb_target/place18612/A,u_apb_target/gen_port[0].u_cfg_rsp_stage/place18606/A
FF,func,extracted,u_partition1,spine_out,223,0,1111,333.00,778.00,-7.0,723.37,25.64,223,u_router/place18008/A,u_apb_target/gen_port[1].u_cfg_rsp_stage/_162_/B
FF,func,extracted,u_partition2,spine_out,223,0,1111,333.00,778.00,-7.0,757.38,18.22,223,u_router/gen_side[1].u_walk_rsp_stage/_772_/A,u_arbiter/gen_port[2].u_walk_req_stage/_524_/B
FF,func,extracted,u_partition3,spine_out,223,0,1111,333.00,778.00,-7.0,668.94,67.87,223,u_router/place17414/A,u_apb_target/gen_port[3].u_cfg_rsp_stage/place17958/A
FF,func,extracted,u_partition4,spine_out,223,0,1111,333.00,778.00,-7.0,580.2,140.14,223,u_apb_target/place17411/A,u_apb_target/gen_port[4].u_cfg_rsp_stage/place17396/A
FF,func,extracted,u_partition5,spine_out,223,0,1111,333.00,778.00,-7.0,699.22,25.98,223,u_router/place16755/A,u_apb_target/gen_port[5].u_cfg_rsp_stage/_171_/B
FF,func,extracted,u_partition6,spine_out,223,0,1111,333.00,778.00,-7.0,806.98,19.39,223,u_router/gen_side[1].u_walk_rsp_stage/_580_/B1,u_arbiter/gen_port[6].u_walk_req_stage/_502_/B
FF,func,extracted,u_partition7,spine_out,223,0,1111,333.00,778.00,-7.0,685.42,112.89,223,u_router/gen_side[1].u_prq_credit_stage/place16644/A,u_apb_target/gen_port[7].u_cfg_rsp_stage/place16665/A
FF,func,extracted,u_partition0,spine_in,201,0,1111,333.00,778.00,25.0,550.55,138.29,190,u_partition0/hold7350/A,u_partition0/hold6806/A
FF,func,extracted,u_partition1,spine_in,201,0,1111,333.00,778.00,25.0,684.65,43.12,190,u_partition1/input483/A,u_partition1/hold6800/A
FF,func,extracted,u_partition2,spine_in,201,0,1111,333.00,778.00,25.0,630.87,54.68,190,u_partition2/input584/A,u_partition2/hold7366/A
FF,func,extracted,u_partition3,spine_in,201,0,1111,333.00,778.00,25.0,545.87,158.4,190,u_partition3/input584/A,u_partition3/hold7442/A
FF,func,extracted,u_partition4,spine_in,201,0,1111,333.00,778.00,25.0,543.6,139.29,190,u_partition4/hold7350/A,u_partition4/hold6806/A
FF,func,extracted,u_partition5,spine_in,201,0,1111,333.00,778.00,25.0,596.43,40.36,190,u_partition5/input693/A,u_partition5/hold6798/A
FF,func,extracted,u_partition6,spine_in,201,0,1111,333.00,778.00,25.0,566.27,51.6,190,u_partition6/input584/A,u_partition6/hold6955/A
FF,func,extracted,u_partition7,spine_in,201,0,1111,333.00,778.00,25.0,484.92,161.41,190,u_partition7/input483/A,u_partition7/hold7645/A
FF,func,extracted,u_partition0,rp_in,130,0,1111,349.00,762.00,6.0,164.7,13.93,106,u_partition0/hold10147/A,u_partition0/hold10147/A
FF,func,extracted,u_partition1,rp_in,130,0,1111,349.00,762.00,6.0,167.66,10.35,106,u_partition1/hold10147/A,u_partition1/hold10147/A
FF,func,extracted,u_partition2,rp_in,130,0,1111,349.00,762.00,6.0,174.88,2.75,106,u_partition2/hold10147/A,u_partition2/hold10147/A
FF,func,extracted,u_partition3,rp_in,130,0,1111,349.00,762.00,6.0,160.84,19.31,106,u_partition3/hold10147/A,u_partition3/hold10147/A
FF,func,extracted,u_partition4,rp_in,130,0,1111,349.00,762.00,6.0,164.21,14.48,106,u_partition4/hold10147/A,u_partition4/hold10147/A
FF,func,extracted,u_partition5,rp_in,130,0,1111,349.00,762.00,6.0,166.73,11.2,106,u_partition5/hold10147/A,u_partition5/hold10147/A
FF,func,extracted,u_partition6,rp_in,130,0,1111,349.00,762.00,6.0,172.73,5.11,106,u_partition6/hold10147/A,u_partition6/hold10147/A
FF,func,extracted,u_partition7,rp_in,130,0,1111,349.00,762.00,6.0,160.54,19.57,106,u_partition7/hold10147/A,u_partition7/hold10147/A
FF,func,extracted,u_partition0,rp_out,130,0,1111,349.00,762.00,16.0,236.34,60.41,66,output1954/A,output1991/A
FF,func,extracted,u_partition1,rp_out,130,0,1111,349.00,762.00,16.0,232.48,63.56,66,output2020/A,output2057/A
FF,func,extracted,u_partition2,rp_out,130,0,1111,349.00,762.00,16.0,224.78,70.97,66,output2086/A,output2123/A
FF,func,extracted,u_partition3,rp_out,130,0,1111,349.00,762.00,16.0,241.66,56.57,66,output2152/A,output2189/A
FF,func,extracted,u_partition4,rp_out,130,0,1111,349.00,762.00,16.0,236.96,59.86,66,output2218/A,output2255/A
FF,func,extracted,u_partition5,rp_out,130,0,1111,349.00,762.00,16.0,231.93,63.55,66,output2284/A,output2321/A
FF,func,extracted,u_partition6,rp_out,130,0,1111,349.00,762.00,16.0,226.37,69.15,66,output2350/A,output2359/A
FF,func,extracted,u_partition7,rp_out,130,0,1111,349.00,762.00,16.0,241.6,56.6,66,output2416/A,output2453/A
FF,func,extracted,u_partition0,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
FF,func,extracted,u_partition1,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
FF,func,extracted,u_partition2,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
FF,func,extracted,u_partition3,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
FF,func,extracted,u_partition4,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
FF,func,extracted,u_partition5,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
FF,func,extracted,u_partition6,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
FF,func,extracted,u_partition7,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
FF,func,extracted,u_partition0,scan_in,8,0,1111,333.00,778.00,25.0,761.41,21.21,8,u_partition0/hold10128/A,u_partition0/hold9491/A
FF,func,extracted,u_partition1,scan_in,8,0,1111,333.00,778.00,25.0,623.27,83.0,8,u_partition1/hold8864/A,u_partition1/hold9491/A
FF,func,extracted,u_partition2,scan_in,8,0,1111,333.00,778.00,25.0,483.38,191.83,8,u_partition2/hold8864/A,u_partition2/hold9491/A
FF,func,extracted,u_partition3,scan_in,8,0,1111,333.00,778.00,25.0,409.48,265.82,8,u_partition3/hold8864/A,u_partition3/hold9490/A
FF,func,extracted,u_partition4,scan_in,8,0,1111,333.00,778.00,25.0,758.91,19.0,8,u_partition4/hold8864/A,u_partition4/hold9491/A
FF,func,extracted,u_partition5,scan_in,8,0,1111,333.00,778.00,25.0,505.95,114.28,8,u_partition5/hold9824/A,u_partition5/hold9490/A
FF,func,extracted,u_partition6,scan_in,8,0,1111,333.00,778.00,25.0,401.73,168.08,8,u_partition6/hold10128/A,u_partition6/hold9490/A
FF,func,extracted,u_partition7,scan_in,8,0,1111,333.00,778.00,25.0,305.35,342.64,8,u_partition7/hold8864/A,u_partition7/hold9490/A
FF,func,extracted,u_partition0,scan_out,8,0,1111,333.00,778.00,-7.0,764.41,51.48,8,scanrep_7_1/A,output2487/A
FF,func,extracted,u_partition1,scan_out,8,0,1111,333.00,778.00,-7.0,677.49,129.21,8,scanrep_15_1/A,scanrep_9_1/A
FF,func,extracted,u_partition2,scan_out,8,0,1111,333.00,778.00,-7.0,561.09,212.95,8,scanrep_23_1/A,scanrep_17_1/A
FF,func,extracted,u_partition3,scan_out,8,0,1111,333.00,778.00,-7.0,446.39,278.1,8,scanrep_31_1/A,scanrep_26_1/A
FF,func,extracted,u_partition4,scan_out,8,0,1111,333.00,778.00,-7.0,772.61,54.6,8,scanrep_39_1/A,output2502/A
FF,func,extracted,u_partition5,scan_out,8,0,1111,333.00,778.00,-7.0,645.41,136.23,8,scanrep_47_1/A,scanrep_41_1/A
FF,func,extracted,u_partition6,scan_out,8,0,1111,333.00,778.00,-7.0,540.58,220.36,8,scanrep_55_1/A,scanrep_48_1/A
FF,func,extracted,u_partition7,scan_out,8,0,1111,333.00,778.00,-7.0,394.81,325.57,8,scanrep_63_1/A,scanrep_57_1/A
FF,shift,extracted,u_partition0,spine_out,223,0,10000,9222.00,778.00,-7.0,9493.62,130.26,223,u_apb_target/place18612/A,u_apb_target/gen_port[0].u_cfg_rsp_stage/place18606/A
FF,shift,extracted,u_partition1,spine_out,223,0,10000,9222.00,778.00,-7.0,9612.37,25.64,223,u_router/place18008/A,u_apb_target/gen_port[1].u_cfg_rsp_stage/_162_/B
FF,shift,extracted,u_partition2,spine_out,223,0,10000,9222.00,778.00,-7.0,9646.38,18.22,223,u_router/gen_side[1].u_walk_rsp_stage/_772_/A,u_arbiter/gen_port[2].u_walk_req_stage/_524_/B
FF,shift,extracted,u_partition3,spine_out,223,0,10000,9222.00,778.00,-7.0,9557.93,67.87,223,u_router/place17414/A,u_apb_target/gen_port[3].u_cfg_rsp_stage/place17958/A
FF,shift,extracted,u_partition4,spine_out,223,0,10000,9222.00,778.00,-7.0,9469.2,140.14,223,u_apb_target/place17411/A,u_apb_target/gen_port[4].u_cfg_rsp_stage/place17396/A
FF,shift,extracted,u_partition5,spine_out,223,0,10000,9222.00,778.00,-7.0,9588.22,25.99,223,u_router/place16755/A,u_apb_target/gen_port[5].u_cfg_rsp_stage/_171_/B
FF,shift,extracted,u_partition6,spine_out,223,0,10000,9222.00,778.00,-7.0,9695.98,19.39,223,u_router/gen_side[1].u_walk_rsp_stage/_580_/B1,u_arbiter/gen_port[6].u_walk_req_stage/_502_/B
FF,shift,extracted,u_partition7,spine_out,223,0,10000,9222.00,778.00,-7.0,9574.42,112.89,223,u_router/gen_side[1].u_prq_credit_stage/place16644/A,u_apb_target/gen_port[7].u_cfg_rsp_stage/place16665/A
FF,shift,extracted,u_partition0,spine_in,201,0,10000,9222.00,778.00,25.0,9439.55,138.29,190,u_partition0/hold7350/A,u_partition0/hold6806/A
FF,shift,extracted,u_partition1,spine_in,201,0,10000,9222.00,778.00,25.0,9573.65,43.12,190,u_partition1/input483/A,u_partition1/hold6800/A
FF,shift,extracted,u_partition2,spine_in,201,0,10000,9222.00,778.00,25.0,9519.87,54.68,190,u_partition2/input584/A,u_partition2/hold7366/A
FF,shift,extracted,u_partition3,spine_in,201,0,10000,9222.00,778.00,25.0,9434.87,158.4,190,u_partition3/input584/A,u_partition3/hold7442/A
FF,shift,extracted,u_partition4,spine_in,201,0,10000,9222.00,778.00,25.0,9432.59,139.29,190,u_partition4/hold7350/A,u_partition4/hold6806/A
FF,shift,extracted,u_partition5,spine_in,201,0,10000,9222.00,778.00,25.0,9485.43,40.36,190,u_partition5/input693/A,u_partition5/hold6798/A
FF,shift,extracted,u_partition6,spine_in,201,0,10000,9222.00,778.00,25.0,9455.27,51.6,190,u_partition6/input584/A,u_partition6/hold6955/A
FF,shift,extracted,u_partition7,spine_in,201,0,10000,9222.00,778.00,25.0,9373.92,161.41,190,u_partition7/input483/A,u_partition7/hold7645/A
FF,shift,extracted,u_partition0,rp_in,130,0,10000,9238.00,762.00,6.0,9053.7,13.93,106,u_partition0/hold10147/A,u_partition0/hold10147/A
FF,shift,extracted,u_partition1,rp_in,130,0,10000,9238.00,762.00,6.0,9056.66,10.35,106,u_partition1/hold10147/A,u_partition1/hold10147/A
FF,shift,extracted,u_partition2,rp_in,130,0,10000,9238.00,762.00,6.0,9063.88,2.75,106,u_partition2/hold10147/A,u_partition2/hold10147/A
FF,shift,extracted,u_partition3,rp_in,130,0,10000,9238.00,762.00,6.0,9049.85,19.31,106,u_partition3/hold10147/A,u_partition3/hold10147/A
FF,shift,extracted,u_partition4,rp_in,130,0,10000,9238.00,762.00,6.0,9053.21,14.48,106,u_partition4/hold10147/A,u_partition4/hold10147/A
FF,shift,extracted,u_partition5,rp_in,130,0,10000,9238.00,762.00,6.0,9055.73,11.2,106,u_partition5/hold10147/A,u_partition5/hold10147/A
FF,shift,extracted,u_partition6,rp_in,130,0,10000,9238.00,762.00,6.0,9061.73,5.11,106,u_partition6/hold10147/A,u_partition6/hold10147/A
FF,shift,extracted,u_partition7,rp_in,130,0,10000,9238.00,762.00,6.0,9049.54,19.57,106,u_partition7/hold10147/A,u_partition7/hold10147/A
FF,shift,extracted,u_partition0,rp_out,130,0,10000,9238.00,762.00,16.0,9125.34,60.41,66,output1954/A,output1991/A
FF,shift,extracted,u_partition1,rp_out,130,0,10000,9238.00,762.00,16.0,9121.48,63.56,66,output2020/A,output2057/A
FF,shift,extracted,u_partition2,rp_out,130,0,10000,9238.00,762.00,16.0,9113.78,70.97,66,output2086/A,output2123/A
FF,shift,extracted,u_partition3,rp_out,130,0,10000,9238.00,762.00,16.0,9130.66,56.57,66,output2152/A,output2189/A
FF,shift,extracted,u_partition4,rp_out,130,0,10000,9238.00,762.00,16.0,9125.96,59.86,66,output2218/A,output2255/A
FF,shift,extracted,u_partition5,rp_out,130,0,10000,9238.00,762.00,16.0,9120.93,63.55,66,output2284/A,output2321/A
FF,shift,extracted,u_partition6,rp_out,130,0,10000,9238.00,762.00,16.0,9115.37,69.15,66,output2350/A,output2359/A
FF,shift,extracted,u_partition7,rp_out,130,0,10000,9238.00,762.00,16.0,9130.6,56.6,66,output2416/A,output2453/A
FF,shift,extracted,u_partition0,scan_en_in,1,0,10000,3000.00,7000.00,25.0,8352.32,203.76,1,u_partition0/hold7116/A,u_partition0/hold7116/A
FF,shift,extracted,u_partition1,scan_en_in,1,0,10000,3000.00,7000.00,25.0,8153.54,369.11,1,u_partition1/hold7116/A,u_partition1/hold7116/A
FF,shift,extracted,u_partition2,scan_en_in,1,0,10000,3000.00,7000.00,25.0,7919.02,558.01,1,u_partition2/hold7116/A,u_partition2/hold7116/A
FF,shift,extracted,u_partition3,scan_en_in,1,0,10000,3000.00,7000.00,25.0,7800.28,661.21,1,u_partition3/hold7116/A,u_partition3/hold7116/A
FF,shift,extracted,u_partition4,scan_en_in,1,0,10000,3000.00,7000.00,25.0,8393.92,168.38,1,u_partition4/hold7116/A,u_partition4/hold7116/A
FF,shift,extracted,u_partition5,scan_en_in,1,0,10000,3000.00,7000.00,25.0,8173.8,352.96,1,u_partition5/hold7116/A,u_partition5/hold7116/A
FF,shift,extracted,u_partition6,scan_en_in,1,0,10000,3000.00,7000.00,25.0,8001.25,491.29,1,u_partition6/hold7116/A,u_partition6/hold7116/A
FF,shift,extracted,u_partition7,scan_en_in,1,0,10000,3000.00,7000.00,25.0,7846.48,621.78,1,u_partition7/hold7116/A,u_partition7/hold7116/A
FF,shift,extracted,u_partition0,scan_in,8,0,10000,3000.00,7000.00,25.0,8761.51,21.21,8,u_partition0/hold10128/A,u_partition0/hold9491/A
FF,shift,extracted,u_partition1,scan_in,8,0,10000,3000.00,7000.00,25.0,8623.37,83.0,8,u_partition1/hold8864/A,u_partition1/hold9491/A
FF,shift,extracted,u_partition2,scan_in,8,0,10000,3000.00,7000.00,25.0,8483.48,191.83,8,u_partition2/hold8864/A,u_partition2/hold9491/A
FF,shift,extracted,u_partition3,scan_in,8,0,10000,3000.00,7000.00,25.0,8409.58,265.82,8,u_partition3/hold8864/A,u_partition3/hold9490/A
FF,shift,extracted,u_partition4,scan_in,8,0,10000,3000.00,7000.00,25.0,8759.01,19.0,8,u_partition4/hold8864/A,u_partition4/hold9491/A
FF,shift,extracted,u_partition5,scan_in,8,0,10000,3000.00,7000.00,25.0,8506.05,114.28,8,u_partition5/hold9824/A,u_partition5/hold9490/A
FF,shift,extracted,u_partition6,scan_in,8,0,10000,3000.00,7000.00,25.0,8401.83,168.08,8,u_partition6/hold10128/A,u_partition6/hold9490/A
FF,shift,extracted,u_partition7,scan_in,8,0,10000,3000.00,7000.00,25.0,8305.45,342.64,8,u_partition7/hold8864/A,u_partition7/hold9490/A
FF,shift,extracted,u_partition0,scan_out,8,0,10000,3000.00,7000.00,-7.0,8764.51,51.48,8,scanrep_7_1/A,output2487/A
FF,shift,extracted,u_partition1,scan_out,8,0,10000,3000.00,7000.00,-7.0,8677.59,129.21,8,scanrep_15_1/A,scanrep_9_1/A
FF,shift,extracted,u_partition2,scan_out,8,0,10000,3000.00,7000.00,-7.0,8561.19,212.95,8,scanrep_23_1/A,scanrep_17_1/A
FF,shift,extracted,u_partition3,scan_out,8,0,10000,3000.00,7000.00,-7.0,8446.49,278.1,8,scanrep_31_1/A,scanrep_26_1/A
FF,shift,extracted,u_partition4,scan_out,8,0,10000,3000.00,7000.00,-7.0,8772.71,54.6,8,scanrep_39_1/A,output2502/A
FF,shift,extracted,u_partition5,scan_out,8,0,10000,3000.00,7000.00,-7.0,8645.51,136.23,8,scanrep_47_1/A,scanrep_41_1/A
FF,shift,extracted,u_partition6,scan_out,8,0,10000,3000.00,7000.00,-7.0,8540.69,220.36,8,scanrep_55_1/A,scanrep_48_1/A
FF,shift,extracted,u_partition7,scan_out,8,0,10000,3000.00,7000.00,-7.0,8394.91,325.57,8,scanrep_63_1/A,scanrep_57_1/A
