corner,mode,parasitics,instance,group,ports,ports_without_budget,period_ps,partition_share_ps,top_share_ps,hold_budget_ps,worst_setup_slack_ps,worst_hold_slack_ps,ports_with_paths,worst_setup_pin,worst_hold_pin
SS,func,extracted,u_partition0,spine_out,223,0,1111,333.00,778.00,-7.0,220.4,269.44,223,u_apb_target/place18554/A,u_apb_target/gen_port[0].u_cfg_rsp_stage/place18538/A
SS,func,extracted,u_partition1,spine_out,223,0,1111,333.00,778.00,-7.0,459.47,94.41,223,u_apb_target/_1165_/A3,u_apb_target/gen_port[1].u_cfg_rsp_stage/_195_/B
SS,func,extracted,u_partition2,spine_out,223,0,1111,333.00,778.00,-7.0,546.8,43.16,223,u_router/gen_side[1].u_walk_rsp_stage/_772_/A,u_arbiter/gen_port[2].u_walk_req_stage/_490_/B
SS,func,extracted,u_partition3,spine_out,223,0,1111,333.00,778.00,-7.0,331.41,243.09,223,u_router/place17324/A,u_apb_target/gen_port[3].u_cfg_rsp_stage/place17881/A
SS,func,extracted,u_partition4,spine_out,223,0,1111,333.00,778.00,-7.0,160.22,267.9,223,u_router/place16783/A,u_apb_target/gen_port[4].u_cfg_rsp_stage/place17302/A
SS,func,extracted,u_partition5,spine_out,223,0,1111,333.00,778.00,-7.0,423.16,87.38,223,u_apb_target/place16780/A,u_apb_target/gen_port[5].u_cfg_rsp_stage/_165_/B
SS,func,extracted,u_partition6,spine_out,223,0,1111,333.00,778.00,-7.0,538.77,50.6,223,u_router/gen_side[1].u_walk_rsp_stage/_573_/B1,u_arbiter/gen_port[6].u_walk_req_stage/_567_/B
SS,func,extracted,u_partition7,spine_out,223,0,1111,333.00,778.00,-7.0,359.84,211.97,223,u_router/place16123/A,u_apb_target/gen_port[7].u_cfg_rsp_stage/place16565/A
SS,func,extracted,u_partition0,spine_in,201,0,1111,333.00,778.00,25.0,260.22,222.13,190,u_partition0/input693/A,u_partition0/hold9044/A
SS,func,extracted,u_partition1,spine_in,201,0,1111,333.00,778.00,25.0,447.15,95.91,190,u_partition1/input693/A,u_partition1/hold9036/A
SS,func,extracted,u_partition2,spine_in,201,0,1111,333.00,778.00,25.0,278.03,92.98,190,u_partition2/input584/A,u_partition2/hold6914/A
SS,func,extracted,u_partition3,spine_in,201,0,1111,333.00,778.00,25.0,245.73,199.5,190,u_partition3/input693/A,u_partition3/hold7138/A
SS,func,extracted,u_partition4,spine_in,201,0,1111,333.00,778.00,25.0,161.58,219.94,190,u_partition4/input693/A,u_partition4/hold9044/A
SS,func,extracted,u_partition5,spine_in,201,0,1111,333.00,778.00,25.0,330.37,78.78,190,u_partition5/input693/A,u_partition5/hold9060/A
SS,func,extracted,u_partition6,spine_in,201,0,1111,333.00,778.00,25.0,318.07,83.75,190,u_partition6/input584/A,u_partition6/hold7187/A
SS,func,extracted,u_partition7,spine_in,201,0,1111,333.00,778.00,25.0,165.45,195.6,190,u_partition7/input584/A,u_partition7/hold7138/A
SS,func,extracted,u_partition0,rp_in,130,0,1111,349.00,762.00,6.0,11.79,46.21,106,u_partition0/input585/A,u_partition0/input585/A
SS,func,extracted,u_partition1,rp_in,130,0,1111,349.00,762.00,6.0,6.08,50.65,106,u_partition1/input585/A,u_partition1/input677/A
SS,func,extracted,u_partition2,rp_in,130,0,1111,349.00,762.00,6.0,3.05,52.34,106,u_partition2/input585/A,u_partition2/input671/A
SS,func,extracted,u_partition3,rp_in,130,0,1111,349.00,762.00,6.0,14.45,40.35,106,u_partition3/input585/A,u_partition3/input643/A
SS,func,extracted,u_partition4,rp_in,130,0,1111,349.00,762.00,6.0,12.3,45.76,106,u_partition4/input585/A,u_partition4/input585/A
SS,func,extracted,u_partition5,rp_in,130,0,1111,349.00,762.00,6.0,8.87,49.11,106,u_partition5/input585/A,u_partition5/input672/A
SS,func,extracted,u_partition6,rp_in,130,0,1111,349.00,762.00,6.0,9.66,48.71,106,u_partition6/input585/A,u_partition6/input585/A
SS,func,extracted,u_partition7,rp_in,130,0,1111,349.00,762.00,6.0,13.17,36.83,106,u_partition7/input585/A,u_partition7/input672/A
SS,func,extracted,u_partition0,rp_out,130,0,1111,349.00,762.00,16.0,72.3,106.62,66,output2004/A,output2010/A
SS,func,extracted,u_partition1,rp_out,130,0,1111,349.00,762.00,16.0,85.21,98.56,66,output2070/A,output2047/A
SS,func,extracted,u_partition2,rp_out,130,0,1111,349.00,762.00,16.0,82.09,101.13,66,output2136/A,output2085/A
SS,func,extracted,u_partition3,rp_out,130,0,1111,349.00,762.00,16.0,80.13,108.5,66,output2202/A,output2190/A
SS,func,extracted,u_partition4,rp_out,130,0,1111,349.00,762.00,16.0,79.73,102.4,66,output2268/A,output2245/A
SS,func,extracted,u_partition5,rp_out,130,0,1111,349.00,762.00,16.0,78.75,102.57,66,output2334/A,output2283/A
SS,func,extracted,u_partition6,rp_out,130,0,1111,349.00,762.00,16.0,85.99,102.81,66,output2400/A,output2377/A
SS,func,extracted,u_partition7,rp_out,130,0,1111,349.00,762.00,16.0,77.03,110.88,66,output2466/A,output2454/A
SS,func,extracted,u_partition0,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
SS,func,extracted,u_partition1,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
SS,func,extracted,u_partition2,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
SS,func,extracted,u_partition3,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
SS,func,extracted,u_partition4,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
SS,func,extracted,u_partition5,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
SS,func,extracted,u_partition6,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
SS,func,extracted,u_partition7,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
SS,func,extracted,u_partition0,scan_in,8,0,1111,333.00,778.00,25.0,638.45,35.87,8,u_partition0/hold8692/A,u_partition0/hold8632/A
SS,func,extracted,u_partition1,scan_in,8,0,1111,333.00,778.00,25.0,438.45,105.03,8,u_partition1/hold7713/A,u_partition1/hold8549/A
SS,func,extracted,u_partition2,scan_in,8,0,1111,333.00,778.00,25.0,247.52,224.64,8,u_partition2/hold8692/A,u_partition2/hold8942/A
SS,func,extracted,u_partition3,scan_in,8,0,1111,333.00,778.00,25.0,121.17,436.64,8,u_partition3/hold8692/A,u_partition3/hold9058/A
SS,func,extracted,u_partition4,scan_in,8,0,1111,333.00,778.00,25.0,683.61,36.78,8,u_partition4/hold7713/A,u_partition4/hold9052/A
SS,func,extracted,u_partition5,scan_in,8,0,1111,333.00,778.00,25.0,291.91,105.8,8,u_partition5/hold8692/A,u_partition5/hold8942/A
SS,func,extracted,u_partition6,scan_in,8,0,1111,333.00,778.00,25.0,251.17,250.6,8,u_partition6/hold7713/A,u_partition6/hold8942/A
SS,func,extracted,u_partition7,scan_in,8,0,1111,333.00,778.00,25.0,98.26,438.66,8,u_partition7/hold8692/A,u_partition7/hold8942/A
SS,func,extracted,u_partition0,scan_out,8,0,1111,333.00,778.00,-7.0,666.46,132.82,8,output2536/A,output2487/A
SS,func,extracted,u_partition1,scan_out,8,0,1111,333.00,778.00,-7.0,500.45,250.16,8,scanrep_14_1/A,scanrep_8_1/A
SS,func,extracted,u_partition2,scan_out,8,0,1111,333.00,778.00,-7.0,377.93,359.89,8,scanrep_22_1/A,scanrep_17_1/A
SS,func,extracted,u_partition3,scan_out,8,0,1111,333.00,778.00,-7.0,269.15,464.71,8,scanrep_30_1/A,scanrep_25_1/A
SS,func,extracted,u_partition4,scan_out,8,0,1111,333.00,778.00,-7.0,660.55,140.78,8,scanrep_38_1/A,output2501/A
SS,func,extracted,u_partition5,scan_out,8,0,1111,333.00,778.00,-7.0,522.51,236.22,8,scanrep_46_1/A,scanrep_41_1/A
SS,func,extracted,u_partition6,scan_out,8,0,1111,333.00,778.00,-7.0,351.34,347.5,8,scanrep_54_1/A,scanrep_48_1/A
SS,func,extracted,u_partition7,scan_out,8,0,1111,333.00,778.00,-7.0,208.1,510.26,8,scanrep_62_1/A,scanrep_56_1/A
SS,shift,extracted,u_partition0,spine_out,223,0,10000,9222.00,778.00,-7.0,9109.4,269.44,223,u_apb_target/place18554/A,u_apb_target/gen_port[0].u_cfg_rsp_stage/place18538/A
SS,shift,extracted,u_partition1,spine_out,223,0,10000,9222.00,778.00,-7.0,9348.47,94.41,223,u_apb_target/_1165_/A3,u_apb_target/gen_port[1].u_cfg_rsp_stage/_195_/B
SS,shift,extracted,u_partition2,spine_out,223,0,10000,9222.00,778.00,-7.0,9435.8,43.16,223,u_router/gen_side[1].u_walk_rsp_stage/_772_/A,u_arbiter/gen_port[2].u_walk_req_stage/_490_/B
SS,shift,extracted,u_partition3,spine_out,223,0,10000,9222.00,778.00,-7.0,9220.41,243.09,223,u_router/place17324/A,u_apb_target/gen_port[3].u_cfg_rsp_stage/place17881/A
SS,shift,extracted,u_partition4,spine_out,223,0,10000,9222.00,778.00,-7.0,9049.22,267.9,223,u_router/place16783/A,u_apb_target/gen_port[4].u_cfg_rsp_stage/place17302/A
SS,shift,extracted,u_partition5,spine_out,223,0,10000,9222.00,778.00,-7.0,9312.16,87.38,223,u_apb_target/place16780/A,u_apb_target/gen_port[5].u_cfg_rsp_stage/_165_/B
SS,shift,extracted,u_partition6,spine_out,223,0,10000,9222.00,778.00,-7.0,9427.77,50.6,223,u_router/gen_side[1].u_walk_rsp_stage/_573_/B1,u_arbiter/gen_port[6].u_walk_req_stage/_567_/B
SS,shift,extracted,u_partition7,spine_out,223,0,10000,9222.00,778.00,-7.0,9248.84,211.97,223,u_router/place16123/A,u_apb_target/gen_port[7].u_cfg_rsp_stage/place16565/A
SS,shift,extracted,u_partition0,spine_in,201,0,10000,9222.00,778.00,25.0,9149.22,222.13,190,u_partition0/input693/A,u_partition0/hold9044/A
SS,shift,extracted,u_partition1,spine_in,201,0,10000,9222.00,778.00,25.0,9336.15,95.91,190,u_partition1/input693/A,u_partition1/hold9036/A
SS,shift,extracted,u_partition2,spine_in,201,0,10000,9222.00,778.00,25.0,9167.03,92.98,190,u_partition2/input584/A,u_partition2/hold6914/A
SS,shift,extracted,u_partition3,spine_in,201,0,10000,9222.00,778.00,25.0,9134.73,199.5,190,u_partition3/input693/A,u_partition3/hold7138/A
SS,shift,extracted,u_partition4,spine_in,201,0,10000,9222.00,778.00,25.0,9050.58,219.94,190,u_partition4/input693/A,u_partition4/hold9044/A
SS,shift,extracted,u_partition5,spine_in,201,0,10000,9222.00,778.00,25.0,9219.37,78.78,190,u_partition5/input693/A,u_partition5/hold9060/A
SS,shift,extracted,u_partition6,spine_in,201,0,10000,9222.00,778.00,25.0,9207.07,83.75,190,u_partition6/input584/A,u_partition6/hold7187/A
SS,shift,extracted,u_partition7,spine_in,201,0,10000,9222.00,778.00,25.0,9054.45,195.6,190,u_partition7/input584/A,u_partition7/hold7138/A
SS,shift,extracted,u_partition0,rp_in,130,0,10000,9238.00,762.00,6.0,8900.79,46.21,106,u_partition0/input585/A,u_partition0/input585/A
SS,shift,extracted,u_partition1,rp_in,130,0,10000,9238.00,762.00,6.0,8895.08,50.65,106,u_partition1/input585/A,u_partition1/input677/A
SS,shift,extracted,u_partition2,rp_in,130,0,10000,9238.00,762.00,6.0,8892.05,52.34,106,u_partition2/input585/A,u_partition2/input671/A
SS,shift,extracted,u_partition3,rp_in,130,0,10000,9238.00,762.00,6.0,8903.45,40.35,106,u_partition3/input585/A,u_partition3/input643/A
SS,shift,extracted,u_partition4,rp_in,130,0,10000,9238.00,762.00,6.0,8901.3,45.76,106,u_partition4/input585/A,u_partition4/input585/A
SS,shift,extracted,u_partition5,rp_in,130,0,10000,9238.00,762.00,6.0,8897.87,49.11,106,u_partition5/input585/A,u_partition5/input672/A
SS,shift,extracted,u_partition6,rp_in,130,0,10000,9238.00,762.00,6.0,8898.66,48.71,106,u_partition6/input585/A,u_partition6/input585/A
SS,shift,extracted,u_partition7,rp_in,130,0,10000,9238.00,762.00,6.0,8902.17,36.83,106,u_partition7/input585/A,u_partition7/input672/A
SS,shift,extracted,u_partition0,rp_out,130,0,10000,9238.00,762.00,16.0,8961.3,106.62,66,output2004/A,output2010/A
SS,shift,extracted,u_partition1,rp_out,130,0,10000,9238.00,762.00,16.0,8974.21,98.56,66,output2070/A,output2047/A
SS,shift,extracted,u_partition2,rp_out,130,0,10000,9238.00,762.00,16.0,8971.09,101.13,66,output2136/A,output2085/A
SS,shift,extracted,u_partition3,rp_out,130,0,10000,9238.00,762.00,16.0,8969.13,108.5,66,output2202/A,output2190/A
SS,shift,extracted,u_partition4,rp_out,130,0,10000,9238.00,762.00,16.0,8968.72,102.4,66,output2268/A,output2245/A
SS,shift,extracted,u_partition5,rp_out,130,0,10000,9238.00,762.00,16.0,8967.75,102.57,66,output2334/A,output2283/A
SS,shift,extracted,u_partition6,rp_out,130,0,10000,9238.00,762.00,16.0,8974.99,102.81,66,output2400/A,output2377/A
SS,shift,extracted,u_partition7,rp_out,130,0,10000,9238.00,762.00,16.0,8966.03,110.88,66,output2466/A,output2454/A
SS,shift,extracted,u_partition0,scan_en_in,1,0,10000,3000.00,7000.00,25.0,7875.33,330.49,1,u_partition0/hold8904/A,u_partition0/hold8904/A
SS,shift,extracted,u_partition1,scan_en_in,1,0,10000,3000.00,7000.00,25.0,7585.25,569.91,1,u_partition1/hold8904/A,u_partition1/hold8904/A
SS,shift,extracted,u_partition2,scan_en_in,1,0,10000,3000.00,7000.00,25.0,7470.6,690.25,1,u_partition2/hold8904/A,u_partition2/hold8904/A
SS,shift,extracted,u_partition3,scan_en_in,1,0,10000,3000.00,7000.00,25.0,7195.93,914.2,1,u_partition3/hold8904/A,u_partition3/hold8904/A
SS,shift,extracted,u_partition4,scan_en_in,1,0,10000,3000.00,7000.00,25.0,7928.42,282.46,1,u_partition4/hold8904/A,u_partition4/hold8904/A
SS,shift,extracted,u_partition5,scan_en_in,1,0,10000,3000.00,7000.00,25.0,7672.62,502.06,1,u_partition5/hold8904/A,u_partition5/hold8904/A
SS,shift,extracted,u_partition6,scan_en_in,1,0,10000,3000.00,7000.00,25.0,7416.08,717.72,1,u_partition6/hold8904/A,u_partition6/hold8904/A
SS,shift,extracted,u_partition7,scan_en_in,1,0,10000,3000.00,7000.00,25.0,7264.34,855.02,1,u_partition7/hold8904/A,u_partition7/hold8904/A
SS,shift,extracted,u_partition0,scan_in,8,0,10000,3000.00,7000.00,25.0,8638.55,35.87,8,u_partition0/hold8692/A,u_partition0/hold8632/A
SS,shift,extracted,u_partition1,scan_in,8,0,10000,3000.00,7000.00,25.0,8438.55,105.03,8,u_partition1/hold7713/A,u_partition1/hold8549/A
SS,shift,extracted,u_partition2,scan_in,8,0,10000,3000.00,7000.00,25.0,8247.62,224.64,8,u_partition2/hold8692/A,u_partition2/hold8942/A
SS,shift,extracted,u_partition3,scan_in,8,0,10000,3000.00,7000.00,25.0,8121.27,436.64,8,u_partition3/hold8692/A,u_partition3/hold9058/A
SS,shift,extracted,u_partition4,scan_in,8,0,10000,3000.00,7000.00,25.0,8683.71,36.78,8,u_partition4/hold7713/A,u_partition4/hold9052/A
SS,shift,extracted,u_partition5,scan_in,8,0,10000,3000.00,7000.00,25.0,8292.01,105.8,8,u_partition5/hold8692/A,u_partition5/hold8942/A
SS,shift,extracted,u_partition6,scan_in,8,0,10000,3000.00,7000.00,25.0,8251.27,250.6,8,u_partition6/hold7713/A,u_partition6/hold8942/A
SS,shift,extracted,u_partition7,scan_in,8,0,10000,3000.00,7000.00,25.0,8098.36,438.66,8,u_partition7/hold8692/A,u_partition7/hold8942/A
SS,shift,extracted,u_partition0,scan_out,8,0,10000,3000.00,7000.00,-7.0,8666.56,132.82,8,output2536/A,output2487/A
SS,shift,extracted,u_partition1,scan_out,8,0,10000,3000.00,7000.00,-7.0,8500.55,250.16,8,scanrep_14_1/A,scanrep_8_1/A
SS,shift,extracted,u_partition2,scan_out,8,0,10000,3000.00,7000.00,-7.0,8378.04,359.89,8,scanrep_22_1/A,scanrep_17_1/A
SS,shift,extracted,u_partition3,scan_out,8,0,10000,3000.00,7000.00,-7.0,8269.25,464.71,8,scanrep_30_1/A,scanrep_25_1/A
SS,shift,extracted,u_partition4,scan_out,8,0,10000,3000.00,7000.00,-7.0,8660.65,140.78,8,scanrep_38_1/A,output2501/A
SS,shift,extracted,u_partition5,scan_out,8,0,10000,3000.00,7000.00,-7.0,8522.61,236.22,8,scanrep_46_1/A,scanrep_41_1/A
SS,shift,extracted,u_partition6,scan_out,8,0,10000,3000.00,7000.00,-7.0,8351.44,347.5,8,scanrep_54_1/A,scanrep_48_1/A
SS,shift,extracted,u_partition7,scan_out,8,0,10000,3000.00,7000.00,-7.0,8208.21,510.26,8,scanrep_62_1/A,scanrep_56_1/A
FF,func,extracted,u_partition0,spine_out,223,0,1111,333.00,778.00,-7.0,535.53,150.22,223,u_apb_target/place18554/A,u_apb_target/gen_port[0].u_cfg_rsp_stage/place18542/A
FF,func,extracted,u_partition1,spine_out,223,0,1111,333.00,778.00,-7.0,690.03,45.09,223,u_apb_target/_1165_/A3,u_apb_target/gen_port[1].u_cfg_rsp_stage/_195_/B
FF,func,extracted,u_partition2,spine_out,223,0,1111,333.00,778.00,-7.0,750.76,18.06,223,u_router/gen_side[1].u_walk_rsp_stage/_772_/A,u_arbiter/gen_port[2].u_walk_req_stage/_432_/B
FF,func,extracted,u_partition3,spine_out,223,0,1111,333.00,778.00,-7.0,618.3,128.39,223,u_router/place17324/A,u_arbiter/gen_port[3].u_walk_req_stage/place17396/A
FF,func,extracted,u_partition4,spine_out,223,0,1111,333.00,778.00,-7.0,514.37,149.91,223,u_router/place16783/A,u_apb_target/gen_port[4].u_cfg_rsp_stage/place17302/A
FF,func,extracted,u_partition5,spine_out,223,0,1111,333.00,778.00,-7.0,685.19,40.88,223,u_apb_target/place16780/A,u_arbiter/gen_port[5].u_prq_req_stage/_521_/B
FF,func,extracted,u_partition6,spine_out,223,0,1111,333.00,778.00,-7.0,744.7,24.43,223,u_router/gen_side[1].u_walk_rsp_stage/_573_/B1,u_arbiter/gen_port[6].u_walk_req_stage/_412_/B
FF,func,extracted,u_partition7,spine_out,223,0,1111,333.00,778.00,-7.0,630.49,134.77,223,u_router/place16123/A,u_arbiter/gen_port[7].u_walk_req_stage/place16290/A
FF,func,extracted,u_partition0,spine_in,201,0,1111,333.00,778.00,25.0,548.24,134.65,190,u_partition0/hold9006/A,u_partition0/hold9044/A
FF,func,extracted,u_partition1,spine_in,201,0,1111,333.00,778.00,25.0,708.39,39.75,190,u_partition1/input483/A,u_partition1/hold9036/A
FF,func,extracted,u_partition2,spine_in,201,0,1111,333.00,778.00,25.0,597.95,38.14,190,u_partition2/input584/A,u_partition2/hold7051/A
FF,func,extracted,u_partition3,spine_in,201,0,1111,333.00,778.00,25.0,533.28,118.44,190,u_partition3/input547/A,u_partition3/hold7138/A
FF,func,extracted,u_partition4,spine_in,201,0,1111,333.00,778.00,25.0,496.53,132.49,190,u_partition4/input693/A,u_partition4/hold9044/A
FF,func,extracted,u_partition5,spine_in,201,0,1111,333.00,778.00,25.0,636.76,29.82,190,u_partition5/input693/A,u_partition5/hold9040/A
FF,func,extracted,u_partition6,spine_in,201,0,1111,333.00,778.00,25.0,591.52,31.39,190,u_partition6/input483/A,u_partition6/hold7187/A
FF,func,extracted,u_partition7,spine_in,201,0,1111,333.00,778.00,25.0,520.15,114.84,190,u_partition7/input584/A,u_partition7/hold7138/A
FF,func,extracted,u_partition0,rp_in,130,0,1111,349.00,762.00,6.0,150.99,8.65,106,u_partition0/input585/A,u_partition0/input585/A
FF,func,extracted,u_partition1,rp_in,130,0,1111,349.00,762.00,6.0,153.63,4.9,106,u_partition1/input585/A,u_partition1/input585/A
FF,func,extracted,u_partition2,rp_in,130,0,1111,349.00,762.00,6.0,150.08,8.97,106,u_partition2/input585/A,u_partition2/input585/A
FF,func,extracted,u_partition3,rp_in,130,0,1111,349.00,762.00,6.0,151.22,9.21,106,u_partition3/input585/A,u_partition3/input585/A
FF,func,extracted,u_partition4,rp_in,130,0,1111,349.00,762.00,6.0,151.26,8.41,106,u_partition4/input585/A,u_partition4/input585/A
FF,func,extracted,u_partition5,rp_in,130,0,1111,349.00,762.00,6.0,154.94,3.91,106,u_partition5/input585/A,u_partition5/input585/A
FF,func,extracted,u_partition6,rp_in,130,0,1111,349.00,762.00,6.0,154.58,4.74,106,u_partition6/input585/A,u_partition6/input585/A
FF,func,extracted,u_partition7,rp_in,130,0,1111,349.00,762.00,6.0,150.87,9.2,106,u_partition7/input585/A,u_partition7/input585/A
FF,func,extracted,u_partition0,rp_out,130,0,1111,349.00,762.00,16.0,207.41,52.93,66,output2004/A,output2011/A
FF,func,extracted,u_partition1,rp_out,130,0,1111,349.00,762.00,16.0,207.97,55.02,66,output2070/A,output2047/A
FF,func,extracted,u_partition2,rp_out,130,0,1111,349.00,762.00,16.0,208.18,53.94,66,output2136/A,output2084/A
FF,func,extracted,u_partition3,rp_out,130,0,1111,349.00,762.00,16.0,213.74,52.84,66,output2202/A,output2190/A
FF,func,extracted,u_partition4,rp_out,130,0,1111,349.00,762.00,16.0,211.63,51.32,66,output2268/A,output2245/A
FF,func,extracted,u_partition5,rp_out,130,0,1111,349.00,762.00,16.0,204.32,56.16,66,output2334/A,output2283/A
FF,func,extracted,u_partition6,rp_out,130,0,1111,349.00,762.00,16.0,209.84,55.87,66,output2400/A,output2348/A
FF,func,extracted,u_partition7,rp_out,130,0,1111,349.00,762.00,16.0,211.47,54.58,66,output2466/A,output2454/A
FF,func,extracted,u_partition0,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
FF,func,extracted,u_partition1,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
FF,func,extracted,u_partition2,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
FF,func,extracted,u_partition3,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
FF,func,extracted,u_partition4,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
FF,func,extracted,u_partition5,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
FF,func,extracted,u_partition6,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
FF,func,extracted,u_partition7,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
FF,func,extracted,u_partition0,scan_in,8,0,1111,333.00,778.00,25.0,751.91,15.04,8,u_partition0/hold8692/A,u_partition0/hold8549/A
FF,func,extracted,u_partition1,scan_in,8,0,1111,333.00,778.00,25.0,560.59,63.8,8,u_partition1/hold8238/A,u_partition1/hold8549/A
FF,func,extracted,u_partition2,scan_in,8,0,1111,333.00,778.00,25.0,452.76,149.78,8,u_partition2/hold8692/A,u_partition2/hold8942/A
FF,func,extracted,u_partition3,scan_in,8,0,1111,333.00,778.00,25.0,348.52,284.37,8,u_partition3/hold8692/A,u_partition3/hold9058/A
FF,func,extracted,u_partition4,scan_in,8,0,1111,333.00,778.00,25.0,779.13,10.46,8,u_partition4/hold8692/A,u_partition4/hold9052/A
FF,func,extracted,u_partition5,scan_in,8,0,1111,333.00,778.00,25.0,426.58,65.53,8,u_partition5/hold8692/A,u_partition5/hold8942/A
FF,func,extracted,u_partition6,scan_in,8,0,1111,333.00,778.00,25.0,429.45,169.61,8,u_partition6/hold7713/A,u_partition6/hold8942/A
FF,func,extracted,u_partition7,scan_in,8,0,1111,333.00,778.00,25.0,338.77,288.04,8,u_partition7/hold8692/A,u_partition7/hold8942/A
FF,func,extracted,u_partition0,scan_out,8,0,1111,333.00,778.00,-7.0,800.81,64.3,8,output2536/A,output2487/A
FF,func,extracted,u_partition1,scan_out,8,0,1111,333.00,778.00,-7.0,659.54,157.19,8,scanrep_14_1/A,scanrep_8_1/A
FF,func,extracted,u_partition2,scan_out,8,0,1111,333.00,778.00,-7.0,570.42,238.77,8,scanrep_22_1/A,scanrep_17_1/A
FF,func,extracted,u_partition3,scan_out,8,0,1111,333.00,778.00,-7.0,503.43,306.52,8,scanrep_30_1/A,scanrep_25_1/A
FF,func,extracted,u_partition4,scan_out,8,0,1111,333.00,778.00,-7.0,788.0,70.01,8,scanrep_38_1/A,output2501/A
FF,func,extracted,u_partition5,scan_out,8,0,1111,333.00,778.00,-7.0,677.58,147.47,8,scanrep_47_1/A,scanrep_41_1/A
FF,func,extracted,u_partition6,scan_out,8,0,1111,333.00,778.00,-7.0,549.37,225.71,8,scanrep_54_1/A,scanrep_48_1/A
FF,func,extracted,u_partition7,scan_out,8,0,1111,333.00,778.00,-7.0,431.3,344.88,8,scanrep_63_1/A,scanrep_56_1/A
FF,shift,extracted,u_partition0,spine_out,223,0,10000,9222.00,778.00,-7.0,9424.53,150.22,223,u_apb_target/place18554/A,u_apb_target/gen_port[0].u_cfg_rsp_stage/place18542/A
FF,shift,extracted,u_partition1,spine_out,223,0,10000,9222.00,778.00,-7.0,9579.03,45.09,223,u_apb_target/_1165_/A3,u_apb_target/gen_port[1].u_cfg_rsp_stage/_195_/B
FF,shift,extracted,u_partition2,spine_out,223,0,10000,9222.00,778.00,-7.0,9639.76,18.06,223,u_router/gen_side[1].u_walk_rsp_stage/_772_/A,u_arbiter/gen_port[2].u_walk_req_stage/_432_/B
FF,shift,extracted,u_partition3,spine_out,223,0,10000,9222.00,778.00,-7.0,9507.3,128.39,223,u_router/place17324/A,u_arbiter/gen_port[3].u_walk_req_stage/place17396/A
FF,shift,extracted,u_partition4,spine_out,223,0,10000,9222.00,778.00,-7.0,9403.36,149.91,223,u_router/place16783/A,u_apb_target/gen_port[4].u_cfg_rsp_stage/place17302/A
FF,shift,extracted,u_partition5,spine_out,223,0,10000,9222.00,778.00,-7.0,9574.19,40.88,223,u_apb_target/place16780/A,u_arbiter/gen_port[5].u_prq_req_stage/_521_/B
FF,shift,extracted,u_partition6,spine_out,223,0,10000,9222.00,778.00,-7.0,9633.69,24.43,223,u_router/gen_side[1].u_walk_rsp_stage/_573_/B1,u_arbiter/gen_port[6].u_walk_req_stage/_412_/B
FF,shift,extracted,u_partition7,spine_out,223,0,10000,9222.00,778.00,-7.0,9519.49,134.77,223,u_router/place16123/A,u_arbiter/gen_port[7].u_walk_req_stage/place16290/A
FF,shift,extracted,u_partition0,spine_in,201,0,10000,9222.00,778.00,25.0,9437.24,134.65,190,u_partition0/hold9006/A,u_partition0/hold9044/A
FF,shift,extracted,u_partition1,spine_in,201,0,10000,9222.00,778.00,25.0,9597.38,39.75,190,u_partition1/input483/A,u_partition1/hold9036/A
FF,shift,extracted,u_partition2,spine_in,201,0,10000,9222.00,778.00,25.0,9486.95,38.14,190,u_partition2/input584/A,u_partition2/hold7051/A
FF,shift,extracted,u_partition3,spine_in,201,0,10000,9222.00,778.00,25.0,9422.28,118.44,190,u_partition3/input547/A,u_partition3/hold7138/A
FF,shift,extracted,u_partition4,spine_in,201,0,10000,9222.00,778.00,25.0,9385.53,132.49,190,u_partition4/input693/A,u_partition4/hold9044/A
FF,shift,extracted,u_partition5,spine_in,201,0,10000,9222.00,778.00,25.0,9525.76,29.82,190,u_partition5/input693/A,u_partition5/hold9040/A
FF,shift,extracted,u_partition6,spine_in,201,0,10000,9222.00,778.00,25.0,9480.52,31.39,190,u_partition6/input483/A,u_partition6/hold7187/A
FF,shift,extracted,u_partition7,spine_in,201,0,10000,9222.00,778.00,25.0,9409.15,114.84,190,u_partition7/input584/A,u_partition7/hold7138/A
FF,shift,extracted,u_partition0,rp_in,130,0,10000,9238.00,762.00,6.0,9039.99,8.65,106,u_partition0/input585/A,u_partition0/input585/A
FF,shift,extracted,u_partition1,rp_in,130,0,10000,9238.00,762.00,6.0,9042.63,4.9,106,u_partition1/input585/A,u_partition1/input585/A
FF,shift,extracted,u_partition2,rp_in,130,0,10000,9238.00,762.00,6.0,9039.08,8.97,106,u_partition2/input585/A,u_partition2/input585/A
FF,shift,extracted,u_partition3,rp_in,130,0,10000,9238.00,762.00,6.0,9040.22,9.21,106,u_partition3/input585/A,u_partition3/input585/A
FF,shift,extracted,u_partition4,rp_in,130,0,10000,9238.00,762.00,6.0,9040.26,8.41,106,u_partition4/input585/A,u_partition4/input585/A
FF,shift,extracted,u_partition5,rp_in,130,0,10000,9238.00,762.00,6.0,9043.94,3.91,106,u_partition5/input585/A,u_partition5/input585/A
FF,shift,extracted,u_partition6,rp_in,130,0,10000,9238.00,762.00,6.0,9043.58,4.74,106,u_partition6/input585/A,u_partition6/input585/A
FF,shift,extracted,u_partition7,rp_in,130,0,10000,9238.00,762.00,6.0,9039.88,9.2,106,u_partition7/input585/A,u_partition7/input585/A
FF,shift,extracted,u_partition0,rp_out,130,0,10000,9238.00,762.00,16.0,9096.41,52.93,66,output2004/A,output2011/A
FF,shift,extracted,u_partition1,rp_out,130,0,10000,9238.00,762.00,16.0,9096.97,55.02,66,output2070/A,output2047/A
FF,shift,extracted,u_partition2,rp_out,130,0,10000,9238.00,762.00,16.0,9097.18,53.94,66,output2136/A,output2084/A
FF,shift,extracted,u_partition3,rp_out,130,0,10000,9238.00,762.00,16.0,9102.74,52.84,66,output2202/A,output2190/A
FF,shift,extracted,u_partition4,rp_out,130,0,10000,9238.00,762.00,16.0,9100.63,51.32,66,output2268/A,output2245/A
FF,shift,extracted,u_partition5,rp_out,130,0,10000,9238.00,762.00,16.0,9093.32,56.16,66,output2334/A,output2283/A
FF,shift,extracted,u_partition6,rp_out,130,0,10000,9238.00,762.00,16.0,9098.84,55.87,66,output2400/A,output2348/A
FF,shift,extracted,u_partition7,rp_out,130,0,10000,9238.00,762.00,16.0,9100.47,54.58,66,output2466/A,output2454/A
FF,shift,extracted,u_partition0,scan_en_in,1,0,10000,3000.00,7000.00,25.0,8284.64,194.23,1,u_partition0/hold8904/A,u_partition0/hold8904/A
FF,shift,extracted,u_partition1,scan_en_in,1,0,10000,3000.00,7000.00,25.0,8122.1,326.05,1,u_partition1/hold8904/A,u_partition1/hold8904/A
FF,shift,extracted,u_partition2,scan_en_in,1,0,10000,3000.00,7000.00,25.0,8002.05,420.03,1,u_partition2/hold8904/A,u_partition2/hold8904/A
FF,shift,extracted,u_partition3,scan_en_in,1,0,10000,3000.00,7000.00,25.0,7847.98,550.59,1,u_partition3/hold8904/A,u_partition3/hold8904/A
FF,shift,extracted,u_partition4,scan_en_in,1,0,10000,3000.00,7000.00,25.0,8319.1,165.74,1,u_partition4/hold8904/A,u_partition4/hold8904/A
FF,shift,extracted,u_partition5,scan_en_in,1,0,10000,3000.00,7000.00,25.0,8163.23,291.32,1,u_partition5/hold8904/A,u_partition5/hold8904/A
FF,shift,extracted,u_partition6,scan_en_in,1,0,10000,3000.00,7000.00,25.0,8005.17,420.85,1,u_partition6/hold8904/A,u_partition6/hold8904/A
FF,shift,extracted,u_partition7,scan_en_in,1,0,10000,3000.00,7000.00,25.0,7887.82,517.51,1,u_partition7/hold8904/A,u_partition7/hold8904/A
FF,shift,extracted,u_partition0,scan_in,8,0,10000,3000.00,7000.00,25.0,8752.01,15.04,8,u_partition0/hold8692/A,u_partition0/hold8549/A
FF,shift,extracted,u_partition1,scan_in,8,0,10000,3000.00,7000.00,25.0,8560.69,63.8,8,u_partition1/hold8238/A,u_partition1/hold8549/A
FF,shift,extracted,u_partition2,scan_in,8,0,10000,3000.00,7000.00,25.0,8452.86,149.78,8,u_partition2/hold8692/A,u_partition2/hold8942/A
FF,shift,extracted,u_partition3,scan_in,8,0,10000,3000.00,7000.00,25.0,8348.62,284.37,8,u_partition3/hold8692/A,u_partition3/hold9058/A
FF,shift,extracted,u_partition4,scan_in,8,0,10000,3000.00,7000.00,25.0,8779.23,10.46,8,u_partition4/hold8692/A,u_partition4/hold9052/A
FF,shift,extracted,u_partition5,scan_in,8,0,10000,3000.00,7000.00,25.0,8426.67,65.53,8,u_partition5/hold8692/A,u_partition5/hold8942/A
FF,shift,extracted,u_partition6,scan_in,8,0,10000,3000.00,7000.00,25.0,8429.55,169.61,8,u_partition6/hold7713/A,u_partition6/hold8942/A
FF,shift,extracted,u_partition7,scan_in,8,0,10000,3000.00,7000.00,25.0,8338.87,288.04,8,u_partition7/hold8692/A,u_partition7/hold8942/A
FF,shift,extracted,u_partition0,scan_out,8,0,10000,3000.00,7000.00,-7.0,8800.92,64.3,8,output2536/A,output2487/A
FF,shift,extracted,u_partition1,scan_out,8,0,10000,3000.00,7000.00,-7.0,8659.64,157.19,8,scanrep_14_1/A,scanrep_8_1/A
FF,shift,extracted,u_partition2,scan_out,8,0,10000,3000.00,7000.00,-7.0,8570.52,238.77,8,scanrep_22_1/A,scanrep_17_1/A
FF,shift,extracted,u_partition3,scan_out,8,0,10000,3000.00,7000.00,-7.0,8503.52,306.52,8,scanrep_30_1/A,scanrep_25_1/A
FF,shift,extracted,u_partition4,scan_out,8,0,10000,3000.00,7000.00,-7.0,8788.1,70.01,8,scanrep_38_1/A,output2501/A
FF,shift,extracted,u_partition5,scan_out,8,0,10000,3000.00,7000.00,-7.0,8677.68,147.47,8,scanrep_47_1/A,scanrep_41_1/A
FF,shift,extracted,u_partition6,scan_out,8,0,10000,3000.00,7000.00,-7.0,8549.47,225.71,8,scanrep_54_1/A,scanrep_48_1/A
FF,shift,extracted,u_partition7,scan_out,8,0,10000,3000.00,7000.00,-7.0,8431.4,344.88,8,scanrep_63_1/A,scanrep_56_1/A
