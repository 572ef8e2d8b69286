corner,mode,parasitics,instance,group,ports,ports_without_budget,period_ps,partition_share_ps,top_share_ps,hold_budget_ps,worst_setup_slack_ps,worst_hold_slack_ps,ports_with_paths,worst_setup_pin,worst_hold_pin
SS,func,extracted,u_partition0,spine_out,223,0,1111,333.00,778.00,-7.0,144.53,245.03,223,u_apb_target/place18579/A,u_apb_target/gen_port[0].u_cfg_rsp_stage/place18559/A
SS,func,extracted,u_partition1,spine_out,223,0,1111,333.00,778.00,-7.0,388.99,65.88,223,u_apb_target/_1165_/A3,u_apb_target/gen_port[1].u_cfg_rsp_stage/_167_/B
SS,func,extracted,u_partition2,spine_out,223,0,1111,333.00,778.00,-7.0,579.37,53.8,223,u_router/gen_side[1].u_walk_rsp_stage/_772_/A,u_apb_target/gen_port[2].u_cfg_rsp_stage/_189_/B
SS,func,extracted,u_partition3,spine_out,223,0,1111,333.00,778.00,-7.0,393.14,201.97,223,u_apb_target/place17935/A,u_apb_target/gen_port[3].u_cfg_rsp_stage/place17927/A
SS,func,extracted,u_partition4,spine_out,223,0,1111,333.00,778.00,-7.0,143.27,249.0,223,u_apb_target/place17384/A,u_apb_target/gen_port[4].u_cfg_rsp_stage/place17335/A
SS,func,extracted,u_partition5,spine_out,223,0,1111,333.00,778.00,-7.0,352.44,70.45,223,u_apb_target/place16840/A,u_apb_target/gen_port[5].u_cfg_rsp_stage/_153_/B
SS,func,extracted,u_partition6,spine_out,223,0,1111,333.00,778.00,-7.0,565.47,54.05,223,u_apb_target/_1176_/D,u_apb_target/gen_port[6].u_cfg_rsp_stage/_195_/B
SS,func,extracted,u_partition7,spine_out,223,0,1111,333.00,778.00,-7.0,426.07,231.32,223,u_apb_target/place16653/A,u_apb_target/gen_port[7].u_cfg_rsp_stage/place16645/A
SS,func,extracted,u_partition0,spine_in,201,0,1111,333.00,778.00,25.0,238.62,215.63,190,u_partition0/input584/A,u_partition0/hold6804/A
SS,func,extracted,u_partition1,spine_in,201,0,1111,333.00,778.00,25.0,360.76,102.41,190,u_partition1/input693/A,u_partition1/hold6790/A
SS,func,extracted,u_partition2,spine_in,201,0,1111,333.00,778.00,25.0,320.99,114.2,190,u_partition2/input584/A,u_partition2/hold7288/A
SS,func,extracted,u_partition3,spine_in,201,0,1111,333.00,778.00,25.0,166.87,228.68,190,u_partition3/input584/A,u_partition3/hold10015/A
SS,func,extracted,u_partition4,spine_in,201,0,1111,333.00,778.00,25.0,246.3,210.39,190,u_partition4/input483/A,u_partition4/hold6804/A
SS,func,extracted,u_partition5,spine_in,201,0,1111,333.00,778.00,25.0,353.18,102.29,190,u_partition5/input693/A,u_partition5/hold6816/A
SS,func,extracted,u_partition6,spine_in,201,0,1111,333.00,778.00,25.0,227.8,116.01,190,u_partition6/input584/A,u_partition6/hold6955/A
SS,func,extracted,u_partition7,spine_in,201,0,1111,333.00,778.00,25.0,141.64,231.15,190,u_partition7/input483/A,u_partition7/hold10015/A
SS,func,extracted,u_partition0,rp_in,130,0,1111,349.00,762.00,6.0,19.55,33.64,106,u_partition0/hold10147/A,u_partition0/hold10147/A
SS,func,extracted,u_partition1,rp_in,130,0,1111,349.00,762.00,6.0,15.32,39.21,106,u_partition1/hold10147/A,u_partition1/hold10147/A
SS,func,extracted,u_partition2,rp_in,130,0,1111,349.00,762.00,6.0,7.09,49.04,106,u_partition2/hold10147/A,u_partition2/hold10147/A
SS,func,extracted,u_partition3,rp_in,130,0,1111,349.00,762.00,6.0,14.12,41.11,106,u_partition3/hold10147/A,u_partition3/hold10147/A
SS,func,extracted,u_partition4,rp_in,130,0,1111,349.00,762.00,6.0,18.67,34.66,106,u_partition4/hold10147/A,u_partition4/hold10147/A
SS,func,extracted,u_partition5,rp_in,130,0,1111,349.00,762.00,6.0,10.78,42.78,106,u_partition5/hold10147/A,u_partition5/hold10147/A
SS,func,extracted,u_partition6,rp_in,130,0,1111,349.00,762.00,6.0,8.21,48.18,106,u_partition6/hold10147/A,u_partition6/hold10147/A
SS,func,extracted,u_partition7,rp_in,130,0,1111,349.00,762.00,6.0,16.11,39.57,106,u_partition7/hold10147/A,u_partition7/hold10147/A
SS,func,extracted,u_partition0,rp_out,130,0,1111,349.00,762.00,16.0,127.14,119.05,66,output1954/A,output1963/A
SS,func,extracted,u_partition1,rp_out,130,0,1111,349.00,762.00,16.0,133.25,110.56,66,output2079/A,output2057/A
SS,func,extracted,u_partition2,rp_out,130,0,1111,349.00,762.00,16.0,144.18,105.73,66,output2086/A,output2103/A
SS,func,extracted,u_partition3,rp_out,130,0,1111,349.00,762.00,16.0,134.71,110.95,66,output2152/A,output2189/A
SS,func,extracted,u_partition4,rp_out,130,0,1111,349.00,762.00,16.0,129.63,119.61,66,output2277/A,output2231/A
SS,func,extracted,u_partition5,rp_out,130,0,1111,349.00,762.00,16.0,136.14,112.65,66,output2342/A,output2302/A
SS,func,extracted,u_partition6,rp_out,130,0,1111,349.00,762.00,16.0,142.87,106.07,66,output2409/A,output2387/A
SS,func,extracted,u_partition7,rp_out,130,0,1111,349.00,762.00,16.0,137.15,112.93,66,output2416/A,output2429/A
SS,func,extracted,u_partition0,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
SS,func,extracted,u_partition1,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
SS,func,extracted,u_partition2,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
SS,func,extracted,u_partition3,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
SS,func,extracted,u_partition4,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
SS,func,extracted,u_partition5,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
SS,func,extracted,u_partition6,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
SS,func,extracted,u_partition7,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
SS,func,extracted,u_partition0,scan_in,8,0,1111,333.00,778.00,25.0,606.92,43.18,8,u_partition0/hold8864/A,u_partition0/hold9491/A
SS,func,extracted,u_partition1,scan_in,8,0,1111,333.00,778.00,25.0,422.69,120.17,8,u_partition1/hold9824/A,u_partition1/hold9966/A
SS,func,extracted,u_partition2,scan_in,8,0,1111,333.00,778.00,25.0,192.53,321.79,8,u_partition2/hold10128/A,u_partition2/hold9966/A
SS,func,extracted,u_partition3,scan_in,8,0,1111,333.00,778.00,25.0,92.17,443.33,8,u_partition3/hold10128/A,u_partition3/hold9491/A
SS,func,extracted,u_partition4,scan_in,8,0,1111,333.00,778.00,25.0,639.99,36.6,8,u_partition4/hold8864/A,u_partition4/hold9491/A
SS,func,extracted,u_partition5,scan_in,8,0,1111,333.00,778.00,25.0,314.84,115.09,8,u_partition5/hold9824/A,u_partition5/hold9490/A
SS,func,extracted,u_partition6,scan_in,8,0,1111,333.00,778.00,25.0,225.17,321.44,8,u_partition6/hold10128/A,u_partition6/hold9490/A
SS,func,extracted,u_partition7,scan_in,8,0,1111,333.00,778.00,25.0,62.26,491.95,8,u_partition7/hold10128/A,u_partition7/hold9490/A
SS,func,extracted,u_partition0,scan_out,8,0,1111,333.00,778.00,-7.0,622.49,123.48,8,scanrep_7_1/A,output2487/A
SS,func,extracted,u_partition1,scan_out,8,0,1111,333.00,778.00,-7.0,509.55,230.57,8,scanrep_15_1/A,scanrep_8_1/A
SS,func,extracted,u_partition2,scan_out,8,0,1111,333.00,778.00,-7.0,370.76,338.25,8,scanrep_23_1/A,scanrep_19_1/A
SS,func,extracted,u_partition3,scan_out,8,0,1111,333.00,778.00,-7.0,233.13,456.38,8,scanrep_30_1/A,scanrep_27_1/A
SS,func,extracted,u_partition4,scan_out,8,0,1111,333.00,778.00,-7.0,638.15,141.46,8,scanrep_39_1/A,output2502/A
SS,func,extracted,u_partition5,scan_out,8,0,1111,333.00,778.00,-7.0,479.73,213.64,8,scanrep_47_1/A,scanrep_41_1/A
SS,func,extracted,u_partition6,scan_out,8,0,1111,333.00,778.00,-7.0,354.13,332.65,8,scanrep_55_1/A,scanrep_50_1/A
SS,func,extracted,u_partition7,scan_out,8,0,1111,333.00,778.00,-7.0,146.82,498.83,8,scanrep_63_1/A,scanrep_56_1/A
SS,shift,extracted,u_partition0,spine_out,223,0,10000,9222.00,778.00,-7.0,9033.53,245.03,223,u_apb_target/place18579/A,u_apb_target/gen_port[0].u_cfg_rsp_stage/place18559/A
SS,shift,extracted,u_partition1,spine_out,223,0,10000,9222.00,778.00,-7.0,9277.99,65.88,223,u_apb_target/_1165_/A3,u_apb_target/gen_port[1].u_cfg_rsp_stage/_167_/B
SS,shift,extracted,u_partition2,spine_out,223,0,10000,9222.00,778.00,-7.0,9468.37,53.8,223,u_router/gen_side[1].u_walk_rsp_stage/_772_/A,u_apb_target/gen_port[2].u_cfg_rsp_stage/_189_/B
SS,shift,extracted,u_partition3,spine_out,223,0,10000,9222.00,778.00,-7.0,9282.14,201.97,223,u_apb_target/place17935/A,u_apb_target/gen_port[3].u_cfg_rsp_stage/place17927/A
SS,shift,extracted,u_partition4,spine_out,223,0,10000,9222.00,778.00,-7.0,9032.27,249.0,223,u_apb_target/place17384/A,u_apb_target/gen_port[4].u_cfg_rsp_stage/place17335/A
SS,shift,extracted,u_partition5,spine_out,223,0,10000,9222.00,778.00,-7.0,9241.44,70.45,223,u_apb_target/place16840/A,u_apb_target/gen_port[5].u_cfg_rsp_stage/_153_/B
SS,shift,extracted,u_partition6,spine_out,223,0,10000,9222.00,778.00,-7.0,9454.47,54.05,223,u_apb_target/_1176_/D,u_apb_target/gen_port[6].u_cfg_rsp_stage/_195_/B
SS,shift,extracted,u_partition7,spine_out,223,0,10000,9222.00,778.00,-7.0,9315.07,231.32,223,u_apb_target/place16653/A,u_apb_target/gen_port[7].u_cfg_rsp_stage/place16645/A
SS,shift,extracted,u_partition0,spine_in,201,0,10000,9222.00,778.00,25.0,9127.62,215.63,190,u_partition0/input584/A,u_partition0/hold6804/A
SS,shift,extracted,u_partition1,spine_in,201,0,10000,9222.00,778.00,25.0,9249.76,102.41,190,u_partition1/input693/A,u_partition1/hold6790/A
SS,shift,extracted,u_partition2,spine_in,201,0,10000,9222.00,778.00,25.0,9209.99,114.2,190,u_partition2/input584/A,u_partition2/hold7288/A
SS,shift,extracted,u_partition3,spine_in,201,0,10000,9222.00,778.00,25.0,9055.87,228.68,190,u_partition3/input584/A,u_partition3/hold10015/A
SS,shift,extracted,u_partition4,spine_in,201,0,10000,9222.00,778.00,25.0,9135.3,210.39,190,u_partition4/input483/A,u_partition4/hold6804/A
SS,shift,extracted,u_partition5,spine_in,201,0,10000,9222.00,778.00,25.0,9242.18,102.29,190,u_partition5/input693/A,u_partition5/hold6816/A
SS,shift,extracted,u_partition6,spine_in,201,0,10000,9222.00,778.00,25.0,9116.8,116.01,190,u_partition6/input584/A,u_partition6/hold6955/A
SS,shift,extracted,u_partition7,spine_in,201,0,10000,9222.00,778.00,25.0,9030.64,231.15,190,u_partition7/input483/A,u_partition7/hold10015/A
SS,shift,extracted,u_partition0,rp_in,130,0,10000,9238.00,762.00,6.0,8908.55,33.64,106,u_partition0/hold10147/A,u_partition0/hold10147/A
SS,shift,extracted,u_partition1,rp_in,130,0,10000,9238.00,762.00,6.0,8904.32,39.21,106,u_partition1/hold10147/A,u_partition1/hold10147/A
SS,shift,extracted,u_partition2,rp_in,130,0,10000,9238.00,762.00,6.0,8896.09,49.04,106,u_partition2/hold10147/A,u_partition2/hold10147/A
SS,shift,extracted,u_partition3,rp_in,130,0,10000,9238.00,762.00,6.0,8903.12,41.11,106,u_partition3/hold10147/A,u_partition3/hold10147/A
SS,shift,extracted,u_partition4,rp_in,130,0,10000,9238.00,762.00,6.0,8907.67,34.66,106,u_partition4/hold10147/A,u_partition4/hold10147/A
SS,shift,extracted,u_partition5,rp_in,130,0,10000,9238.00,762.00,6.0,8899.78,42.78,106,u_partition5/hold10147/A,u_partition5/hold10147/A
SS,shift,extracted,u_partition6,rp_in,130,0,10000,9238.00,762.00,6.0,8897.21,48.18,106,u_partition6/hold10147/A,u_partition6/hold10147/A
SS,shift,extracted,u_partition7,rp_in,130,0,10000,9238.00,762.00,6.0,8905.11,39.57,106,u_partition7/hold10147/A,u_partition7/hold10147/A
SS,shift,extracted,u_partition0,rp_out,130,0,10000,9238.00,762.00,16.0,9016.14,119.05,66,output1954/A,output1963/A
SS,shift,extracted,u_partition1,rp_out,130,0,10000,9238.00,762.00,16.0,9022.25,110.56,66,output2079/A,output2057/A
SS,shift,extracted,u_partition2,rp_out,130,0,10000,9238.00,762.00,16.0,9033.18,105.73,66,output2086/A,output2103/A
SS,shift,extracted,u_partition3,rp_out,130,0,10000,9238.00,762.00,16.0,9023.71,110.95,66,output2152/A,output2189/A
SS,shift,extracted,u_partition4,rp_out,130,0,10000,9238.00,762.00,16.0,9018.63,119.61,66,output2277/A,output2231/A
SS,shift,extracted,u_partition5,rp_out,130,0,10000,9238.00,762.00,16.0,9025.14,112.65,66,output2342/A,output2302/A
SS,shift,extracted,u_partition6,rp_out,130,0,10000,9238.00,762.00,16.0,9031.87,106.07,66,output2409/A,output2387/A
SS,shift,extracted,u_partition7,rp_out,130,0,10000,9238.00,762.00,16.0,9026.15,112.93,66,output2416/A,output2429/A
SS,shift,extracted,u_partition0,scan_en_in,1,0,10000,3000.00,7000.00,25.0,8043.71,324.16,1,u_partition0/hold7116/A,u_partition0/hold7116/A
SS,shift,extracted,u_partition1,scan_en_in,1,0,10000,3000.00,7000.00,25.0,7838.68,504.93,1,u_partition1/hold7116/A,u_partition1/hold7116/A
SS,shift,extracted,u_partition2,scan_en_in,1,0,10000,3000.00,7000.00,25.0,7622.98,697.2,1,u_partition2/hold7116/A,u_partition2/hold7116/A
SS,shift,extracted,u_partition3,scan_en_in,1,0,10000,3000.00,7000.00,25.0,7294.91,982.99,1,u_partition3/hold7116/A,u_partition3/hold7116/A
SS,shift,extracted,u_partition4,scan_en_in,1,0,10000,3000.00,7000.00,25.0,8090.7,282.73,1,u_partition4/hold7116/A,u_partition4/hold7116/A
SS,shift,extracted,u_partition5,scan_en_in,1,0,10000,3000.00,7000.00,25.0,7817.27,522.86,1,u_partition5/hold7116/A,u_partition5/hold7116/A
SS,shift,extracted,u_partition6,scan_en_in,1,0,10000,3000.00,7000.00,25.0,7588.68,724.46,1,u_partition6/hold7116/A,u_partition6/hold7116/A
SS,shift,extracted,u_partition7,scan_en_in,1,0,10000,3000.00,7000.00,25.0,7348.1,935.56,1,u_partition7/hold7116/A,u_partition7/hold7116/A
SS,shift,extracted,u_partition0,scan_in,8,0,10000,3000.00,7000.00,25.0,8607.02,43.18,8,u_partition0/hold8864/A,u_partition0/hold9491/A
SS,shift,extracted,u_partition1,scan_in,8,0,10000,3000.00,7000.00,25.0,8422.79,120.17,8,u_partition1/hold9824/A,u_partition1/hold9966/A
SS,shift,extracted,u_partition2,scan_in,8,0,10000,3000.00,7000.00,25.0,8192.63,321.79,8,u_partition2/hold10128/A,u_partition2/hold9966/A
SS,shift,extracted,u_partition3,scan_in,8,0,10000,3000.00,7000.00,25.0,8092.27,443.33,8,u_partition3/hold10128/A,u_partition3/hold9491/A
SS,shift,extracted,u_partition4,scan_in,8,0,10000,3000.00,7000.00,25.0,8640.09,36.6,8,u_partition4/hold8864/A,u_partition4/hold9491/A
SS,shift,extracted,u_partition5,scan_in,8,0,10000,3000.00,7000.00,25.0,8314.93,115.09,8,u_partition5/hold9824/A,u_partition5/hold9490/A
SS,shift,extracted,u_partition6,scan_in,8,0,10000,3000.00,7000.00,25.0,8225.27,321.44,8,u_partition6/hold10128/A,u_partition6/hold9490/A
SS,shift,extracted,u_partition7,scan_in,8,0,10000,3000.00,7000.00,25.0,8062.37,491.95,8,u_partition7/hold10128/A,u_partition7/hold9490/A
SS,shift,extracted,u_partition0,scan_out,8,0,10000,3000.00,7000.00,-7.0,8622.59,123.48,8,scanrep_7_1/A,output2487/A
SS,shift,extracted,u_partition1,scan_out,8,0,10000,3000.00,7000.00,-7.0,8509.65,230.57,8,scanrep_15_1/A,scanrep_8_1/A
SS,shift,extracted,u_partition2,scan_out,8,0,10000,3000.00,7000.00,-7.0,8370.87,338.25,8,scanrep_23_1/A,scanrep_19_1/A
SS,shift,extracted,u_partition3,scan_out,8,0,10000,3000.00,7000.00,-7.0,8233.23,456.38,8,scanrep_30_1/A,scanrep_27_1/A
SS,shift,extracted,u_partition4,scan_out,8,0,10000,3000.00,7000.00,-7.0,8638.25,141.46,8,scanrep_39_1/A,output2502/A
SS,shift,extracted,u_partition5,scan_out,8,0,10000,3000.00,7000.00,-7.0,8479.83,213.64,8,scanrep_47_1/A,scanrep_41_1/A
SS,shift,extracted,u_partition6,scan_out,8,0,10000,3000.00,7000.00,-7.0,8354.23,332.65,8,scanrep_55_1/A,scanrep_50_1/A
SS,shift,extracted,u_partition7,scan_out,8,0,10000,3000.00,7000.00,-7.0,8146.92,498.83,8,scanrep_63_1/A,scanrep_56_1/A
FF,func,extracted,u_partition0,spine_out,223,0,1111,333.00,778.00,-7.0,504.97,128.72,223,u_apb_target/place18579/A,u_apb_target/gen_port[0].u_cfg_rsp_stage/place18559/A
FF,func,extracted,u_partition1,spine_out,223,0,1111,333.00,778.00,-7.0,671.95,18.42,223,u_apb_target/_1165_/A3,u_apb_target/gen_port[1].u_cfg_rsp_stage/_151_/B
FF,func,extracted,u_partition2,spine_out,223,0,1111,333.00,778.00,-7.0,789.1,17.08,223,u_router/gen_side[1].u_walk_rsp_stage/_772_/A,u_apb_target/gen_port[2].u_cfg_rsp_stage/_189_/B
FF,func,extracted,u_partition3,spine_out,223,0,1111,333.00,778.00,-7.0,660.68,105.81,223,u_router/place17386/A,u_apb_target/gen_port[3].u_cfg_rsp_stage/place17920/A
FF,func,extracted,u_partition4,spine_out,223,0,1111,333.00,778.00,-7.0,498.58,132.77,223,u_apb_target/place17384/A,u_apb_target/gen_port[4].u_cfg_rsp_stage/place17335/A
FF,func,extracted,u_partition5,spine_out,223,0,1111,333.00,778.00,-7.0,643.85,22.16,223,u_apb_target/place16840/A,u_apb_target/gen_port[5].u_cfg_rsp_stage/_151_/B
FF,func,extracted,u_partition6,spine_out,223,0,1111,333.00,778.00,-7.0,798.37,16.1,223,u_apb_target/_1176_/D,u_apb_target/gen_port[6].u_cfg_rsp_stage/_214_/B
FF,func,extracted,u_partition7,spine_out,223,0,1111,333.00,778.00,-7.0,710.06,125.0,223,u_apb_target/place16653/A,u_apb_target/gen_port[7].u_cfg_rsp_stage/place16645/A
FF,func,extracted,u_partition0,spine_in,201,0,1111,333.00,778.00,25.0,558.91,138.54,190,u_partition0/hold9791/A,u_partition0/hold6804/A
FF,func,extracted,u_partition1,spine_in,201,0,1111,333.00,778.00,25.0,657.01,49.07,190,u_partition1/input693/A,u_partition1/hold6790/A
FF,func,extracted,u_partition2,spine_in,201,0,1111,333.00,778.00,25.0,671.32,57.06,190,u_partition2/input584/A,u_partition2/hold7288/A
FF,func,extracted,u_partition3,spine_in,201,0,1111,333.00,778.00,25.0,525.87,142.93,190,u_partition3/input584/A,u_partition3/hold10042/A
FF,func,extracted,u_partition4,spine_in,201,0,1111,333.00,778.00,25.0,552.69,134.33,190,u_partition4/hold10042/A,u_partition4/hold6804/A
FF,func,extracted,u_partition5,spine_in,201,0,1111,333.00,778.00,25.0,653.28,36.9,190,u_partition5/input693/A,u_partition5/hold9708/A
FF,func,extracted,u_partition6,spine_in,201,0,1111,333.00,778.00,25.0,609.39,52.72,190,u_partition6/input584/A,u_partition6/input746/A
FF,func,extracted,u_partition7,spine_in,201,0,1111,333.00,778.00,25.0,535.7,147.31,190,u_partition7/input483/A,u_partition7/hold10015/A
FF,func,extracted,u_partition0,rp_in,130,0,1111,349.00,762.00,6.0,167.62,7.62,106,u_partition0/hold10147/A,u_partition0/hold10147/A
FF,func,extracted,u_partition1,rp_in,130,0,1111,349.00,762.00,6.0,169.58,5.25,106,u_partition1/hold10147/A,u_partition1/hold10147/A
FF,func,extracted,u_partition2,rp_in,130,0,1111,349.00,762.00,6.0,161.97,14.48,106,u_partition2/hold10147/A,u_partition2/hold10147/A
FF,func,extracted,u_partition3,rp_in,130,0,1111,349.00,762.00,6.0,160.54,16.52,106,u_partition3/hold10147/A,u_partition3/hold10147/A
FF,func,extracted,u_partition4,rp_in,130,0,1111,349.00,762.00,6.0,166.88,8.47,106,u_partition4/hold10147/A,u_partition4/hold10147/A
FF,func,extracted,u_partition5,rp_in,130,0,1111,349.00,762.00,6.0,167.02,7.54,106,u_partition5/hold10147/A,u_partition5/hold10147/A
FF,func,extracted,u_partition6,rp_in,130,0,1111,349.00,762.00,6.0,162.5,14.01,106,u_partition6/hold10147/A,u_partition6/hold10147/A
FF,func,extracted,u_partition7,rp_in,130,0,1111,349.00,762.00,6.0,161.55,15.64,106,u_partition7/hold10147/A,u_partition7/hold10147/A
FF,func,extracted,u_partition0,rp_out,130,0,1111,349.00,762.00,16.0,227.64,66.73,66,output1954/A,output1963/A
FF,func,extracted,u_partition1,rp_out,130,0,1111,349.00,762.00,16.0,228.45,66.33,66,output2017/A,output2057/A
FF,func,extracted,u_partition2,rp_out,130,0,1111,349.00,762.00,16.0,235.71,60.7,66,output2086/A,output2103/A
FF,func,extracted,u_partition3,rp_out,130,0,1111,349.00,762.00,16.0,236.8,58.11,66,output2152/A,output2189/A
FF,func,extracted,u_partition4,rp_out,130,0,1111,349.00,762.00,16.0,230.5,66.72,66,output2215/A,output2231/A
FF,func,extracted,u_partition5,rp_out,130,0,1111,349.00,762.00,16.0,229.26,67.63,66,output2284/A,output2302/A
FF,func,extracted,u_partition6,rp_out,130,0,1111,349.00,762.00,16.0,238.09,60.59,66,output2350/A,output2387/A
FF,func,extracted,u_partition7,rp_out,130,0,1111,349.00,762.00,16.0,238.14,59.16,66,output2416/A,output2429/A
FF,func,extracted,u_partition0,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
FF,func,extracted,u_partition1,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
FF,func,extracted,u_partition2,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
FF,func,extracted,u_partition3,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
FF,func,extracted,u_partition4,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
FF,func,extracted,u_partition5,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
FF,func,extracted,u_partition6,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
FF,func,extracted,u_partition7,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
FF,func,extracted,u_partition0,scan_in,8,0,1111,333.00,778.00,25.0,744.12,12.07,8,u_partition0/hold8864/A,u_partition0/hold9491/A
FF,func,extracted,u_partition1,scan_in,8,0,1111,333.00,778.00,25.0,561.85,73.78,8,u_partition1/hold9824/A,u_partition1/hold9966/A
FF,func,extracted,u_partition2,scan_in,8,0,1111,333.00,778.00,25.0,411.59,206.66,8,u_partition2/hold10128/A,u_partition2/hold9966/A
FF,func,extracted,u_partition3,scan_in,8,0,1111,333.00,778.00,25.0,337.95,296.57,8,u_partition3/hold10128/A,u_partition3/hold9491/A
FF,func,extracted,u_partition4,scan_in,8,0,1111,333.00,778.00,25.0,760.89,9.01,8,u_partition4/hold10128/A,u_partition4/hold9490/A
FF,func,extracted,u_partition5,scan_in,8,0,1111,333.00,778.00,25.0,466.61,68.04,8,u_partition5/hold9824/A,u_partition5/hold9490/A
FF,func,extracted,u_partition6,scan_in,8,0,1111,333.00,778.00,25.0,448.0,205.23,8,u_partition6/hold10128/A,u_partition6/hold9490/A
FF,func,extracted,u_partition7,scan_in,8,0,1111,333.00,778.00,25.0,306.88,316.06,8,u_partition7/hold10128/A,u_partition7/hold9490/A
FF,func,extracted,u_partition0,scan_out,8,0,1111,333.00,778.00,-7.0,759.92,59.14,8,scanrep_7_1/A,output2487/A
FF,func,extracted,u_partition1,scan_out,8,0,1111,333.00,778.00,-7.0,667.94,141.07,8,scanrep_15_1/A,scanrep_8_1/A
FF,func,extracted,u_partition2,scan_out,8,0,1111,333.00,778.00,-7.0,565.71,220.42,8,scanrep_23_1/A,scanrep_19_1/A
FF,func,extracted,u_partition3,scan_out,8,0,1111,333.00,778.00,-7.0,460.54,302.65,8,scanrep_30_1/A,scanrep_27_1/A
FF,func,extracted,u_partition4,scan_out,8,0,1111,333.00,778.00,-7.0,771.12,68.35,8,scanrep_39_1/A,output2502/A
FF,func,extracted,u_partition5,scan_out,8,0,1111,333.00,778.00,-7.0,644.27,132.21,8,scanrep_47_1/A,scanrep_41_1/A
FF,func,extracted,u_partition6,scan_out,8,0,1111,333.00,778.00,-7.0,551.6,212.07,8,scanrep_55_1/A,scanrep_50_1/A
FF,func,extracted,u_partition7,scan_out,8,0,1111,333.00,778.00,-7.0,391.68,332.76,8,scanrep_63_1/A,scanrep_56_1/A
FF,shift,extracted,u_partition0,spine_out,223,0,10000,9222.00,778.00,-7.0,9393.97,128.73,223,u_apb_target/place18579/A,u_apb_target/gen_port[0].u_cfg_rsp_stage/place18559/A
FF,shift,extracted,u_partition1,spine_out,223,0,10000,9222.00,778.00,-7.0,9560.95,18.42,223,u_apb_target/_1165_/A3,u_apb_target/gen_port[1].u_cfg_rsp_stage/_151_/B
FF,shift,extracted,u_partition2,spine_out,223,0,10000,9222.00,778.00,-7.0,9678.1,17.08,223,u_router/gen_side[1].u_walk_rsp_stage/_772_/A,u_apb_target/gen_port[2].u_cfg_rsp_stage/_189_/B
FF,shift,extracted,u_partition3,spine_out,223,0,10000,9222.00,778.00,-7.0,9549.68,105.81,223,u_router/place17386/A,u_apb_target/gen_port[3].u_cfg_rsp_stage/place17920/A
FF,shift,extracted,u_partition4,spine_out,223,0,10000,9222.00,778.00,-7.0,9387.58,132.77,223,u_apb_target/place17384/A,u_apb_target/gen_port[4].u_cfg_rsp_stage/place17335/A
FF,shift,extracted,u_partition5,spine_out,223,0,10000,9222.00,778.00,-7.0,9532.85,22.16,223,u_apb_target/place16840/A,u_apb_target/gen_port[5].u_cfg_rsp_stage/_151_/B
FF,shift,extracted,u_partition6,spine_out,223,0,10000,9222.00,778.00,-7.0,9687.37,16.1,223,u_apb_target/_1176_/D,u_apb_target/gen_port[6].u_cfg_rsp_stage/_214_/B
FF,shift,extracted,u_partition7,spine_out,223,0,10000,9222.00,778.00,-7.0,9599.06,125.0,223,u_apb_target/place16653/A,u_apb_target/gen_port[7].u_cfg_rsp_stage/place16645/A
FF,shift,extracted,u_partition0,spine_in,201,0,10000,9222.00,778.00,25.0,9447.91,138.54,190,u_partition0/hold9791/A,u_partition0/hold6804/A
FF,shift,extracted,u_partition1,spine_in,201,0,10000,9222.00,778.00,25.0,9546.01,49.07,190,u_partition1/input693/A,u_partition1/hold6790/A
FF,shift,extracted,u_partition2,spine_in,201,0,10000,9222.00,778.00,25.0,9560.32,57.06,190,u_partition2/input584/A,u_partition2/hold7288/A
FF,shift,extracted,u_partition3,spine_in,201,0,10000,9222.00,778.00,25.0,9414.87,142.93,190,u_partition3/input584/A,u_partition3/hold10042/A
FF,shift,extracted,u_partition4,spine_in,201,0,10000,9222.00,778.00,25.0,9441.69,134.33,190,u_partition4/hold10042/A,u_partition4/hold6804/A
FF,shift,extracted,u_partition5,spine_in,201,0,10000,9222.00,778.00,25.0,9542.28,36.9,190,u_partition5/input693/A,u_partition5/hold9708/A
FF,shift,extracted,u_partition6,spine_in,201,0,10000,9222.00,778.00,25.0,9498.39,52.72,190,u_partition6/input584/A,u_partition6/input746/A
FF,shift,extracted,u_partition7,spine_in,201,0,10000,9222.00,778.00,25.0,9424.7,147.31,190,u_partition7/input483/A,u_partition7/hold10015/A
FF,shift,extracted,u_partition0,rp_in,130,0,10000,9238.00,762.00,6.0,9056.62,7.62,106,u_partition0/hold10147/A,u_partition0/hold10147/A
FF,shift,extracted,u_partition1,rp_in,130,0,10000,9238.00,762.00,6.0,9058.58,5.25,106,u_partition1/hold10147/A,u_partition1/hold10147/A
FF,shift,extracted,u_partition2,rp_in,130,0,10000,9238.00,762.00,6.0,9050.97,14.48,106,u_partition2/hold10147/A,u_partition2/hold10147/A
FF,shift,extracted,u_partition3,rp_in,130,0,10000,9238.00,762.00,6.0,9049.54,16.52,106,u_partition3/hold10147/A,u_partition3/hold10147/A
FF,shift,extracted,u_partition4,rp_in,130,0,10000,9238.00,762.00,6.0,9055.88,8.47,106,u_partition4/hold10147/A,u_partition4/hold10147/A
FF,shift,extracted,u_partition5,rp_in,130,0,10000,9238.00,762.00,6.0,9056.02,7.54,106,u_partition5/hold10147/A,u_partition5/hold10147/A
FF,shift,extracted,u_partition6,rp_in,130,0,10000,9238.00,762.00,6.0,9051.5,14.01,106,u_partition6/hold10147/A,u_partition6/hold10147/A
FF,shift,extracted,u_partition7,rp_in,130,0,10000,9238.00,762.00,6.0,9050.55,15.64,106,u_partition7/hold10147/A,u_partition7/hold10147/A
FF,shift,extracted,u_partition0,rp_out,130,0,10000,9238.00,762.00,16.0,9116.64,66.73,66,output1954/A,output1963/A
FF,shift,extracted,u_partition1,rp_out,130,0,10000,9238.00,762.00,16.0,9117.45,66.33,66,output2017/A,output2057/A
FF,shift,extracted,u_partition2,rp_out,130,0,10000,9238.00,762.00,16.0,9124.71,60.7,66,output2086/A,output2103/A
FF,shift,extracted,u_partition3,rp_out,130,0,10000,9238.00,762.00,16.0,9125.8,58.11,66,output2152/A,output2189/A
FF,shift,extracted,u_partition4,rp_out,130,0,10000,9238.00,762.00,16.0,9119.5,66.72,66,output2215/A,output2231/A
FF,shift,extracted,u_partition5,rp_out,130,0,10000,9238.00,762.00,16.0,9118.26,67.63,66,output2284/A,output2302/A
FF,shift,extracted,u_partition6,rp_out,130,0,10000,9238.00,762.00,16.0,9127.09,60.59,66,output2350/A,output2387/A
FF,shift,extracted,u_partition7,rp_out,130,0,10000,9238.00,762.00,16.0,9127.14,59.16,66,output2416/A,output2429/A
FF,shift,extracted,u_partition0,scan_en_in,1,0,10000,3000.00,7000.00,25.0,8374.57,194.2,1,u_partition0/hold7116/A,u_partition0/hold7116/A
FF,shift,extracted,u_partition1,scan_en_in,1,0,10000,3000.00,7000.00,25.0,8242.43,302.0,1,u_partition1/hold7116/A,u_partition1/hold7116/A
FF,shift,extracted,u_partition2,scan_en_in,1,0,10000,3000.00,7000.00,25.0,8090.76,425.93,1,u_partition2/hold7116/A,u_partition2/hold7116/A
FF,shift,extracted,u_partition3,scan_en_in,1,0,10000,3000.00,7000.00,25.0,7878.83,602.48,1,u_partition3/hold7116/A,u_partition3/hold7116/A
FF,shift,extracted,u_partition4,scan_en_in,1,0,10000,3000.00,7000.00,25.0,8405.35,168.98,1,u_partition4/hold7116/A,u_partition4/hold7116/A
FF,shift,extracted,u_partition5,scan_en_in,1,0,10000,3000.00,7000.00,25.0,8230.26,310.59,1,u_partition5/hold7116/A,u_partition5/hold7116/A
FF,shift,extracted,u_partition6,scan_en_in,1,0,10000,3000.00,7000.00,25.0,8075.47,439.39,1,u_partition6/hold7116/A,u_partition6/hold7116/A
FF,shift,extracted,u_partition7,scan_en_in,1,0,10000,3000.00,7000.00,25.0,7913.07,573.72,1,u_partition7/hold7116/A,u_partition7/hold7116/A
FF,shift,extracted,u_partition0,scan_in,8,0,10000,3000.00,7000.00,25.0,8744.22,12.07,8,u_partition0/hold8864/A,u_partition0/hold9491/A
FF,shift,extracted,u_partition1,scan_in,8,0,10000,3000.00,7000.00,25.0,8561.95,73.78,8,u_partition1/hold9824/A,u_partition1/hold9966/A
FF,shift,extracted,u_partition2,scan_in,8,0,10000,3000.00,7000.00,25.0,8411.69,206.66,8,u_partition2/hold10128/A,u_partition2/hold9966/A
FF,shift,extracted,u_partition3,scan_in,8,0,10000,3000.00,7000.00,25.0,8338.05,296.57,8,u_partition3/hold10128/A,u_partition3/hold9491/A
FF,shift,extracted,u_partition4,scan_in,8,0,10000,3000.00,7000.00,25.0,8760.99,9.01,8,u_partition4/hold10128/A,u_partition4/hold9490/A
FF,shift,extracted,u_partition5,scan_in,8,0,10000,3000.00,7000.00,25.0,8466.71,68.04,8,u_partition5/hold9824/A,u_partition5/hold9490/A
FF,shift,extracted,u_partition6,scan_in,8,0,10000,3000.00,7000.00,25.0,8448.1,205.23,8,u_partition6/hold10128/A,u_partition6/hold9490/A
FF,shift,extracted,u_partition7,scan_in,8,0,10000,3000.00,7000.00,25.0,8306.98,316.06,8,u_partition7/hold10128/A,u_partition7/hold9490/A
FF,shift,extracted,u_partition0,scan_out,8,0,10000,3000.00,7000.00,-7.0,8760.01,59.14,8,scanrep_7_1/A,output2487/A
FF,shift,extracted,u_partition1,scan_out,8,0,10000,3000.00,7000.00,-7.0,8668.04,141.07,8,scanrep_15_1/A,scanrep_8_1/A
FF,shift,extracted,u_partition2,scan_out,8,0,10000,3000.00,7000.00,-7.0,8565.81,220.42,8,scanrep_23_1/A,scanrep_19_1/A
FF,shift,extracted,u_partition3,scan_out,8,0,10000,3000.00,7000.00,-7.0,8460.64,302.65,8,scanrep_30_1/A,scanrep_27_1/A
FF,shift,extracted,u_partition4,scan_out,8,0,10000,3000.00,7000.00,-7.0,8771.22,68.35,8,scanrep_39_1/A,output2502/A
FF,shift,extracted,u_partition5,scan_out,8,0,10000,3000.00,7000.00,-7.0,8644.37,132.21,8,scanrep_47_1/A,scanrep_41_1/A
FF,shift,extracted,u_partition6,scan_out,8,0,10000,3000.00,7000.00,-7.0,8551.7,212.07,8,scanrep_55_1/A,scanrep_50_1/A
FF,shift,extracted,u_partition7,scan_out,8,0,10000,3000.00,7000.00,-7.0,8391.78,332.76,8,scanrep_63_1/A,scanrep_56_1/A
