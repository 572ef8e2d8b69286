# Sign-off of the hardened root-port partition
include = "signoff/iotlb_partition.limits.toml"
design = "designs/iotlb_partition.json"

# Flow variant of the layout (signoff run ... -D variant=NAME): final, the routed partition after the ECO round of
# make signoff
[vars]
variant = "final"

[files]
synth = "build/iotlb_partition/results/asap7/iotlb_partition/$variant/1_2_yosys.v"
odb = "build/iotlb_partition/results/asap7/iotlb_partition/$variant/6_final.odb"
gds = "build/iotlb_partition/results/asap7/iotlb_partition/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/iotlb_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iotlb_partition_shift.sdc"]

# Port budgets of the partition after the rebudget (rp_* input hold from 16 to 6 ps, from flat timing run 019).
# Root-port ports carry the top's 722 ps plus its port buffer and band wire; spine ports leave the partition 30%
# of the period from pin to register.
[[timing.port]]
name = "rp_*"
input_ns = [0.006, 0.762]
output_ns = [0.016, 0.762]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 1.5

[[timing.port]]
name = "*"
input_ns = [0.025, 0.778]
output_ns = [-0.007, 0.778]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 1.5

# reserved fields
[[allow]]
what = "constant_output"
names = [
  "rp_cpl_data[64]", "rp_cpl_data[65]", "rp_cpl_data[66]", "rp_cpl_data[67]", "rp_cpl_data[68]", "rp_cpl_data[69]", "rp_cpl_data[70]", "rp_cpl_data[71]",
  "rp_cpl_data[72]", "rp_cpl_data[73]", "rp_cpl_data[74]", "rp_cpl_data[75]", "rp_cpl_data[76]", "rp_cpl_data[77]", "rp_cpl_data[78]", "rp_cpl_data[79]",
  "rp_cpl_data[80]", "rp_cpl_data[81]", "rp_cpl_data[82]", "rp_cpl_data[83]", "rp_cpl_data[84]", "rp_cpl_data[85]", "rp_cpl_data[86]", "rp_cpl_data[87]",
  "rp_cpl_data[88]", "rp_cpl_data[89]", "rp_cpl_data[90]", "rp_cpl_data[91]", "rp_cpl_data[92]", "rp_cpl_data[93]", "rp_cpl_data[94]", "rp_cpl_data[95]",
  "rp_cpl_data[96]", "rp_cpl_data[97]", "rp_cpl_data[98]", "rp_cpl_data[99]", "rp_cpl_data[100]", "rp_cpl_data[101]", "rp_cpl_data[102]", "rp_cpl_data[103]",
  "rp_cpl_data[104]", "rp_cpl_data[105]", "rp_cpl_data[106]", "rp_cpl_data[107]", "rp_cpl_data[108]", "rp_cpl_data[109]", "rp_cpl_data[110]", "rp_cpl_data[111]",
  "rp_cpl_data[112]", "rp_cpl_data[113]", "rp_cpl_data[114]", "rp_cpl_data[115]", "rp_cpl_data[116]", "rp_cpl_data[117]", "rp_cpl_data[118]", "rp_cpl_data[119]",
  "rp_cpl_data[120]", "rp_cpl_data[121]", "rp_cpl_data[122]", "rp_cpl_data[123]", "rp_cpl_data[124]", "rp_cpl_data[125]", "rp_cpl_data[126]", "rp_cpl_data[127]",
]
reason = "bits 127:64 of every root-port completion are reserved and driven as zero (Timmins-IOTLB interface, Root-port completions)"

[[allow]]
what = "unread_input"
names = ["cfg_req_wdata[21]", "cfg_req_wdata[22]", "cfg_req_wdata[23]", "cfg_req_wdata[24]", "cfg_req_wdata[25]", "cfg_req_wdata[26]", "cfg_req_wdata[27]", "cfg_req_wdata[28]", "cfg_req_wdata[29]", "cfg_req_wdata[30]", "cfg_req_wdata[31]"]
reason = "no configuration register has a field above bit 20, and reserved write bits are ignored (Timmins-IOTLB interface, Partition registers)"

[[allow]]
what = "unread_input"
names = ["rp_req_header[15]", "rp_req_header[53]", "rp_req_header[54]", "rp_req_header[55]", "rp_req_header[56]", "rp_req_header[57]", "rp_req_header[58]", "rp_req_header[59]", "rp_req_header[60]", "rp_req_header[61]", "rp_req_header[62]", "rp_req_header[63]", "rp_req_header[116]", "rp_req_header[117]", "rp_req_header[118]", "rp_req_header[119]", "rp_req_header[120]", "rp_req_header[121]", "rp_req_header[122]", "rp_req_header[123]", "rp_req_header[124]", "rp_req_header[125]", "rp_req_header[126]", "rp_req_header[127]"]
reason = "request header bits 15, 63:53 and 127:116 are reserved in every root-port message and ignored on input (Timmins-IOTLB interface, Root-port requests)"

# kit macros with the project's behavioural models
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by the flow after synthesis"
