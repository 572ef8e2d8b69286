corner,mode,parasitics,instance,group,ports,ports_without_budget,period_ps,partition_share_ps,top_share_ps,hold_budget_ps,worst_setup_slack_ps,worst_hold_slack_ps,ports_with_paths,worst_setup_pin,worst_hold_pin
SS,func,extracted,u_partition0,spine_out,223,0,1111,333.00,778.00,-7.0,285.72,86.02,223,u_apb_target/place18570/A,place18544/A
SS,func,extracted,u_partition1,spine_out,223,0,1111,333.00,778.00,-7.0,475.02,47.97,223,u_apb_target/place18038/A,u_apb_target/gen_port[1].u_cfg_rsp_stage/out_data[7]$_DFFE_PN_/D
SS,func,extracted,u_partition2,spine_out,223,0,1111,333.00,778.00,-7.0,572.38,34.71,223,u_router/gen_side[1].u_walk_rsp_stage/_273_/A2,u_arbiter/gen_port[2].u_walk_req_stage/out_data[0]$_DFFE_PN_/D
SS,func,extracted,u_partition3,spine_out,223,0,1111,333.00,778.00,-7.0,398.05,78.69,223,u_router/gen_side[1].u_prq_credit_stage/place17872/A,place17889/A
SS,func,extracted,u_partition4,spine_out,223,0,1111,333.00,778.00,-7.0,329.57,114.12,223,u_router/place16830/A,place17382/A
SS,func,extracted,u_partition5,spine_out,223,0,1111,333.00,778.00,-7.0,466.66,45.7,223,u_apb_target/place16827/A,u_apb_target/gen_port[5].u_cfg_rsp_stage/out_data[10]$_DFFE_PN_/D
SS,func,extracted,u_partition6,spine_out,223,0,1111,333.00,778.00,-7.0,577.2,32.15,223,u_router/gen_side[1].u_walk_rsp_stage/_273_/B1,u_apb_target/gen_port[6].u_cfg_rsp_stage/out_data[15]$_DFFE_PN_/D
SS,func,extracted,u_partition7,spine_out,223,0,1111,333.00,778.00,-7.0,398.02,100.34,223,u_router/gen_side[1].u_prq_credit_stage/place16614/A,place16623/A
SS,func,extracted,u_partition0,spine_in,201,0,1111,333.00,778.00,25.0,134.16,204.7,190,u_partition0/input584/A,u_partition0/hold7051/A
SS,func,extracted,u_partition1,spine_in,201,0,1111,333.00,778.00,25.0,390.63,99.15,190,u_partition1/input483/A,u_partition1/hold7034/A
SS,func,extracted,u_partition2,spine_in,201,0,1111,333.00,778.00,25.0,412.46,84.43,190,u_partition2/input584/A,u_partition2/hold7244/A
SS,func,extracted,u_partition3,spine_in,201,0,1111,333.00,778.00,25.0,195.97,225.05,190,u_partition3/input584/A,u_partition3/hold7118/A
SS,func,extracted,u_partition4,spine_in,201,0,1111,333.00,778.00,25.0,198.38,192.47,190,u_partition4/input693/A,u_partition4/hold7051/A
SS,func,extracted,u_partition5,spine_in,201,0,1111,333.00,778.00,25.0,305.26,72.81,190,u_partition5/input693/A,u_partition5/hold7422/A
SS,func,extracted,u_partition6,spine_in,201,0,1111,333.00,778.00,25.0,315.59,70.74,190,u_partition6/input584/A,u_partition6/hold7248/A
SS,func,extracted,u_partition7,spine_in,201,0,1111,333.00,778.00,25.0,202.11,223.8,190,u_partition7/input693/A,u_partition7/hold7118/A
SS,func,extracted,u_partition0,rp_in,130,0,1111,349.00,762.00,6.0,12.26,34.06,106,u_partition0/input585/A,u_partition0/input585/A
SS,func,extracted,u_partition1,rp_in,130,0,1111,349.00,762.00,6.0,12.88,32.96,106,u_partition1/input585/A,u_partition1/input585/A
SS,func,extracted,u_partition2,rp_in,130,0,1111,349.00,762.00,6.0,8.96,33.62,106,u_partition2/input585/A,u_partition2/input585/A
SS,func,extracted,u_partition3,rp_in,130,0,1111,349.00,762.00,6.0,4.24,39.99,106,u_partition3/input585/A,u_partition3/input585/A
SS,func,extracted,u_partition4,rp_in,130,0,1111,349.00,762.00,6.0,8.56,34.99,106,u_partition4/input585/A,u_partition4/input585/A
SS,func,extracted,u_partition5,rp_in,130,0,1111,349.00,762.00,6.0,12.54,33.29,106,u_partition5/input585/A,u_partition5/input585/A
SS,func,extracted,u_partition6,rp_in,130,0,1111,349.00,762.00,6.0,7.62,34.74,106,u_partition6/input585/A,u_partition6/input585/A
SS,func,extracted,u_partition7,rp_in,130,0,1111,349.00,762.00,6.0,6.51,36.33,106,u_partition7/input585/A,u_partition7/input585/A
SS,func,extracted,u_partition0,rp_out,130,0,1111,349.00,762.00,16.0,88.62,74.91,66,output2060/A,output2057/A
SS,func,extracted,u_partition1,rp_out,130,0,1111,349.00,762.00,16.0,85.92,83.39,66,output2126/A,output2122/A
SS,func,extracted,u_partition2,rp_out,130,0,1111,349.00,762.00,16.0,66.56,91.64,66,output2192/A,output2189/A
SS,func,extracted,u_partition3,rp_out,130,0,1111,349.00,762.00,16.0,84.68,85.63,66,output2258/A,output2238/A
SS,func,extracted,u_partition4,rp_out,130,0,1111,349.00,762.00,16.0,81.04,85.22,66,output2324/A,output2321/A
SS,func,extracted,u_partition5,rp_out,130,0,1111,349.00,762.00,16.0,72.82,75.29,66,output2390/A,output2386/A
SS,func,extracted,u_partition6,rp_out,130,0,1111,349.00,762.00,16.0,68.71,92.47,66,output2456/A,output2452/A
SS,func,extracted,u_partition7,rp_out,130,0,1111,349.00,762.00,16.0,66.54,84.69,66,output2522/A,output2518/A
SS,func,extracted,u_partition0,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
SS,func,extracted,u_partition1,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
SS,func,extracted,u_partition2,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
SS,func,extracted,u_partition3,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
SS,func,extracted,u_partition4,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
SS,func,extracted,u_partition5,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
SS,func,extracted,u_partition6,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
SS,func,extracted,u_partition7,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
SS,func,extracted,u_partition0,scan_in,8,0,1111,333.00,778.00,25.0,617.58,71.86,8,u_partition0/hold8640/A,u_partition0/hold8632/A
SS,func,extracted,u_partition1,scan_in,8,0,1111,333.00,778.00,25.0,458.51,149.78,8,u_partition1/hold8640/A,u_partition1/hold6640/A
SS,func,extracted,u_partition2,scan_in,8,0,1111,333.00,778.00,25.0,294.18,318.41,8,u_partition2/hold8640/A,u_partition2/hold8230/A
SS,func,extracted,u_partition3,scan_in,8,0,1111,333.00,778.00,25.0,114.66,449.48,8,u_partition3/hold8232/A,u_partition3/hold8230/A
SS,func,extracted,u_partition4,scan_in,8,0,1111,333.00,778.00,25.0,642.84,55.31,8,u_partition4/hold8232/A,u_partition4/hold8230/A
SS,func,extracted,u_partition5,scan_in,8,0,1111,333.00,778.00,25.0,440.57,122.06,8,u_partition5/hold8232/A,u_partition5/hold8230/A
SS,func,extracted,u_partition6,scan_in,8,0,1111,333.00,778.00,25.0,203.06,308.67,8,u_partition6/hold8640/A,u_partition6/hold8632/A
SS,func,extracted,u_partition7,scan_in,8,0,1111,333.00,778.00,25.0,108.51,451.51,8,u_partition7/hold8232/A,u_partition7/hold8230/A
SS,func,extracted,u_partition0,scan_out,8,0,1111,333.00,778.00,-7.0,661.5,106.32,8,place18306/A,output2524/A
SS,func,extracted,u_partition1,scan_out,8,0,1111,333.00,778.00,-7.0,548.39,219.84,8,scanrep_15_1/A,scanrep_8_1/A
SS,func,extracted,u_partition2,scan_out,8,0,1111,333.00,778.00,-7.0,401.86,354.56,8,scanrep_22_1/A,scanrep_17_1/A
SS,func,extracted,u_partition3,scan_out,8,0,1111,333.00,778.00,-7.0,217.24,436.91,8,scanrep_30_1/A,scanrep_24_1/A
SS,func,extracted,u_partition4,scan_out,8,0,1111,333.00,778.00,-7.0,685.06,134.6,8,wire22963/A,output2550/A
SS,func,extracted,u_partition5,scan_out,8,0,1111,333.00,778.00,-7.0,550.57,218.74,8,scanrep_47_1/A,scanrep_40_1/A
SS,func,extracted,u_partition6,scan_out,8,0,1111,333.00,778.00,-7.0,383.21,353.68,8,scanrep_55_1/A,scanrep_48_1/A
SS,func,extracted,u_partition7,scan_out,8,0,1111,333.00,778.00,-7.0,198.16,480.43,8,scanrep_62_1/A,scanrep_59_1/A
SS,shift,extracted,u_partition0,spine_out,223,0,10000,9222.00,778.00,-7.0,9174.72,86.02,223,u_apb_target/place18570/A,place18544/A
SS,shift,extracted,u_partition1,spine_out,223,0,10000,9222.00,778.00,-7.0,9364.02,47.97,223,u_apb_target/place18038/A,u_apb_target/gen_port[1].u_cfg_rsp_stage/out_data[7]$_DFFE_PN_/D
SS,shift,extracted,u_partition2,spine_out,223,0,10000,9222.00,778.00,-7.0,9461.38,34.71,223,u_router/gen_side[1].u_walk_rsp_stage/_273_/A2,u_arbiter/gen_port[2].u_walk_req_stage/out_data[0]$_DFFE_PN_/D
SS,shift,extracted,u_partition3,spine_out,223,0,10000,9222.00,778.00,-7.0,9287.05,78.69,223,u_router/gen_side[1].u_prq_credit_stage/place17872/A,place17889/A
SS,shift,extracted,u_partition4,spine_out,223,0,10000,9222.00,778.00,-7.0,9218.57,114.12,223,u_router/place16830/A,place17382/A
SS,shift,extracted,u_partition5,spine_out,223,0,10000,9222.00,778.00,-7.0,9355.66,45.7,223,u_apb_target/place16827/A,u_apb_target/gen_port[5].u_cfg_rsp_stage/out_data[10]$_DFFE_PN_/D
SS,shift,extracted,u_partition6,spine_out,223,0,10000,9222.00,778.00,-7.0,9466.2,32.15,223,u_router/gen_side[1].u_walk_rsp_stage/_273_/B1,u_apb_target/gen_port[6].u_cfg_rsp_stage/out_data[15]$_DFFE_PN_/D
SS,shift,extracted,u_partition7,spine_out,223,0,10000,9222.00,778.00,-7.0,9287.02,100.34,223,u_router/gen_side[1].u_prq_credit_stage/place16614/A,place16623/A
SS,shift,extracted,u_partition0,spine_in,201,0,10000,9222.00,778.00,25.0,9023.16,204.7,190,u_partition0/input584/A,u_partition0/hold7051/A
SS,shift,extracted,u_partition1,spine_in,201,0,10000,9222.00,778.00,25.0,9279.63,99.15,190,u_partition1/input483/A,u_partition1/hold7034/A
SS,shift,extracted,u_partition2,spine_in,201,0,10000,9222.00,778.00,25.0,9301.46,84.43,190,u_partition2/input584/A,u_partition2/hold7244/A
SS,shift,extracted,u_partition3,spine_in,201,0,10000,9222.00,778.00,25.0,9084.96,225.05,190,u_partition3/input584/A,u_partition3/hold7118/A
SS,shift,extracted,u_partition4,spine_in,201,0,10000,9222.00,778.00,25.0,9087.38,192.47,190,u_partition4/input693/A,u_partition4/hold7051/A
SS,shift,extracted,u_partition5,spine_in,201,0,10000,9222.00,778.00,25.0,9194.26,72.81,190,u_partition5/input693/A,u_partition5/hold7422/A
SS,shift,extracted,u_partition6,spine_in,201,0,10000,9222.00,778.00,25.0,9204.59,70.74,190,u_partition6/input584/A,u_partition6/hold7248/A
SS,shift,extracted,u_partition7,spine_in,201,0,10000,9222.00,778.00,25.0,9091.11,223.8,190,u_partition7/input693/A,u_partition7/hold7118/A
SS,shift,extracted,u_partition0,rp_in,130,0,10000,9238.00,762.00,6.0,8901.25,34.06,106,u_partition0/input585/A,u_partition0/input585/A
SS,shift,extracted,u_partition1,rp_in,130,0,10000,9238.00,762.00,6.0,8901.88,32.96,106,u_partition1/input585/A,u_partition1/input585/A
SS,shift,extracted,u_partition2,rp_in,130,0,10000,9238.00,762.00,6.0,8897.96,33.62,106,u_partition2/input585/A,u_partition2/input585/A
SS,shift,extracted,u_partition3,rp_in,130,0,10000,9238.00,762.00,6.0,8893.25,39.99,106,u_partition3/input585/A,u_partition3/input585/A
SS,shift,extracted,u_partition4,rp_in,130,0,10000,9238.00,762.00,6.0,8897.56,34.99,106,u_partition4/input585/A,u_partition4/input585/A
SS,shift,extracted,u_partition5,rp_in,130,0,10000,9238.00,762.00,6.0,8901.54,33.29,106,u_partition5/input585/A,u_partition5/input585/A
SS,shift,extracted,u_partition6,rp_in,130,0,10000,9238.00,762.00,6.0,8896.62,34.74,106,u_partition6/input585/A,u_partition6/input585/A
SS,shift,extracted,u_partition7,rp_in,130,0,10000,9238.00,762.00,6.0,8895.5,36.33,106,u_partition7/input585/A,u_partition7/input585/A
SS,shift,extracted,u_partition0,rp_out,130,0,10000,9238.00,762.00,16.0,8977.62,74.91,66,output2060/A,output2057/A
SS,shift,extracted,u_partition1,rp_out,130,0,10000,9238.00,762.00,16.0,8974.92,83.39,66,output2126/A,output2122/A
SS,shift,extracted,u_partition2,rp_out,130,0,10000,9238.00,762.00,16.0,8955.56,91.64,66,output2192/A,output2189/A
SS,shift,extracted,u_partition3,rp_out,130,0,10000,9238.00,762.00,16.0,8973.68,85.63,66,output2258/A,output2238/A
SS,shift,extracted,u_partition4,rp_out,130,0,10000,9238.00,762.00,16.0,8970.04,85.22,66,output2324/A,output2321/A
SS,shift,extracted,u_partition5,rp_out,130,0,10000,9238.00,762.00,16.0,8961.82,75.29,66,output2390/A,output2386/A
SS,shift,extracted,u_partition6,rp_out,130,0,10000,9238.00,762.00,16.0,8957.71,92.47,66,output2456/A,output2452/A
SS,shift,extracted,u_partition7,rp_out,130,0,10000,9238.00,762.00,16.0,8955.54,84.69,66,output2522/A,output2518/A
SS,shift,extracted,u_partition0,scan_en_in,1,0,10000,3000.00,7000.00,25.0,8025.86,240.76,1,u_partition0/input692/A,u_partition0/input692/A
SS,shift,extracted,u_partition1,scan_en_in,1,0,10000,3000.00,7000.00,25.0,7754.98,477.83,1,u_partition1/input692/A,u_partition1/input692/A
SS,shift,extracted,u_partition2,scan_en_in,1,0,10000,3000.00,7000.00,25.0,7526.63,675.29,1,u_partition2/input692/A,u_partition2/input692/A
SS,shift,extracted,u_partition3,scan_en_in,1,0,10000,3000.00,7000.00,25.0,7215.46,950.09,1,u_partition3/input692/A,u_partition3/input692/A
SS,shift,extracted,u_partition4,scan_en_in,1,0,10000,3000.00,7000.00,25.0,8053.34,214.16,1,u_partition4/input692/A,u_partition4/input692/A
SS,shift,extracted,u_partition5,scan_en_in,1,0,10000,3000.00,7000.00,25.0,7776.21,457.23,1,u_partition5/input692/A,u_partition5/input692/A
SS,shift,extracted,u_partition6,scan_en_in,1,0,10000,3000.00,7000.00,25.0,7445.55,744.41,1,u_partition6/input692/A,u_partition6/input692/A
SS,shift,extracted,u_partition7,scan_en_in,1,0,10000,3000.00,7000.00,25.0,7320.31,855.38,1,u_partition7/input692/A,u_partition7/input692/A
SS,shift,extracted,u_partition0,scan_in,8,0,10000,3000.00,7000.00,25.0,8617.68,71.86,8,u_partition0/hold8640/A,u_partition0/hold8632/A
SS,shift,extracted,u_partition1,scan_in,8,0,10000,3000.00,7000.00,25.0,8458.61,149.78,8,u_partition1/hold8640/A,u_partition1/hold6640/A
SS,shift,extracted,u_partition2,scan_in,8,0,10000,3000.00,7000.00,25.0,8294.28,318.41,8,u_partition2/hold8640/A,u_partition2/hold8230/A
SS,shift,extracted,u_partition3,scan_in,8,0,10000,3000.00,7000.00,25.0,8114.76,449.48,8,u_partition3/hold8232/A,u_partition3/hold8230/A
SS,shift,extracted,u_partition4,scan_in,8,0,10000,3000.00,7000.00,25.0,8642.94,55.31,8,u_partition4/hold8232/A,u_partition4/hold8230/A
SS,shift,extracted,u_partition5,scan_in,8,0,10000,3000.00,7000.00,25.0,8440.67,122.06,8,u_partition5/hold8232/A,u_partition5/hold8230/A
SS,shift,extracted,u_partition6,scan_in,8,0,10000,3000.00,7000.00,25.0,8203.16,308.67,8,u_partition6/hold8640/A,u_partition6/hold8632/A
SS,shift,extracted,u_partition7,scan_in,8,0,10000,3000.00,7000.00,25.0,8108.61,451.51,8,u_partition7/hold8232/A,u_partition7/hold8230/A
SS,shift,extracted,u_partition0,scan_out,8,0,10000,3000.00,7000.00,-7.0,8661.6,106.32,8,place18306/A,output2524/A
SS,shift,extracted,u_partition1,scan_out,8,0,10000,3000.00,7000.00,-7.0,8548.49,219.84,8,scanrep_15_1/A,scanrep_8_1/A
SS,shift,extracted,u_partition2,scan_out,8,0,10000,3000.00,7000.00,-7.0,8401.96,354.56,8,scanrep_22_1/A,scanrep_17_1/A
SS,shift,extracted,u_partition3,scan_out,8,0,10000,3000.00,7000.00,-7.0,8217.34,436.91,8,scanrep_30_1/A,scanrep_24_1/A
SS,shift,extracted,u_partition4,scan_out,8,0,10000,3000.00,7000.00,-7.0,8685.16,134.6,8,wire22963/A,output2550/A
SS,shift,extracted,u_partition5,scan_out,8,0,10000,3000.00,7000.00,-7.0,8550.67,218.74,8,scanrep_47_1/A,scanrep_40_1/A
SS,shift,extracted,u_partition6,scan_out,8,0,10000,3000.00,7000.00,-7.0,8383.31,353.68,8,scanrep_55_1/A,scanrep_48_1/A
SS,shift,extracted,u_partition7,scan_out,8,0,10000,3000.00,7000.00,-7.0,8198.26,480.43,8,scanrep_62_1/A,scanrep_59_1/A
FF,func,extracted,u_partition0,spine_out,223,0,1111,333.00,778.00,-7.0,585.76,43.2,223,u_apb_target/place18570/A,place18544/A
FF,func,extracted,u_partition1,spine_out,223,0,1111,333.00,778.00,-7.0,718.52,17.21,223,u_apb_target/place18038/A,u_arbiter/gen_port[1].u_prq_req_stage/out_data[47]$_DFFE_PN_/D
FF,func,extracted,u_partition2,spine_out,223,0,1111,333.00,778.00,-7.0,796.23,8.02,223,u_router/gen_side[1].u_walk_rsp_stage/_273_/A2,u_arbiter/gen_port[2].u_walk_req_stage/out_data[60]$_DFFE_PN_/D
FF,func,extracted,u_partition3,spine_out,223,0,1111,333.00,778.00,-7.0,646.59,36.1,223,u_router/gen_side[1].u_prq_credit_stage/place17872/A,place17889/A
FF,func,extracted,u_partition4,spine_out,223,0,1111,333.00,778.00,-7.0,617.81,56.25,223,u_router/place16830/A,place17382/A
FF,func,extracted,u_partition5,spine_out,223,0,1111,333.00,778.00,-7.0,721.56,18.0,223,u_apb_target/place16827/A,u_arbiter/gen_port[5].u_prq_req_stage/out_data[56]$_DFFE_PN_/D
FF,func,extracted,u_partition6,spine_out,223,0,1111,333.00,778.00,-7.0,798.65,7.71,223,u_router/gen_side[1].u_walk_rsp_stage/_273_/B1,u_arbiter/gen_port[6].u_walk_req_stage/out_data[29]$_DFFE_PN_/D
FF,func,extracted,u_partition7,spine_out,223,0,1111,333.00,778.00,-7.0,663.32,56.66,223,u_router/gen_side[1].u_prq_credit_stage/place16614/A,place16623/A
FF,func,extracted,u_partition0,spine_in,201,0,1111,333.00,778.00,25.0,497.1,128.67,190,u_partition0/input584/A,u_partition0/hold7034/A
FF,func,extracted,u_partition1,spine_in,201,0,1111,333.00,778.00,25.0,667.12,47.4,190,u_partition1/input483/A,u_partition1/hold7104/A
FF,func,extracted,u_partition2,spine_in,201,0,1111,333.00,778.00,25.0,689.7,40.48,190,u_partition2/input584/A,u_partition2/hold7244/A
FF,func,extracted,u_partition3,spine_in,201,0,1111,333.00,778.00,25.0,534.28,141.92,190,u_partition3/input584/A,u_partition3/hold7118/A
FF,func,extracted,u_partition4,spine_in,201,0,1111,333.00,778.00,25.0,510.87,118.52,190,u_partition4/input693/A,u_partition4/hold7051/A
FF,func,extracted,u_partition5,spine_in,201,0,1111,333.00,778.00,25.0,631.65,31.39,190,u_partition5/input693/A,u_partition5/hold7422/A
FF,func,extracted,u_partition6,spine_in,201,0,1111,333.00,778.00,25.0,632.67,31.21,190,u_partition6/input584/A,u_partition6/hold7248/A
FF,func,extracted,u_partition7,spine_in,201,0,1111,333.00,778.00,25.0,556.09,140.72,190,u_partition7/input483/A,u_partition7/hold7118/A
FF,func,extracted,u_partition0,rp_in,130,0,1111,349.00,762.00,6.0,151.37,9.09,106,u_partition0/input585/A,u_partition0/input585/A
FF,func,extracted,u_partition1,rp_in,130,0,1111,349.00,762.00,6.0,152.66,7.47,106,u_partition1/input585/A,u_partition1/input585/A
FF,func,extracted,u_partition2,rp_in,130,0,1111,349.00,762.00,6.0,154.06,3.63,106,u_partition2/input585/A,u_partition2/input585/A
FF,func,extracted,u_partition3,rp_in,130,0,1111,349.00,762.00,6.0,148.0,11.01,106,u_partition3/input585/A,u_partition3/input585/A
FF,func,extracted,u_partition4,rp_in,130,0,1111,349.00,762.00,6.0,152.47,5.78,106,u_partition4/input585/A,u_partition4/input585/A
FF,func,extracted,u_partition5,rp_in,130,0,1111,349.00,762.00,6.0,152.37,7.75,106,u_partition5/input585/A,u_partition5/input585/A
FF,func,extracted,u_partition6,rp_in,130,0,1111,349.00,762.00,6.0,153.53,4.05,106,u_partition6/input585/A,u_partition6/input585/A
FF,func,extracted,u_partition7,rp_in,130,0,1111,349.00,762.00,6.0,151.73,6.1,106,u_partition7/input585/A,u_partition7/input585/A
FF,func,extracted,u_partition0,rp_out,130,0,1111,349.00,762.00,16.0,215.97,33.17,66,output2060/A,output2057/A
FF,func,extracted,u_partition1,rp_out,130,0,1111,349.00,762.00,16.0,213.61,38.39,66,output2126/A,output2076/A
FF,func,extracted,u_partition2,rp_out,130,0,1111,349.00,762.00,16.0,198.9,47.21,66,output2192/A,output2189/A
FF,func,extracted,u_partition3,rp_out,130,0,1111,349.00,762.00,16.0,211.5,40.94,66,output2258/A,output2238/A
FF,func,extracted,u_partition4,rp_out,130,0,1111,349.00,762.00,16.0,207.95,42.0,66,output2324/A,output2321/A
FF,func,extracted,u_partition5,rp_out,130,0,1111,349.00,762.00,16.0,207.09,34.54,66,output2390/A,output2386/A
FF,func,extracted,u_partition6,rp_out,130,0,1111,349.00,762.00,16.0,199.73,47.37,66,output2456/A,output2447/A
FF,func,extracted,u_partition7,rp_out,130,0,1111,349.00,762.00,16.0,199.9,42.82,66,output2522/A,output2518/A
FF,func,extracted,u_partition0,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
FF,func,extracted,u_partition1,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
FF,func,extracted,u_partition2,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
FF,func,extracted,u_partition3,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
FF,func,extracted,u_partition4,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
FF,func,extracted,u_partition5,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
FF,func,extracted,u_partition6,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
FF,func,extracted,u_partition7,scan_en_in,1,0,1111,333.00,778.00,25.0,none,none,0,-,-
FF,func,extracted,u_partition0,scan_in,8,0,1111,333.00,778.00,25.0,750.59,27.77,8,u_partition0/hold8640/A,u_partition0/hold8230/A
FF,func,extracted,u_partition1,scan_in,8,0,1111,333.00,778.00,25.0,611.51,96.33,8,u_partition1/hold8298/A,u_partition1/hold8998/A
FF,func,extracted,u_partition2,scan_in,8,0,1111,333.00,778.00,25.0,501.3,208.55,8,u_partition2/hold8298/A,u_partition2/hold6640/A
FF,func,extracted,u_partition3,scan_in,8,0,1111,333.00,778.00,25.0,354.86,301.1,8,u_partition3/hold8232/A,u_partition3/hold8230/A
FF,func,extracted,u_partition4,scan_in,8,0,1111,333.00,778.00,25.0,765.56,15.42,8,u_partition4/hold8232/A,u_partition4/hold8230/A
FF,func,extracted,u_partition5,scan_in,8,0,1111,333.00,778.00,25.0,590.32,83.14,8,u_partition5/hold8298/A,u_partition5/hold8230/A
FF,func,extracted,u_partition6,scan_in,8,0,1111,333.00,778.00,25.0,489.14,192.82,8,u_partition6/hold8640/A,u_partition6/hold8998/A
FF,func,extracted,u_partition7,scan_in,8,0,1111,333.00,778.00,25.0,345.16,294.34,8,u_partition7/hold8232/A,u_partition7/hold8230/A
FF,func,extracted,u_partition0,scan_out,8,0,1111,333.00,778.00,-7.0,800.05,52.09,8,place18306/A,output2524/A
FF,func,extracted,u_partition1,scan_out,8,0,1111,333.00,778.00,-7.0,693.22,133.65,8,scanrep_15_1/A,scanrep_8_1/A
FF,func,extracted,u_partition2,scan_out,8,0,1111,333.00,778.00,-7.0,581.43,231.88,8,scanrep_21_1/A,scanrep_19_1/A
FF,func,extracted,u_partition3,scan_out,8,0,1111,333.00,778.00,-7.0,445.93,294.89,8,scanrep_30_1/A,scanrep_24_1/A
FF,func,extracted,u_partition4,scan_out,8,0,1111,333.00,778.00,-7.0,809.86,70.28,8,wire22963/A,output2550/A
FF,func,extracted,u_partition5,scan_out,8,0,1111,333.00,778.00,-7.0,695.67,133.9,8,scanrep_47_1/A,scanrep_40_1/A
FF,func,extracted,u_partition6,scan_out,8,0,1111,333.00,778.00,-7.0,568.24,232.89,8,scanrep_55_1/A,scanrep_48_1/A
FF,func,extracted,u_partition7,scan_out,8,0,1111,333.00,778.00,-7.0,419.57,324.14,8,scanrep_63_1/A,scanrep_59_1/A
FF,shift,extracted,u_partition0,spine_out,223,0,10000,9222.00,778.00,-7.0,9474.76,43.2,223,u_apb_target/place18570/A,place18544/A
FF,shift,extracted,u_partition1,spine_out,223,0,10000,9222.00,778.00,-7.0,9607.52,17.21,223,u_apb_target/place18038/A,u_arbiter/gen_port[1].u_prq_req_stage/out_data[47]$_DFFE_PN_/D
FF,shift,extracted,u_partition2,spine_out,223,0,10000,9222.00,778.00,-7.0,9685.23,8.02,223,u_router/gen_side[1].u_walk_rsp_stage/_273_/A2,u_arbiter/gen_port[2].u_walk_req_stage/out_data[60]$_DFFE_PN_/D
FF,shift,extracted,u_partition3,spine_out,223,0,10000,9222.00,778.00,-7.0,9535.59,36.1,223,u_router/gen_side[1].u_prq_credit_stage/place17872/A,place17889/A
FF,shift,extracted,u_partition4,spine_out,223,0,10000,9222.00,778.00,-7.0,9506.81,56.25,223,u_router/place16830/A,place17382/A
FF,shift,extracted,u_partition5,spine_out,223,0,10000,9222.00,778.00,-7.0,9610.56,18.0,223,u_apb_target/place16827/A,u_arbiter/gen_port[5].u_prq_req_stage/out_data[56]$_DFFE_PN_/D
FF,shift,extracted,u_partition6,spine_out,223,0,10000,9222.00,778.00,-7.0,9687.65,7.71,223,u_router/gen_side[1].u_walk_rsp_stage/_273_/B1,u_arbiter/gen_port[6].u_walk_req_stage/out_data[29]$_DFFE_PN_/D
FF,shift,extracted,u_partition7,spine_out,223,0,10000,9222.00,778.00,-7.0,9552.32,56.66,223,u_router/gen_side[1].u_prq_credit_stage/place16614/A,place16623/A
FF,shift,extracted,u_partition0,spine_in,201,0,10000,9222.00,778.00,25.0,9386.1,128.67,190,u_partition0/input584/A,u_partition0/hold7034/A
FF,shift,extracted,u_partition1,spine_in,201,0,10000,9222.00,778.00,25.0,9556.12,47.4,190,u_partition1/input483/A,u_partition1/hold7104/A
FF,shift,extracted,u_partition2,spine_in,201,0,10000,9222.00,778.00,25.0,9578.7,40.48,190,u_partition2/input584/A,u_partition2/hold7244/A
FF,shift,extracted,u_partition3,spine_in,201,0,10000,9222.00,778.00,25.0,9423.28,141.92,190,u_partition3/input584/A,u_partition3/hold7118/A
FF,shift,extracted,u_partition4,spine_in,201,0,10000,9222.00,778.00,25.0,9399.87,118.52,190,u_partition4/input693/A,u_partition4/hold7051/A
FF,shift,extracted,u_partition5,spine_in,201,0,10000,9222.00,778.00,25.0,9520.65,31.39,190,u_partition5/input693/A,u_partition5/hold7422/A
FF,shift,extracted,u_partition6,spine_in,201,0,10000,9222.00,778.00,25.0,9521.67,31.21,190,u_partition6/input584/A,u_partition6/hold7248/A
FF,shift,extracted,u_partition7,spine_in,201,0,10000,9222.00,778.00,25.0,9445.09,140.72,190,u_partition7/input483/A,u_partition7/hold7118/A
FF,shift,extracted,u_partition0,rp_in,130,0,10000,9238.00,762.00,6.0,9040.37,9.09,106,u_partition0/input585/A,u_partition0/input585/A
FF,shift,extracted,u_partition1,rp_in,130,0,10000,9238.00,762.00,6.0,9041.66,7.47,106,u_partition1/input585/A,u_partition1/input585/A
FF,shift,extracted,u_partition2,rp_in,130,0,10000,9238.00,762.00,6.0,9043.06,3.63,106,u_partition2/input585/A,u_partition2/input585/A
FF,shift,extracted,u_partition3,rp_in,130,0,10000,9238.00,762.00,6.0,9037.01,11.01,106,u_partition3/input585/A,u_partition3/input585/A
FF,shift,extracted,u_partition4,rp_in,130,0,10000,9238.00,762.00,6.0,9041.48,5.78,106,u_partition4/input585/A,u_partition4/input585/A
FF,shift,extracted,u_partition5,rp_in,130,0,10000,9238.00,762.00,6.0,9041.37,7.75,106,u_partition5/input585/A,u_partition5/input585/A
FF,shift,extracted,u_partition6,rp_in,130,0,10000,9238.00,762.00,6.0,9042.53,4.05,106,u_partition6/input585/A,u_partition6/input585/A
FF,shift,extracted,u_partition7,rp_in,130,0,10000,9238.00,762.00,6.0,9040.73,6.1,106,u_partition7/input585/A,u_partition7/input585/A
FF,shift,extracted,u_partition0,rp_out,130,0,10000,9238.00,762.00,16.0,9104.97,33.17,66,output2060/A,output2057/A
FF,shift,extracted,u_partition1,rp_out,130,0,10000,9238.00,762.00,16.0,9102.61,38.39,66,output2126/A,output2076/A
FF,shift,extracted,u_partition2,rp_out,130,0,10000,9238.00,762.00,16.0,9087.9,47.21,66,output2192/A,output2189/A
FF,shift,extracted,u_partition3,rp_out,130,0,10000,9238.00,762.00,16.0,9100.5,40.94,66,output2258/A,output2238/A
FF,shift,extracted,u_partition4,rp_out,130,0,10000,9238.00,762.00,16.0,9096.95,42.0,66,output2324/A,output2321/A
FF,shift,extracted,u_partition5,rp_out,130,0,10000,9238.00,762.00,16.0,9096.09,34.54,66,output2390/A,output2386/A
FF,shift,extracted,u_partition6,rp_out,130,0,10000,9238.00,762.00,16.0,9088.73,47.37,66,output2456/A,output2447/A
FF,shift,extracted,u_partition7,rp_out,130,0,10000,9238.00,762.00,16.0,9088.9,42.82,66,output2522/A,output2518/A
FF,shift,extracted,u_partition0,scan_en_in,1,0,10000,3000.00,7000.00,25.0,8352.24,162.88,1,u_partition0/input692/A,u_partition0/input692/A
FF,shift,extracted,u_partition1,scan_en_in,1,0,10000,3000.00,7000.00,25.0,8195.28,294.16,1,u_partition1/input692/A,u_partition1/input692/A
FF,shift,extracted,u_partition2,scan_en_in,1,0,10000,3000.00,7000.00,25.0,8011.83,435.63,1,u_partition2/input692/A,u_partition2/input692/A
FF,shift,extracted,u_partition3,scan_en_in,1,0,10000,3000.00,7000.00,25.0,7804.7,607.3,1,u_partition3/input692/A,u_partition3/input692/A
FF,shift,extracted,u_partition4,scan_en_in,1,0,10000,3000.00,7000.00,25.0,8378.65,139.86,1,u_partition4/input692/A,u_partition4/input692/A
FF,shift,extracted,u_partition5,scan_en_in,1,0,10000,3000.00,7000.00,25.0,8172.6,307.25,1,u_partition5/input692/A,u_partition5/input692/A
FF,shift,extracted,u_partition6,scan_en_in,1,0,10000,3000.00,7000.00,25.0,7980.87,463.85,1,u_partition6/input692/A,u_partition6/input692/A
FF,shift,extracted,u_partition7,scan_en_in,1,0,10000,3000.00,7000.00,25.0,7867.67,554.26,1,u_partition7/input692/A,u_partition7/input692/A
FF,shift,extracted,u_partition0,scan_in,8,0,10000,3000.00,7000.00,25.0,8750.69,27.77,8,u_partition0/hold8640/A,u_partition0/hold8230/A
FF,shift,extracted,u_partition1,scan_in,8,0,10000,3000.00,7000.00,25.0,8611.61,96.33,8,u_partition1/hold8298/A,u_partition1/hold8998/A
FF,shift,extracted,u_partition2,scan_in,8,0,10000,3000.00,7000.00,25.0,8501.4,208.55,8,u_partition2/hold8298/A,u_partition2/hold6640/A
FF,shift,extracted,u_partition3,scan_in,8,0,10000,3000.00,7000.00,25.0,8354.96,301.1,8,u_partition3/hold8232/A,u_partition3/hold8230/A
FF,shift,extracted,u_partition4,scan_in,8,0,10000,3000.00,7000.00,25.0,8765.66,15.42,8,u_partition4/hold8232/A,u_partition4/hold8230/A
FF,shift,extracted,u_partition5,scan_in,8,0,10000,3000.00,7000.00,25.0,8590.42,83.14,8,u_partition5/hold8298/A,u_partition5/hold8230/A
FF,shift,extracted,u_partition6,scan_in,8,0,10000,3000.00,7000.00,25.0,8489.24,192.82,8,u_partition6/hold8640/A,u_partition6/hold8998/A
FF,shift,extracted,u_partition7,scan_in,8,0,10000,3000.00,7000.00,25.0,8345.26,294.34,8,u_partition7/hold8232/A,u_partition7/hold8230/A
FF,shift,extracted,u_partition0,scan_out,8,0,10000,3000.00,7000.00,-7.0,8800.15,52.09,8,place18306/A,output2524/A
FF,shift,extracted,u_partition1,scan_out,8,0,10000,3000.00,7000.00,-7.0,8693.32,133.65,8,scanrep_15_1/A,scanrep_8_1/A
FF,shift,extracted,u_partition2,scan_out,8,0,10000,3000.00,7000.00,-7.0,8581.53,231.88,8,scanrep_21_1/A,scanrep_19_1/A
FF,shift,extracted,u_partition3,scan_out,8,0,10000,3000.00,7000.00,-7.0,8446.03,294.89,8,scanrep_30_1/A,scanrep_24_1/A
FF,shift,extracted,u_partition4,scan_out,8,0,10000,3000.00,7000.00,-7.0,8809.96,70.28,8,wire22963/A,output2550/A
FF,shift,extracted,u_partition5,scan_out,8,0,10000,3000.00,7000.00,-7.0,8695.77,133.9,8,scanrep_47_1/A,scanrep_40_1/A
FF,shift,extracted,u_partition6,scan_out,8,0,10000,3000.00,7000.00,-7.0,8568.34,232.89,8,scanrep_55_1/A,scanrep_48_1/A
FF,shift,extracted,u_partition7,scan_out,8,0,10000,3000.00,7000.00,-7.0,8419.67,324.14,8,scanrep_63_1/A,scanrep_59_1/A
