corner,mode,parasitics,instance,group,ports,ports_without_budget,period_ps,partition_share_ps,top_share_ps,hold_budget_ps,worst_setup_slack_ps,worst_hold_slack_ps,ports_with_paths,worst_setup_pin,worst_hold_pin
SS,func,extracted,u_partition0,spine_out,223,0,1111,333.00,778.00,-7.0,222.0,269.37,223,u_apb_target/place18554/A,u_apb_target/gen_port[0].u_cfg_rsp_stage/place18538/A
SS,func,extracted,u_partition1,spine_out,223,0,1111,333.00,778.00,-7.0,461.02,94.37,223,u_apb_target/_1165_/A3,u_apb_target/gen_port[1].u_cfg_rsp_stage/_195_/B
SS,func,extracted,u_partition2,spine_out,223,0,1111,333.00,778.00,-7.0,548.72,42.12,223,u_router/gen_side[1].u_walk_rsp_stage/_772_/A,u_arbiter/gen_port[2].u_walk_req_stage/_490_/B
SS,func,extracted,u_partition3,spine_out,223,0,1111,333.00,778.00,-7.0,333.33,243.11,223,u_router/place17324/A,u_apb_target/gen_port[3].u_cfg_rsp_stage/place17881/A
SS,func,extracted,u_partition4,spine_out,223,0,1111,333.00,778.00,-7.0,160.62,267.83,223,u_router/place16783/A,u_apb_target/gen_port[4].u_cfg_rsp_stage/place17302/A
SS,func,extracted,u_partition5,spine_out,223,0,1111,333.00,778.00,-7.0,424.7,87.32,223,u_apb_target/place16780/A,u_apb_target/gen_port[5].u_cfg_rsp_stage/_165_/B
SS,func,extracted,u_partition6,spine_out,223,0,1111,333.00,778.00,-7.0,540.68,49.52,223,u_router/gen_side[1].u_walk_rsp_stage/_573_/B1,u_arbiter/gen_port[6].u_walk_req_stage/_567_/B
SS,func,extracted,u_partition7,spine_out,223,0,1111,333.00,778.00,-7.0,361.76,212.01,223,u_router/place16123/A,u_apb_target/gen_port[7].u_cfg_rsp_stage/place16565/A
SS,func,extracted,u_partition0,spine_in,201,0,1111,333.00,778.00,25.0,260.44,221.94,190,u_partition0/input693/A,u_partition0/hold9044/A
SS,func,extracted,u_partition1,spine_in,201,0,1111,333.00,778.00,25.0,446.77,95.69,190,u_partition1/input693/A,u_partition1/hold9036/A
SS,func,extracted,u_partition2,spine_in,201,0,1111,333.00,778.00,25.0,275.92,92.96,190,u_partition2/input584/A,u_partition2/hold6914/A
SS,func,extracted,u_partition3,spine_in,201,0,1111,333.00,778.00,25.0,245.0,199.53,190,u_partition3/input693/A,u_partition3/hold7138/A
SS,func,extracted,u_partition4,spine_in,201,0,1111,333.00,778.00,25.0,161.17,219.75,190,u_partition4/input693/A,u_partition4/hold9044/A
SS,func,extracted,u_partition5,spine_in,201,0,1111,333.00,778.00,25.0,329.99,78.57,190,u_partition5/input693/A,u_partition5/hold9060/A
SS,func,extracted,u_partition6,spine_in,201,0,1111,333.00,778.00,25.0,317.34,83.73,190,u_partition6/input584/A,u_partition6/hold7187/A
SS,func,extracted,u_partition7,spine_in,201,0,1111,333.00,778.00,25.0,164.37,195.63,190,u_partition7/input584/A,u_partition7/hold7138/A
SS,func,extracted,u_partition0,rp_in,130,0,1111,349.00,762.00,6.0,11.27,45.42,106,u_partition0/input585/A,u_partition0/input585/A
SS,func,extracted,u_partition1,rp_in,130,0,1111,349.00,762.00,6.0,5.59,49.83,106,u_partition1/input585/A,u_partition1/input677/A
SS,func,extracted,u_partition2,rp_in,130,0,1111,349.00,762.00,6.0,2.22,51.88,106,u_partition2/input585/A,u_partition2/input671/A
SS,func,extracted,u_partition3,rp_in,130,0,1111,349.00,762.00,6.0,13.62,39.89,106,u_partition3/input585/A,u_partition3/input643/A
SS,func,extracted,u_partition4,rp_in,130,0,1111,349.00,762.00,6.0,11.77,44.96,106,u_partition4/input585/A,u_partition4/input585/A
SS,func,extracted,u_partition5,rp_in,130,0,1111,349.00,762.00,6.0,8.38,48.29,106,u_partition5/input585/A,u_partition5/input672/A
SS,func,extracted,u_partition6,rp_in,130,0,1111,349.00,762.00,6.0,8.83,48.26,106,u_partition6/input585/A,u_partition6/input585/A
SS,func,extracted,u_partition7,rp_in,130,0,1111,349.00,762.00,6.0,12.34,36.38,106,u_partition7/input585/A,u_partition7/input672/A
SS,func,extracted,u_partition0,rp_out,130,0,1111,349.00,762.00,16.0,72.82,107.4,66,output2004/A,output2010/A
SS,func,extracted,u_partition1,rp_out,130,0,1111,349.00,762.00,16.0,85.69,99.38,66,output2070/A,output2047/A
SS,func,extracted,u_partition2,rp_out,130,0,1111,349.00,762.00,16.0,82.94,101.61,66,output2136/A,output2085/A
SS,func,extracted,u_partition3,rp_out,130,0,1111,349.00,762.00,16.0,80.98,108.97,66,output2202/A,output2190/A
SS,func,extracted,u_partition4,rp_out,130,0,1111,349.00,762.00,16.0,80.24,103.19,66,output2268/A,output2245/A
SS,func,extracted,u_partition5,rp_out,130,0,1111,349.00,762.00,16.0,79.23,103.38,66,output2334/A,output2283/A
SS,func,extracted,u_partition6,rp_out,130,0,1111,349.00,762.00,16.0,86.85,103.29,66,output2400/A,output2377/A
SS,func,extracted,u_partition7,rp_out,130,0,1111,349.00,762.00,16.0,77.88,111.36,66,output2466/A,output2454/A
SS,func,extracted,u_partition0,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
SS,func,extracted,u_partition1,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
SS,func,extracted,u_partition2,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
SS,func,extracted,u_partition3,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
SS,func,extracted,u_partition4,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
SS,func,extracted,u_partition5,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
SS,func,extracted,u_partition6,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
SS,func,extracted,u_partition7,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
SS,func,extracted,u_partition0,scan_in,8,0,1111,333.00,778.00,25.0,637.93,35.08,8,u_partition0/hold8692/A,u_partition0/hold8632/A
SS,func,extracted,u_partition1,scan_in,8,0,1111,333.00,778.00,25.0,437.95,104.21,8,u_partition1/hold7713/A,u_partition1/hold8549/A
SS,func,extracted,u_partition2,scan_in,8,0,1111,333.00,778.00,25.0,246.69,224.18,8,u_partition2/hold8692/A,u_partition2/hold8942/A
SS,func,extracted,u_partition3,scan_in,8,0,1111,333.00,778.00,25.0,120.34,436.19,8,u_partition3/hold8692/A,u_partition3/hold9058/A
SS,func,extracted,u_partition4,scan_in,8,0,1111,333.00,778.00,25.0,683.09,35.99,8,u_partition4/hold7713/A,u_partition4/hold9052/A
SS,func,extracted,u_partition5,scan_in,8,0,1111,333.00,778.00,25.0,291.42,104.98,8,u_partition5/hold8692/A,u_partition5/hold8942/A
SS,func,extracted,u_partition6,scan_in,8,0,1111,333.00,778.00,25.0,250.34,250.15,8,u_partition6/hold7713/A,u_partition6/hold8942/A
SS,func,extracted,u_partition7,scan_in,8,0,1111,333.00,778.00,25.0,97.43,438.21,8,u_partition7/hold8692/A,u_partition7/hold8942/A
SS,func,extracted,u_partition0,scan_out,8,0,1111,333.00,778.00,-7.0,666.98,133.6,8,output2536/A,output2487/A
SS,func,extracted,u_partition1,scan_out,8,0,1111,333.00,778.00,-7.0,500.93,250.97,8,scanrep_14_1/A,scanrep_8_1/A
SS,func,extracted,u_partition2,scan_out,8,0,1111,333.00,778.00,-7.0,378.79,360.37,8,scanrep_22_1/A,scanrep_17_1/A
SS,func,extracted,u_partition3,scan_out,8,0,1111,333.00,778.00,-7.0,270.01,465.18,8,scanrep_30_1/A,scanrep_25_1/A
SS,func,extracted,u_partition4,scan_out,8,0,1111,333.00,778.00,-7.0,661.07,141.56,8,scanrep_38_1/A,output2501/A
SS,func,extracted,u_partition5,scan_out,8,0,1111,333.00,778.00,-7.0,522.99,237.04,8,scanrep_46_1/A,scanrep_41_1/A
SS,func,extracted,u_partition6,scan_out,8,0,1111,333.00,778.00,-7.0,352.2,347.98,8,scanrep_54_1/A,scanrep_48_1/A
SS,func,extracted,u_partition7,scan_out,8,0,1111,333.00,778.00,-7.0,208.96,510.73,8,scanrep_62_1/A,scanrep_56_1/A
SS,shift,extracted,u_partition0,spine_out,223,0,10000,9222.00,778.00,-7.0,9111.0,269.37,223,u_apb_target/place18554/A,u_apb_target/gen_port[0].u_cfg_rsp_stage/place18538/A
SS,shift,extracted,u_partition1,spine_out,223,0,10000,9222.00,778.00,-7.0,9350.02,94.37,223,u_apb_target/_1165_/A3,u_apb_target/gen_port[1].u_cfg_rsp_stage/_195_/B
SS,shift,extracted,u_partition2,spine_out,223,0,10000,9222.00,778.00,-7.0,9437.72,42.12,223,u_router/gen_side[1].u_walk_rsp_stage/_772_/A,u_arbiter/gen_port[2].u_walk_req_stage/_490_/B
SS,shift,extracted,u_partition3,spine_out,223,0,10000,9222.00,778.00,-7.0,9222.33,243.11,223,u_router/place17324/A,u_apb_target/gen_port[3].u_cfg_rsp_stage/place17881/A
SS,shift,extracted,u_partition4,spine_out,223,0,10000,9222.00,778.00,-7.0,9049.61,267.83,223,u_router/place16783/A,u_apb_target/gen_port[4].u_cfg_rsp_stage/place17302/A
SS,shift,extracted,u_partition5,spine_out,223,0,10000,9222.00,778.00,-7.0,9313.7,87.32,223,u_apb_target/place16780/A,u_apb_target/gen_port[5].u_cfg_rsp_stage/_165_/B
SS,shift,extracted,u_partition6,spine_out,223,0,10000,9222.00,778.00,-7.0,9429.68,49.52,223,u_router/gen_side[1].u_walk_rsp_stage/_573_/B1,u_arbiter/gen_port[6].u_walk_req_stage/_567_/B
SS,shift,extracted,u_partition7,spine_out,223,0,10000,9222.00,778.00,-7.0,9250.76,212.01,223,u_router/place16123/A,u_apb_target/gen_port[7].u_cfg_rsp_stage/place16565/A
SS,shift,extracted,u_partition0,spine_in,201,0,10000,9222.00,778.00,25.0,9149.44,221.94,190,u_partition0/input693/A,u_partition0/hold9044/A
SS,shift,extracted,u_partition1,spine_in,201,0,10000,9222.00,778.00,25.0,9335.77,95.69,190,u_partition1/input693/A,u_partition1/hold9036/A
SS,shift,extracted,u_partition2,spine_in,201,0,10000,9222.00,778.00,25.0,9164.92,92.96,190,u_partition2/input584/A,u_partition2/hold6914/A
SS,shift,extracted,u_partition3,spine_in,201,0,10000,9222.00,778.00,25.0,9134.01,199.53,190,u_partition3/input693/A,u_partition3/hold7138/A
SS,shift,extracted,u_partition4,spine_in,201,0,10000,9222.00,778.00,25.0,9050.17,219.75,190,u_partition4/input693/A,u_partition4/hold9044/A
SS,shift,extracted,u_partition5,spine_in,201,0,10000,9222.00,778.00,25.0,9218.99,78.57,190,u_partition5/input693/A,u_partition5/hold9060/A
SS,shift,extracted,u_partition6,spine_in,201,0,10000,9222.00,778.00,25.0,9206.34,83.73,190,u_partition6/input584/A,u_partition6/hold7187/A
SS,shift,extracted,u_partition7,spine_in,201,0,10000,9222.00,778.00,25.0,9053.37,195.63,190,u_partition7/input584/A,u_partition7/hold7138/A
SS,shift,extracted,u_partition0,rp_in,130,0,10000,9238.00,762.00,6.0,8900.27,45.42,106,u_partition0/input585/A,u_partition0/input585/A
SS,shift,extracted,u_partition1,rp_in,130,0,10000,9238.00,762.00,6.0,8894.59,49.83,106,u_partition1/input585/A,u_partition1/input677/A
SS,shift,extracted,u_partition2,rp_in,130,0,10000,9238.00,762.00,6.0,8891.22,51.88,106,u_partition2/input585/A,u_partition2/input671/A
SS,shift,extracted,u_partition3,rp_in,130,0,10000,9238.00,762.00,6.0,8902.62,39.89,106,u_partition3/input585/A,u_partition3/input643/A
SS,shift,extracted,u_partition4,rp_in,130,0,10000,9238.00,762.00,6.0,8900.77,44.96,106,u_partition4/input585/A,u_partition4/input585/A
SS,shift,extracted,u_partition5,rp_in,130,0,10000,9238.00,762.00,6.0,8897.38,48.29,106,u_partition5/input585/A,u_partition5/input672/A
SS,shift,extracted,u_partition6,rp_in,130,0,10000,9238.00,762.00,6.0,8897.83,48.26,106,u_partition6/input585/A,u_partition6/input585/A
SS,shift,extracted,u_partition7,rp_in,130,0,10000,9238.00,762.00,6.0,8901.34,36.38,106,u_partition7/input585/A,u_partition7/input672/A
SS,shift,extracted,u_partition0,rp_out,130,0,10000,9238.00,762.00,16.0,8961.82,107.4,66,output2004/A,output2010/A
SS,shift,extracted,u_partition1,rp_out,130,0,10000,9238.00,762.00,16.0,8974.69,99.38,66,output2070/A,output2047/A
SS,shift,extracted,u_partition2,rp_out,130,0,10000,9238.00,762.00,16.0,8971.94,101.61,66,output2136/A,output2085/A
SS,shift,extracted,u_partition3,rp_out,130,0,10000,9238.00,762.00,16.0,8969.98,108.97,66,output2202/A,output2190/A
SS,shift,extracted,u_partition4,rp_out,130,0,10000,9238.00,762.00,16.0,8969.24,103.19,66,output2268/A,output2245/A
SS,shift,extracted,u_partition5,rp_out,130,0,10000,9238.00,762.00,16.0,8968.23,103.38,66,output2334/A,output2283/A
SS,shift,extracted,u_partition6,rp_out,130,0,10000,9238.00,762.00,16.0,8975.85,103.29,66,output2400/A,output2377/A
SS,shift,extracted,u_partition7,rp_out,130,0,10000,9238.00,762.00,16.0,8966.88,111.36,66,output2466/A,output2454/A
SS,shift,extracted,u_partition0,scan_en_in,1,0,10000,3000.00,7000.00,25.0,7874.8,329.7,1,u_partition0/hold8904/A,u_partition0/hold8904/A
SS,shift,extracted,u_partition1,scan_en_in,1,0,10000,3000.00,7000.00,25.0,7584.76,569.08,1,u_partition1/hold8904/A,u_partition1/hold8904/A
SS,shift,extracted,u_partition2,scan_en_in,1,0,10000,3000.00,7000.00,25.0,7469.77,689.79,1,u_partition2/hold8904/A,u_partition2/hold8904/A
SS,shift,extracted,u_partition3,scan_en_in,1,0,10000,3000.00,7000.00,25.0,7195.1,913.75,1,u_partition3/hold8904/A,u_partition3/hold8904/A
SS,shift,extracted,u_partition4,scan_en_in,1,0,10000,3000.00,7000.00,25.0,7927.9,281.67,1,u_partition4/hold8904/A,u_partition4/hold8904/A
SS,shift,extracted,u_partition5,scan_en_in,1,0,10000,3000.00,7000.00,25.0,7672.13,501.24,1,u_partition5/hold8904/A,u_partition5/hold8904/A
SS,shift,extracted,u_partition6,scan_en_in,1,0,10000,3000.00,7000.00,25.0,7415.25,717.27,1,u_partition6/hold8904/A,u_partition6/hold8904/A
SS,shift,extracted,u_partition7,scan_en_in,1,0,10000,3000.00,7000.00,25.0,7263.5,854.57,1,u_partition7/hold8904/A,u_partition7/hold8904/A
SS,shift,extracted,u_partition0,scan_in,8,0,10000,3000.00,7000.00,25.0,8638.03,35.08,8,u_partition0/hold8692/A,u_partition0/hold8632/A
SS,shift,extracted,u_partition1,scan_in,8,0,10000,3000.00,7000.00,25.0,8438.05,104.21,8,u_partition1/hold7713/A,u_partition1/hold8549/A
SS,shift,extracted,u_partition2,scan_in,8,0,10000,3000.00,7000.00,25.0,8246.79,224.18,8,u_partition2/hold8692/A,u_partition2/hold8942/A
SS,shift,extracted,u_partition3,scan_in,8,0,10000,3000.00,7000.00,25.0,8120.44,436.19,8,u_partition3/hold8692/A,u_partition3/hold9058/A
SS,shift,extracted,u_partition4,scan_in,8,0,10000,3000.00,7000.00,25.0,8683.19,35.99,8,u_partition4/hold7713/A,u_partition4/hold9052/A
SS,shift,extracted,u_partition5,scan_in,8,0,10000,3000.00,7000.00,25.0,8291.52,104.98,8,u_partition5/hold8692/A,u_partition5/hold8942/A
SS,shift,extracted,u_partition6,scan_in,8,0,10000,3000.00,7000.00,25.0,8250.44,250.15,8,u_partition6/hold7713/A,u_partition6/hold8942/A
SS,shift,extracted,u_partition7,scan_in,8,0,10000,3000.00,7000.00,25.0,8097.53,438.21,8,u_partition7/hold8692/A,u_partition7/hold8942/A
SS,shift,extracted,u_partition0,scan_out,8,0,10000,3000.00,7000.00,-7.0,8667.08,133.6,8,output2536/A,output2487/A
SS,shift,extracted,u_partition1,scan_out,8,0,10000,3000.00,7000.00,-7.0,8501.03,250.97,8,scanrep_14_1/A,scanrep_8_1/A
SS,shift,extracted,u_partition2,scan_out,8,0,10000,3000.00,7000.00,-7.0,8378.89,360.37,8,scanrep_22_1/A,scanrep_17_1/A
SS,shift,extracted,u_partition3,scan_out,8,0,10000,3000.00,7000.00,-7.0,8270.11,465.18,8,scanrep_30_1/A,scanrep_25_1/A
SS,shift,extracted,u_partition4,scan_out,8,0,10000,3000.00,7000.00,-7.0,8661.17,141.56,8,scanrep_38_1/A,output2501/A
SS,shift,extracted,u_partition5,scan_out,8,0,10000,3000.00,7000.00,-7.0,8523.09,237.04,8,scanrep_46_1/A,scanrep_41_1/A
SS,shift,extracted,u_partition6,scan_out,8,0,10000,3000.00,7000.00,-7.0,8352.3,347.98,8,scanrep_54_1/A,scanrep_48_1/A
SS,shift,extracted,u_partition7,scan_out,8,0,10000,3000.00,7000.00,-7.0,8209.06,510.73,8,scanrep_62_1/A,scanrep_56_1/A
FF,func,extracted,u_partition0,spine_out,223,0,1111,333.00,778.00,-7.0,535.7,150.2,223,u_apb_target/place18554/A,u_apb_target/gen_port[0].u_cfg_rsp_stage/place18542/A
FF,func,extracted,u_partition1,spine_out,223,0,1111,333.00,778.00,-7.0,690.15,45.07,223,u_apb_target/_1165_/A3,u_apb_target/gen_port[1].u_cfg_rsp_stage/_195_/B
FF,func,extracted,u_partition2,spine_out,223,0,1111,333.00,778.00,-7.0,751.41,17.67,223,u_router/gen_side[1].u_walk_rsp_stage/_772_/A,u_arbiter/gen_port[2].u_walk_req_stage/_432_/B
FF,func,extracted,u_partition3,spine_out,223,0,1111,333.00,778.00,-7.0,619.25,127.44,223,u_router/place17324/A,u_arbiter/gen_port[3].u_walk_req_stage/place17396/A
FF,func,extracted,u_partition4,spine_out,223,0,1111,333.00,778.00,-7.0,514.55,149.85,223,u_router/place16783/A,u_apb_target/gen_port[4].u_cfg_rsp_stage/place17302/A
FF,func,extracted,u_partition5,spine_out,223,0,1111,333.00,778.00,-7.0,685.31,40.82,223,u_apb_target/place16780/A,u_arbiter/gen_port[5].u_prq_req_stage/_521_/B
FF,func,extracted,u_partition6,spine_out,223,0,1111,333.00,778.00,-7.0,745.65,24.01,223,u_router/gen_side[1].u_walk_rsp_stage/_573_/B1,u_arbiter/gen_port[6].u_walk_req_stage/_412_/B
FF,func,extracted,u_partition7,spine_out,223,0,1111,333.00,778.00,-7.0,631.44,133.73,223,u_router/place16123/A,u_arbiter/gen_port[7].u_walk_req_stage/place16290/A
FF,func,extracted,u_partition0,spine_in,201,0,1111,333.00,778.00,25.0,548.33,134.57,190,u_partition0/hold9006/A,u_partition0/hold9044/A
FF,func,extracted,u_partition1,spine_in,201,0,1111,333.00,778.00,25.0,708.21,39.65,190,u_partition1/input483/A,u_partition1/hold9036/A
FF,func,extracted,u_partition2,spine_in,201,0,1111,333.00,778.00,25.0,597.48,38.16,190,u_partition2/input584/A,u_partition2/hold7051/A
FF,func,extracted,u_partition3,spine_in,201,0,1111,333.00,778.00,25.0,533.3,118.46,190,u_partition3/input547/A,u_partition3/hold7138/A
FF,func,extracted,u_partition4,spine_in,201,0,1111,333.00,778.00,25.0,496.33,132.41,190,u_partition4/input693/A,u_partition4/hold9044/A
FF,func,extracted,u_partition5,spine_in,201,0,1111,333.00,778.00,25.0,636.59,29.71,190,u_partition5/input693/A,u_partition5/hold9040/A
FF,func,extracted,u_partition6,spine_in,201,0,1111,333.00,778.00,25.0,591.05,31.38,190,u_partition6/input483/A,u_partition6/hold7187/A
FF,func,extracted,u_partition7,spine_in,201,0,1111,333.00,778.00,25.0,519.73,114.86,190,u_partition7/input584/A,u_partition7/hold7138/A
FF,func,extracted,u_partition0,rp_in,130,0,1111,349.00,762.00,6.0,151.65,9.07,106,u_partition0/input585/A,u_partition0/input585/A
FF,func,extracted,u_partition1,rp_in,130,0,1111,349.00,762.00,6.0,154.31,5.28,106,u_partition1/input585/A,u_partition1/input585/A
FF,func,extracted,u_partition2,rp_in,130,0,1111,349.00,762.00,6.0,150.48,9.67,106,u_partition2/input585/A,u_partition2/input585/A
FF,func,extracted,u_partition3,rp_in,130,0,1111,349.00,762.00,6.0,151.62,9.91,106,u_partition3/input585/A,u_partition3/input585/A
FF,func,extracted,u_partition4,rp_in,130,0,1111,349.00,762.00,6.0,151.92,8.83,106,u_partition4/input585/A,u_partition4/input585/A
FF,func,extracted,u_partition5,rp_in,130,0,1111,349.00,762.00,6.0,155.62,4.3,106,u_partition5/input585/A,u_partition5/input585/A
FF,func,extracted,u_partition6,rp_in,130,0,1111,349.00,762.00,6.0,154.98,5.45,106,u_partition6/input585/A,u_partition6/input585/A
FF,func,extracted,u_partition7,rp_in,130,0,1111,349.00,762.00,6.0,151.28,9.91,106,u_partition7/input585/A,u_partition7/input585/A
FF,func,extracted,u_partition0,rp_out,130,0,1111,349.00,762.00,16.0,206.73,52.49,66,output2004/A,output2011/A
FF,func,extracted,u_partition1,rp_out,130,0,1111,349.00,762.00,16.0,207.26,54.61,66,output2070/A,output2047/A
FF,func,extracted,u_partition2,rp_out,130,0,1111,349.00,762.00,16.0,207.79,53.24,66,output2136/A,output2084/A
FF,func,extracted,u_partition3,rp_out,130,0,1111,349.00,762.00,16.0,213.35,52.14,66,output2202/A,output2190/A
FF,func,extracted,u_partition4,rp_out,130,0,1111,349.00,762.00,16.0,210.94,50.88,66,output2268/A,output2245/A
FF,func,extracted,u_partition5,rp_out,130,0,1111,349.00,762.00,16.0,203.61,55.74,66,output2334/A,output2283/A
FF,func,extracted,u_partition6,rp_out,130,0,1111,349.00,762.00,16.0,209.45,55.17,66,output2400/A,output2348/A
FF,func,extracted,u_partition7,rp_out,130,0,1111,349.00,762.00,16.0,211.08,53.88,66,output2466/A,output2454/A
FF,func,extracted,u_partition0,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
FF,func,extracted,u_partition1,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
FF,func,extracted,u_partition2,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
FF,func,extracted,u_partition3,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
FF,func,extracted,u_partition4,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
FF,func,extracted,u_partition5,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
FF,func,extracted,u_partition6,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
FF,func,extracted,u_partition7,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
FF,func,extracted,u_partition0,scan_in,8,0,1111,333.00,778.00,25.0,752.57,15.46,8,u_partition0/hold8692/A,u_partition0/hold8549/A
FF,func,extracted,u_partition1,scan_in,8,0,1111,333.00,778.00,25.0,561.28,64.19,8,u_partition1/hold8238/A,u_partition1/hold8549/A
FF,func,extracted,u_partition2,scan_in,8,0,1111,333.00,778.00,25.0,453.16,150.48,8,u_partition2/hold8692/A,u_partition2/hold8942/A
FF,func,extracted,u_partition3,scan_in,8,0,1111,333.00,778.00,25.0,348.92,285.08,8,u_partition3/hold8692/A,u_partition3/hold9058/A
FF,func,extracted,u_partition4,scan_in,8,0,1111,333.00,778.00,25.0,779.8,10.87,8,u_partition4/hold8692/A,u_partition4/hold9052/A
FF,func,extracted,u_partition5,scan_in,8,0,1111,333.00,778.00,25.0,427.26,65.92,8,u_partition5/hold8692/A,u_partition5/hold8942/A
FF,func,extracted,u_partition6,scan_in,8,0,1111,333.00,778.00,25.0,429.85,170.32,8,u_partition6/hold7713/A,u_partition6/hold8942/A
FF,func,extracted,u_partition7,scan_in,8,0,1111,333.00,778.00,25.0,339.17,288.74,8,u_partition7/hold8692/A,u_partition7/hold8942/A
FF,func,extracted,u_partition0,scan_out,8,0,1111,333.00,778.00,-7.0,800.13,63.86,8,output2536/A,output2487/A
FF,func,extracted,u_partition1,scan_out,8,0,1111,333.00,778.00,-7.0,658.83,156.77,8,scanrep_14_1/A,scanrep_8_1/A
FF,func,extracted,u_partition2,scan_out,8,0,1111,333.00,778.00,-7.0,570.03,238.08,8,scanrep_22_1/A,scanrep_17_1/A
FF,func,extracted,u_partition3,scan_out,8,0,1111,333.00,778.00,-7.0,503.03,305.82,8,scanrep_30_1/A,scanrep_25_1/A
FF,func,extracted,u_partition4,scan_out,8,0,1111,333.00,778.00,-7.0,787.32,69.57,8,scanrep_38_1/A,output2501/A
FF,func,extracted,u_partition5,scan_out,8,0,1111,333.00,778.00,-7.0,676.87,147.06,8,scanrep_47_1/A,scanrep_41_1/A
FF,func,extracted,u_partition6,scan_out,8,0,1111,333.00,778.00,-7.0,548.98,225.01,8,scanrep_54_1/A,scanrep_48_1/A
FF,func,extracted,u_partition7,scan_out,8,0,1111,333.00,778.00,-7.0,430.91,344.18,8,scanrep_63_1/A,scanrep_56_1/A
FF,shift,extracted,u_partition0,spine_out,223,0,10000,9222.00,778.00,-7.0,9424.7,150.2,223,u_apb_target/place18554/A,u_apb_target/gen_port[0].u_cfg_rsp_stage/place18542/A
FF,shift,extracted,u_partition1,spine_out,223,0,10000,9222.00,778.00,-7.0,9579.15,45.07,223,u_apb_target/_1165_/A3,u_apb_target/gen_port[1].u_cfg_rsp_stage/_195_/B
FF,shift,extracted,u_partition2,spine_out,223,0,10000,9222.00,778.00,-7.0,9640.41,17.67,223,u_router/gen_side[1].u_walk_rsp_stage/_772_/A,u_arbiter/gen_port[2].u_walk_req_stage/_432_/B
FF,shift,extracted,u_partition3,spine_out,223,0,10000,9222.00,778.00,-7.0,9508.26,127.44,223,u_router/place17324/A,u_arbiter/gen_port[3].u_walk_req_stage/place17396/A
FF,shift,extracted,u_partition4,spine_out,223,0,10000,9222.00,778.00,-7.0,9403.55,149.85,223,u_router/place16783/A,u_apb_target/gen_port[4].u_cfg_rsp_stage/place17302/A
FF,shift,extracted,u_partition5,spine_out,223,0,10000,9222.00,778.00,-7.0,9574.3,40.82,223,u_apb_target/place16780/A,u_arbiter/gen_port[5].u_prq_req_stage/_521_/B
FF,shift,extracted,u_partition6,spine_out,223,0,10000,9222.00,778.00,-7.0,9634.65,24.01,223,u_router/gen_side[1].u_walk_rsp_stage/_573_/B1,u_arbiter/gen_port[6].u_walk_req_stage/_412_/B
FF,shift,extracted,u_partition7,spine_out,223,0,10000,9222.00,778.00,-7.0,9520.44,133.73,223,u_router/place16123/A,u_arbiter/gen_port[7].u_walk_req_stage/place16290/A
FF,shift,extracted,u_partition0,spine_in,201,0,10000,9222.00,778.00,25.0,9437.33,134.57,190,u_partition0/hold9006/A,u_partition0/hold9044/A
FF,shift,extracted,u_partition1,spine_in,201,0,10000,9222.00,778.00,25.0,9597.21,39.65,190,u_partition1/input483/A,u_partition1/hold9036/A
FF,shift,extracted,u_partition2,spine_in,201,0,10000,9222.00,778.00,25.0,9486.48,38.16,190,u_partition2/input584/A,u_partition2/hold7051/A
FF,shift,extracted,u_partition3,spine_in,201,0,10000,9222.00,778.00,25.0,9422.3,118.46,190,u_partition3/input547/A,u_partition3/hold7138/A
FF,shift,extracted,u_partition4,spine_in,201,0,10000,9222.00,778.00,25.0,9385.33,132.41,190,u_partition4/input693/A,u_partition4/hold9044/A
FF,shift,extracted,u_partition5,spine_in,201,0,10000,9222.00,778.00,25.0,9525.59,29.71,190,u_partition5/input693/A,u_partition5/hold9040/A
FF,shift,extracted,u_partition6,spine_in,201,0,10000,9222.00,778.00,25.0,9480.05,31.38,190,u_partition6/input483/A,u_partition6/hold7187/A
FF,shift,extracted,u_partition7,spine_in,201,0,10000,9222.00,778.00,25.0,9408.73,114.86,190,u_partition7/input584/A,u_partition7/hold7138/A
FF,shift,extracted,u_partition0,rp_in,130,0,10000,9238.00,762.00,6.0,9040.65,9.07,106,u_partition0/input585/A,u_partition0/input585/A
FF,shift,extracted,u_partition1,rp_in,130,0,10000,9238.00,762.00,6.0,9043.31,5.28,106,u_partition1/input585/A,u_partition1/input585/A
FF,shift,extracted,u_partition2,rp_in,130,0,10000,9238.00,762.00,6.0,9039.48,9.67,106,u_partition2/input585/A,u_partition2/input585/A
FF,shift,extracted,u_partition3,rp_in,130,0,10000,9238.00,762.00,6.0,9040.62,9.91,106,u_partition3/input585/A,u_partition3/input585/A
FF,shift,extracted,u_partition4,rp_in,130,0,10000,9238.00,762.00,6.0,9040.92,8.83,106,u_partition4/input585/A,u_partition4/input585/A
FF,shift,extracted,u_partition5,rp_in,130,0,10000,9238.00,762.00,6.0,9044.62,4.3,106,u_partition5/input585/A,u_partition5/input585/A
FF,shift,extracted,u_partition6,rp_in,130,0,10000,9238.00,762.00,6.0,9043.98,5.45,106,u_partition6/input585/A,u_partition6/input585/A
FF,shift,extracted,u_partition7,rp_in,130,0,10000,9238.00,762.00,6.0,9040.28,9.91,106,u_partition7/input585/A,u_partition7/input585/A
FF,shift,extracted,u_partition0,rp_out,130,0,10000,9238.00,762.00,16.0,9095.73,52.49,66,output2004/A,output2011/A
FF,shift,extracted,u_partition1,rp_out,130,0,10000,9238.00,762.00,16.0,9096.26,54.61,66,output2070/A,output2047/A
FF,shift,extracted,u_partition2,rp_out,130,0,10000,9238.00,762.00,16.0,9096.79,53.24,66,output2136/A,output2084/A
FF,shift,extracted,u_partition3,rp_out,130,0,10000,9238.00,762.00,16.0,9102.35,52.14,66,output2202/A,output2190/A
FF,shift,extracted,u_partition4,rp_out,130,0,10000,9238.00,762.00,16.0,9099.95,50.88,66,output2268/A,output2245/A
FF,shift,extracted,u_partition5,rp_out,130,0,10000,9238.00,762.00,16.0,9092.61,55.74,66,output2334/A,output2283/A
FF,shift,extracted,u_partition6,rp_out,130,0,10000,9238.00,762.00,16.0,9098.45,55.17,66,output2400/A,output2348/A
FF,shift,extracted,u_partition7,rp_out,130,0,10000,9238.00,762.00,16.0,9100.08,53.88,66,output2466/A,output2454/A
FF,shift,extracted,u_partition0,scan_en_in,1,0,10000,3000.00,7000.00,25.0,8285.31,194.65,1,u_partition0/hold8904/A,u_partition0/hold8904/A
FF,shift,extracted,u_partition1,scan_en_in,1,0,10000,3000.00,7000.00,25.0,8122.79,326.44,1,u_partition1/hold8904/A,u_partition1/hold8904/A
FF,shift,extracted,u_partition2,scan_en_in,1,0,10000,3000.00,7000.00,25.0,8002.45,420.74,1,u_partition2/hold8904/A,u_partition2/hold8904/A
FF,shift,extracted,u_partition3,scan_en_in,1,0,10000,3000.00,7000.00,25.0,7848.38,551.3,1,u_partition3/hold8904/A,u_partition3/hold8904/A
FF,shift,extracted,u_partition4,scan_en_in,1,0,10000,3000.00,7000.00,25.0,8319.77,166.16,1,u_partition4/hold8904/A,u_partition4/hold8904/A
FF,shift,extracted,u_partition5,scan_en_in,1,0,10000,3000.00,7000.00,25.0,8163.92,291.71,1,u_partition5/hold8904/A,u_partition5/hold8904/A
FF,shift,extracted,u_partition6,scan_en_in,1,0,10000,3000.00,7000.00,25.0,8005.57,421.56,1,u_partition6/hold8904/A,u_partition6/hold8904/A
FF,shift,extracted,u_partition7,scan_en_in,1,0,10000,3000.00,7000.00,25.0,7888.22,518.22,1,u_partition7/hold8904/A,u_partition7/hold8904/A
FF,shift,extracted,u_partition0,scan_in,8,0,10000,3000.00,7000.00,25.0,8752.67,15.46,8,u_partition0/hold8692/A,u_partition0/hold8549/A
FF,shift,extracted,u_partition1,scan_in,8,0,10000,3000.00,7000.00,25.0,8561.38,64.19,8,u_partition1/hold8238/A,u_partition1/hold8549/A
FF,shift,extracted,u_partition2,scan_in,8,0,10000,3000.00,7000.00,25.0,8453.26,150.48,8,u_partition2/hold8692/A,u_partition2/hold8942/A
FF,shift,extracted,u_partition3,scan_in,8,0,10000,3000.00,7000.00,25.0,8349.02,285.08,8,u_partition3/hold8692/A,u_partition3/hold9058/A
FF,shift,extracted,u_partition4,scan_in,8,0,10000,3000.00,7000.00,25.0,8779.9,10.87,8,u_partition4/hold8692/A,u_partition4/hold9052/A
FF,shift,extracted,u_partition5,scan_in,8,0,10000,3000.00,7000.00,25.0,8427.36,65.92,8,u_partition5/hold8692/A,u_partition5/hold8942/A
FF,shift,extracted,u_partition6,scan_in,8,0,10000,3000.00,7000.00,25.0,8429.95,170.32,8,u_partition6/hold7713/A,u_partition6/hold8942/A
FF,shift,extracted,u_partition7,scan_in,8,0,10000,3000.00,7000.00,25.0,8339.27,288.74,8,u_partition7/hold8692/A,u_partition7/hold8942/A
FF,shift,extracted,u_partition0,scan_out,8,0,10000,3000.00,7000.00,-7.0,8800.23,63.86,8,output2536/A,output2487/A
FF,shift,extracted,u_partition1,scan_out,8,0,10000,3000.00,7000.00,-7.0,8658.93,156.77,8,scanrep_14_1/A,scanrep_8_1/A
FF,shift,extracted,u_partition2,scan_out,8,0,10000,3000.00,7000.00,-7.0,8570.13,238.08,8,scanrep_22_1/A,scanrep_17_1/A
FF,shift,extracted,u_partition3,scan_out,8,0,10000,3000.00,7000.00,-7.0,8503.13,305.82,8,scanrep_30_1/A,scanrep_25_1/A
FF,shift,extracted,u_partition4,scan_out,8,0,10000,3000.00,7000.00,-7.0,8787.42,69.57,8,scanrep_38_1/A,output2501/A
FF,shift,extracted,u_partition5,scan_out,8,0,10000,3000.00,7000.00,-7.0,8676.97,147.06,8,scanrep_47_1/A,scanrep_41_1/A
FF,shift,extracted,u_partition6,scan_out,8,0,10000,3000.00,7000.00,-7.0,8549.08,225.01,8,scanrep_54_1/A,scanrep_48_1/A
FF,shift,extracted,u_partition7,scan_out,8,0,10000,3000.00,7000.00,-7.0,8431.01,344.18,8,scanrep_63_1/A,scanrep_56_1/A
