# iotlb_partition flow settings

export DESIGN_NAME     = iotlb_partition
export DESIGN_NICKNAME = iotlb_partition
export PLATFORM        = asap7

PARTITION_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
PARTITION_HOOKS = $(PARTITION_ROOT)/flow/scripts
PARTITION_MACROS = fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64

# Threads, pinned so that runs repeat
export NUM_CORES = 8
export OR_SEED   = 1

# Sources, as the design description lists them
PARTITION_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                   $(PARTITION_ROOT)/designs/iotlb_partition.json)
export VERILOG_FILES      = $(addprefix $(PARTITION_ROOT)/,$(PARTITION_RTL))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(PARTITION_ROOT)/constraints/iotlb_partition.sdc
export PARTITION_SDC      = $(SDC_FILE)

# Macros (typical views only, used at every corner)
export ADDITIONAL_LEFS = $(foreach m,$(PARTITION_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(PARTITION_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# Libraries and corners
# LVT is the primary flavour, for the clock tree and the flops; SLVT is left to timing repair.
export ASAP7_USE_VT   = LVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export SYNTH_SCRIPT            = $(PARTITION_HOOKS)/partition_synth.tcl
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export PARTITION_FLATTEN_MODULES = iotlb_lowest_first iotlb_skid
export ABC_CLOCK_PERIOD_IN_PS  = 1111
export PARTITION_CLOCK_GATE    = ICGx1_ASAP7_75t_L
export PARTITION_GATE_MIN_BITS = 8

# Floorplan
# The outline is derived in the record of the first synthesis: 53% start utilization
# with scan flops and taps, a 2:1 die, 387 rows.
export DIE_AREA            = 0 0 213.30 106.65
export CORE_AREA           = 1.08 1.08 212.22 105.57
export PARTITION_BAND_UM   = 8.1
export PARTITION_CHANNEL_UM = 14.04
export MACRO_PLACEMENT_TCL = $(PARTITION_HOOKS)/partition_macros.tcl
export MACRO_PLACE_HALO    = 2 2
export POST_FLOORPLAN_TCL  = $(PARTITION_HOOKS)/partition_scan_swap.tcl
export PDN_TCL             = $(PARTITION_HOOKS)/partition_pdn.tcl

# Pins
export PRE_IO_PLACEMENT_TCL = $(PARTITION_HOOKS)/partition_pins.tcl
export IO_PLACER_H          = M4
export IO_PLACER_V          = M5
export PLACE_PINS_ARGS      = -min_distance 4 -min_distance_in_tracks -exclude left:* -exclude right:*

# Placement
export PLACE_DENSITY         = 0.62
export PRE_GLOBAL_PLACE_TCL  = $(PARTITION_HOOKS)/partition_pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(PARTITION_HOOKS)/partition_global_place.tcl
export PARTITION_SCAN_CHAINS = 8
export POST_DETAIL_PLACE_TCL = $(PARTITION_HOOKS)/partition_detail_place.tcl

# Timing repair
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 10
export TNS_END_PERCENT    = 100

# Clock tree
# Repair waits for the hook, which reads the SDC again once the tree is built.
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL            = $(PARTITION_HOOKS)/partition_cts.tcl
export POST_CTS_TCL           = $(PARTITION_HOOKS)/partition_post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export PARTITION_MACRO_CLOCK_LEVELS = 1
# Register groups more than this far before the latest register at SS, on the placement estimate, are moved later by
# delay buffers (partition_clock_balance.tcl). The routed skew came out at 0.9 of the estimate's (run 037).
export PARTITION_CLOCK_WINDOW_PS    = 55
export PARTITION_CLOCK_DELAY_BUFFER = BUFx2_ASAP7_75t_L

# Routing layers
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6

# Routing, fill and GDS
# Fill is plain filler in both flavours, since a gap beside an SLVT cell takes an SLVT filler.
# The register files have no layout.
export FILL_CELLS      = $(foreach vt,L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
export GDS_ALLOW_EMPTY = fake.*

# Reports
export SKIP_REPORT_METRICS = 0
