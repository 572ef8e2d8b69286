# Sign-off of the top level with eight hardened partitions
include = ["signoff/timmins_iotlb.limits.toml", "signoff/timmins_iotlb.bumps.toml"]
design = "design.json"
patience = 4

# Flow variants of the top and of the partition whose views it reads (signoff run ... -D variant=NAME)
[vars]
variant = "final"
partition_variant = "final"

[files]
synth = "build/timmins_iotlb/results/asap7/timmins_iotlb/$variant/1_2_yosys.v"
odb = "build/timmins_iotlb/results/asap7/timmins_iotlb/$variant/6_final.odb"
gds = "build/timmins_iotlb/results/asap7/timmins_iotlb/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/timmins_iotlb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/timmins_iotlb_shift.sdc"]

# Port drivers and loads, and the budgets that the specification leaves to the project: the scan ports in the
# functional mode, and every port in the shift mode, where the root-port, IOMMU and APB budgets still apply.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1111]
output_ns = [0.0, 0.1111]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

# reserved fields
[[allow]]
what = "constant_output"
names = [
  "rp*_cpl_data[64]", "rp*_cpl_data[65]", "rp*_cpl_data[66]", "rp*_cpl_data[67]", "rp*_cpl_data[68]", "rp*_cpl_data[69]", "rp*_cpl_data[70]", "rp*_cpl_data[71]",
  "rp*_cpl_data[72]", "rp*_cpl_data[73]", "rp*_cpl_data[74]", "rp*_cpl_data[75]", "rp*_cpl_data[76]", "rp*_cpl_data[77]", "rp*_cpl_data[78]", "rp*_cpl_data[79]",
  "rp*_cpl_data[80]", "rp*_cpl_data[81]", "rp*_cpl_data[82]", "rp*_cpl_data[83]", "rp*_cpl_data[84]", "rp*_cpl_data[85]", "rp*_cpl_data[86]", "rp*_cpl_data[87]",
  "rp*_cpl_data[88]", "rp*_cpl_data[89]", "rp*_cpl_data[90]", "rp*_cpl_data[91]", "rp*_cpl_data[92]", "rp*_cpl_data[93]", "rp*_cpl_data[94]", "rp*_cpl_data[95]",
  "rp*_cpl_data[96]", "rp*_cpl_data[97]", "rp*_cpl_data[98]", "rp*_cpl_data[99]", "rp*_cpl_data[100]", "rp*_cpl_data[101]", "rp*_cpl_data[102]", "rp*_cpl_data[103]",
  "rp*_cpl_data[104]", "rp*_cpl_data[105]", "rp*_cpl_data[106]", "rp*_cpl_data[107]", "rp*_cpl_data[108]", "rp*_cpl_data[109]", "rp*_cpl_data[110]", "rp*_cpl_data[111]",
  "rp*_cpl_data[112]", "rp*_cpl_data[113]", "rp*_cpl_data[114]", "rp*_cpl_data[115]", "rp*_cpl_data[116]", "rp*_cpl_data[117]", "rp*_cpl_data[118]", "rp*_cpl_data[119]",
  "rp*_cpl_data[120]", "rp*_cpl_data[121]", "rp*_cpl_data[122]", "rp*_cpl_data[123]", "rp*_cpl_data[124]", "rp*_cpl_data[125]", "rp*_cpl_data[126]", "rp*_cpl_data[127]",
]
reason = "bits 127:64 of every root-port completion are reserved and tied to zero at the top (Timmins-IOTLB interface, Root-port completions)"

[[allow]]
what = "unread_input"
names = ["iommu_rsp_data[104]", "iommu_rsp_data[105]", "iommu_rsp_data[106]", "iommu_rsp_data[107]", "iommu_rsp_data[108]", "iommu_rsp_data[109]", "iommu_rsp_data[110]", "iommu_rsp_data[111]", "iommu_rsp_data[112]", "iommu_rsp_data[113]", "iommu_rsp_data[114]", "iommu_rsp_data[115]", "iommu_rsp_data[116]", "iommu_rsp_data[117]", "iommu_rsp_data[118]", "iommu_rsp_data[119]", "iommu_rsp_data[120]", "iommu_rsp_data[121]", "iommu_rsp_data[122]", "iommu_rsp_data[123]", "iommu_rsp_data[124]", "iommu_rsp_data[125]", "iommu_rsp_data[126]", "iommu_rsp_data[127]"]
reason = "no IOMMU response has a field above bit 103 (Timmins-IOTLB interface, IOMMU messages)"

[[allow]]
what = "unread_input"
names = ["apb_pprot", "apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are whole words, selected by apb_paddr[15:2], and apb_pprot is ignored (Timmins-IOTLB interface, APB registers)"

[[allow]]
what = "constant_output"
names = ["iommu_req_data[100]", "iommu_req_data[101]", "iommu_req_data[102]", "iommu_req_data[103]", "iommu_req_data[104]", "iommu_req_data[105]", "iommu_req_data[106]", "iommu_req_data[107]", "iommu_req_data[108]", "iommu_req_data[109]", "iommu_req_data[110]", "iommu_req_data[111]", "iommu_req_data[112]", "iommu_req_data[113]", "iommu_req_data[114]", "iommu_req_data[115]", "iommu_req_data[116]", "iommu_req_data[117]", "iommu_req_data[118]", "iommu_req_data[119]", "iommu_req_data[120]", "iommu_req_data[121]", "iommu_req_data[122]", "iommu_req_data[123]", "iommu_req_data[124]", "iommu_req_data[125]", "iommu_req_data[126]", "iommu_req_data[127]"]
reason = "no IOMMU request has a field above bit 99, and the unused bits are driven as zero (Timmins-IOTLB interface, IOMMU messages)"

# clock and reset crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clk_reset_sync.u_sync.meta"]
reason = "rst_n is asynchronous and enters the clk domain only through its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_pclk_reset_sync.u_sync.meta"]
reason = "presetn is asynchronous and enters the pclk domain only through its reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["spine_reset"]
reason = "the APB side learns that clk is in reset through a two-stage synchronizer and answers with PSLVERR"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.cross_req", "u_apb_target.cross_ack"]
reason = "four-phase request and acknowledge of the APB crossing, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.cross_write", "u_apb_slave.cross_wdata", "u_apb_slave.cross_addr"]
reason = "the access is held from before the request rises until the acknowledge is seen, and is taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_target.cross_rdata", "u_apb_target.cross_error"]
reason = "read data and error are held from before the acknowledge rises until the next access, and are taken on the synchronized acknowledge"

# the hardened partition, by its abstract and per-corner views
[[macro]]
name = "iotlb_partition"
lef = "build/iotlb_partition/results/asap7/iotlb_partition/$partition_variant/iotlb_partition.lef"
gds = "build/iotlb_partition/results/asap7/iotlb_partition/$partition_variant/6_final.gds"
lib = { slow = "build/iotlb_partition/results/asap7/iotlb_partition/$partition_variant/iotlb_partition_slow.lib", fast = "build/iotlb_partition/results/asap7/iotlb_partition/$partition_variant/iotlb_partition_fast.lib", typical = "build/iotlb_partition/results/asap7/iotlb_partition/$partition_variant/iotlb_partition_typical.lib" }

# memories inside the partition, with the project's behavioural models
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

# activity for power from the mixed traffic of the workload run
[power]
workload = "test=workload"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"
