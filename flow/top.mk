# Top-level flow targets

TOP_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TOP_CONFIG  := $(TOP_PROJECT)/flow/timmins_iotlb/config.mk
TOP_WORK    := $(TOP_PROJECT)/build/timmins_iotlb
TOP_VARIANT ?= base
TOP_RESULTS := $(TOP_WORK)/results/asap7/timmins_iotlb/$(TOP_VARIANT)
TOP_REPORTS := $(TOP_WORK)/reports/asap7/timmins_iotlb/$(TOP_VARIANT)
TOP_STUB    := $(TOP_PROJECT)/build/top_views

# Partition views
# The flow reads the partition's views where sign-off reads them (signoff/timmins_iotlb.toml), the partition's
# results folder, once the LEF and all three Liberty files stand there. Until then, as in CI, which synthesizes
# the top from a clean checkout, it takes the stand-in. The views are only read, never written, from here.
# TOP_PARTITION_VARIANT names the partition's flow variant whose views the top reads: final, the routed partition after
# its ECO round (partition-eco); make signoff builds the top on base and repairs it on final.
TOP_PARTITION_VARIANT ?= final
PARTITION_ABSTRACT := $(TOP_PROJECT)/build/iotlb_partition/results/asap7/iotlb_partition/$(TOP_PARTITION_VARIANT)
PARTITION_VIEW_FILES = $(addprefix $(PARTITION_ABSTRACT)/,iotlb_partition.lef \
                       iotlb_partition_slow.lib iotlb_partition_typical.lib iotlb_partition_fast.lib)
PARTITION_VIEWS ?= $(if $(filter 4,$(words $(wildcard $(PARTITION_VIEW_FILES)))),$(PARTITION_ABSTRACT),$(TOP_STUB))

# Interim views for the tree: the partition's, with the clk pin's load of its built tree (12.1 fF: two BUFx12
# inputs and 9.8 fF of wire on its 4_cts database of 04:38) in place of the placed database's 2,482 fF, and its
# register insertion (315 ps SS, 240 TT, 190 FF) added to every clk arc. Use them with
# PARTITION_VIEWS=$(TOP_CTS_VIEWS) until the views come from the routed partition (see top_cts_views.py).
TOP_CTS_VIEWS = $(TOP_WORK)/partition_views_cts
TOP_CTS_VIEWS_CLK_FF ?= 12.1

.PHONY: top-cts-views
top-cts-views:
	python3 $(TOP_PROJECT)/flow/scripts/top_cts_views.py $(PARTITION_ABSTRACT) $(TOP_CTS_VIEWS) --clk-ff $(TOP_CTS_VIEWS_CLK_FF)

# Record which views a stage read, since the partition rewrites them during the day
TOP_RECORD_VIEWS = mkdir -p $(TOP_WORK)/views && \
  (date -u; ls -l --time-style=+%FT%T $(PARTITION_VIEWS)/iotlb_partition*.l*; \
   md5sum $(PARTITION_VIEWS)/iotlb_partition*.l*) > $(TOP_WORK)/views/$(TOP_VARIANT)_$(1).txt

# The platform sets DONT_USE_CELLS after the design's settings, so the list is given on the command line.
# DFFHQx4 is left out because it has no scan twin. SDFH stays usable, as in the partition, so that repair can size
# the scan flops that top_scan_swap.tcl puts in. The list keeps repair from resizing the clock gates; synthesis
# names its gate cell itself (TOP_CLOCK_GATE), as the partition's does.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*

# How far after its clock pin a partition clocks its registers, for the top's registers to match: the views
# written from the routed partition carry that insertion in every arc, those from the placed one none.
PARTITION_ABSTRACT_LOG := $(TOP_PROJECT)/build/iotlb_partition/logs/asap7/iotlb_partition/$(TOP_PARTITION_VARIANT)/partition_abstract_slow.log
# For views from the routed partition it is the mean register latency of the partition's final report at SS
# (midway between early and late) times 1.05, since the top's tree compares late arrivals: 248.8 ps gave 261 on
# the views of 06:34. 315 (the plan's figure) stands in where the report has no such line. The interim views
# (top-cts-views) carry an assumed 315 ps; the stand-in none.
PARTITION_FINAL_REPORT := $(TOP_PROJECT)/build/iotlb_partition/logs/asap7/iotlb_partition/$(TOP_PARTITION_VARIANT)/partition_final_report.log
PARTITION_REPORTED_INSERTION = $(shell awk '$$1 == "clock_slow_mean_ps" {printf "%.0f", $$2 * 1.05}' \
  $(PARTITION_FINAL_REPORT) 2>/dev/null)
TOP_PARTITION_CLOCK_INSERTION_PS ?= $(strip $(if $(filter $(TOP_CTS_VIEWS),$(PARTITION_VIEWS)),315, \
  $(if $(and $(filter $(PARTITION_ABSTRACT),$(PARTITION_VIEWS)), \
  $(shell grep -l 'Writing the slow view from 6_final.odb' $(PARTITION_ABSTRACT_LOG) 2>/dev/null)), \
  $(or $(PARTITION_REPORTED_INSERTION),315),0)))

TOP_ORFS = $(MAKE) --no-print-directory -C $(TOP_WORK) -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) FLOW_VARIANT=$(TOP_VARIANT) \
           PARTITION_VIEWS=$(PARTITION_VIEWS) TOP_PARTITION_VARIANT=$(TOP_PARTITION_VARIANT) DONT_USE_CELLS='$(TOP_DONT_USE)' \
           TOP_PARTITION_CLOCK_INSERTION_PS=$(TOP_PARTITION_CLOCK_INSERTION_PS)

.PHONY: top-views top-synth top-floorplan top-place top-cts top-grt top-route top-final top-report top-image
.PHONY: top-ci-early top-cts-report

# Write the stand-in partition views
$(TOP_STUB)/iotlb_partition.lef: $(TOP_PROJECT)/flow/scripts/top_stub_views.tcl
	tclsh $< $(TOP_STUB) $(TOP_STUB_SIZE)

TOP_STUB_SIZE ?= 203.04 102.60

top-views: $(TOP_STUB)/iotlb_partition.lef

$(TOP_WORK):
	mkdir -p $@

# Run the flow stages
# The flow's synthesis follows the RTL but not its script or settings, so a netlist older than either is cleared.
TOP_SYNTH_SETTINGS := $(TOP_CONFIG) $(addprefix $(TOP_PROJECT)/flow/scripts/,top_synth.tcl top_synth_blackbox.tcl)

top-synth: $(PARTITION_VIEWS)/iotlb_partition.lef | $(TOP_WORK)
	$(call TOP_CLEAR_IF_NEWER,1_2_yosys.v,$(TOP_SYNTH_SETTINGS),clean_synth)
	$(TOP_ORFS) synth

# The flow does not follow its hooks and settings, so a stage older than any of them is cleared first, with
# every stage after it. Each stage's database stays in the results folder, so a change reruns from its stage.
TOP_SETTINGS := $(TOP_CONFIG) $(addprefix $(TOP_PROJECT)/flow/scripts/, \
                top_macro_place.tcl top_floorplan.tcl top_tapcell.tcl top_pdn.tcl top_post_pdn.tcl \
                top_bumps.tcl top_scan_swap.tcl)
TOP_PLACE_SETTINGS := $(addprefix $(TOP_PROJECT)/flow/scripts/,top_release_regions.tcl top_scan_stitch.tcl)

# Clear a stage and what follows when one of its settings is newer than its database (1: database, 2: settings,
# 3: clean targets). A new partition outline or new pins need the floorplan cleared by hand.
TOP_CLEAR_IF_NEWER = @if [ -n "$$(find $(2) -newer $(TOP_RESULTS)/$(1) 2>/dev/null)" ] \
  && [ -e $(TOP_RESULTS)/$(1) ]; then \
  echo "top: settings or views newer than $(1), clearing $(3)"; $(TOP_ORFS) $(3); fi

top-floorplan: top-synth
	$(call TOP_CLEAR_IF_NEWER,2_1_floorplan.odb,$(TOP_SETTINGS),clean_floorplan clean_place clean_cts clean_route clean_finish)
	$(call TOP_RECORD_VIEWS,floorplan)
	$(TOP_ORFS) floorplan

top-place: top-floorplan
	$(call TOP_CLEAR_IF_NEWER,3_3_place_gp.odb,$(TOP_PLACE_SETTINGS),clean_place clean_cts clean_route clean_finish)
	$(call TOP_RECORD_VIEWS,place)
	$(TOP_ORFS) place

# Build the clock trunk and the leaf trees, and repair both corners against them (top_cts.tcl, top_post_cts.tcl)
# From here on each stage runs the flow's step unconditionally (its do- target) on the database that the stage
# before left. The flow's own targets would follow the chain back to synthesis whenever an RTL file or a view is
# newer, and config.mk, which holds every stage's settings, is no dependency of theirs either. After a change to
# the RTL, the floorplan or the placement, run top-place first; after a change to a stage, rerun from it.
TOP_NEED = @test -f $(TOP_RESULTS)/$(1) || { echo "top: $(1) is missing, run the stage before"; exit 1; }
TOP_NEED_IN = @test -f $(1)/$(2) || { echo "top: $(1)/$(2) is missing"; exit 1; }

top-cts:
	$(call TOP_NEED,3_place.odb)
	$(call TOP_RECORD_VIEWS,cts)
	$(TOP_ORFS) clean_cts
	$(TOP_ORFS) do-cts
	$(MAKE) --no-print-directory -f $(TOP_PROJECT)/flow/top.mk top-cts-report

# Report the trunk and the top flops' insertion at SS and FF, each corner in a session of its own
top-cts-report:
	for corner in slow fast; do \
	  cd $(TOP_WORK) && TOP_RESULTS=$(TOP_RESULTS) TOP_REPORTS=$(TOP_REPORTS) PARTITION_VIEWS=$(PARTITION_VIEWS) \
	    TOP_STAGE=$(TOP_CLOCK_STAGE) TOP_CORNER=$$corner TOP_SDC_FILE=$(TOP_PROJECT)/constraints/timmins_iotlb.sdc \
	    openroad -no_init -threads 1 -exit $(TOP_PROJECT)/flow/scripts/top_clock_report.tcl \
	    2>&1 | tee $(TOP_REPORTS)/top_clock_$(TOP_CLOCK_STAGE)_$$corner.log || exit 1; \
	done

TOP_CLOCK_STAGE ?= 4_cts

# Route globally (judge overflow and timing here first), then in detail
top-grt:
	$(call TOP_NEED,4_cts.odb)
	$(call TOP_RECORD_VIEWS,grt)
	$(TOP_ORFS) clean_route
	$(TOP_ORFS) do-5_1_grt

top-route:
	$(call TOP_NEED,5_1_grt.odb)
	$(call TOP_RECORD_VIEWS,route)
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Fill, extract, report and stream the GDS: 6_final.odb and 6_final.gds
top-final:
	$(call TOP_NEED,5_route.odb)
	$(call TOP_RECORD_VIEWS,final)
	$(TOP_ORFS) do-finish do-gds

# Repair max slew, and hold at FF, on the routed top (top_eco.tcl)
# The ECO writes into its own variant, from a copy of another variant's final database, SPEF and SDC
# (TOP_ECO_FROM), which is taken again whenever that database is newer. It reads each corner's parasitics from
# TOP_ECO_SPEF_SLOW and _FAST, the routed SPEF unless sign-off's own extraction is given. The flow's final report
# and GDS then run on the filled database that it writes. TOP_ECO_JUDGE_ONLY=1 stops after legalization.
TOP_ECO_FROM        ?= base
TOP_ECO_SOURCE       = $(TOP_WORK)/results/asap7/timmins_iotlb/$(TOP_ECO_FROM)
TOP_ECO_SPEF_SLOW   ?= $(TOP_RESULTS)/6_eco_start.spef
TOP_ECO_SPEF_FAST   ?= $(TOP_RESULTS)/6_eco_start.spef
# The slew margin was 15% in run 018, which left 3 pins over the limit at SS after routing, on nets that had been
# within 85% of it before and that the router lengthened; 25% leaves room for that.
TOP_ECO_SLEW_MARGIN ?= 25
TOP_ECO_HOLD_MARGIN ?= 6
TOP_ECO_PADDING     ?= 2
TOP_ECO_JUDGE_ONLY  ?= 0
# Reroute every signal net (1) or only those whose pins changed or moved (0); see top_eco.tcl.
TOP_ECO_REROUTE_ALL ?= 1
# The ECO's router runs on its own pinned thread count: in make signoff's step 3 beside the partition's sign-off
# (4 jobs, the first 40 minutes of the step's 90), so 13 of the machine's 15.
TOP_ECO_THREADS     ?= 13
# Clock buffers to swap (instance=master) and buffers to remove before the repair (doc/plan.rst, Clock trunk balance)
TOP_ECO_SWAPS       ?=
TOP_ECO_REMOVE      ?=
# Threshold-voltage flavor (R, L or SL) for every buffer of the top's register trees, and further flavor swaps
# (instance=master) that keep the cells' wires (doc/plan.rst, Top register clock across corners)
TOP_ECO_CLOCK_FLAVOR ?=
TOP_ECO_FLAVOR_SWAPS ?=
# Root-port inputs whose hold buffers between port and partition pin are removed, or swapped to SLVT (top_eco.tcl)
TOP_ECO_UNHOLD_PORTS ?=
TOP_ECO_SLVT_HOLD_PORTS ?=
# Nets to route again under a rule of triple spacing on M6 and M7 (see top_eco.tcl)
TOP_ECO_REROUTE_NETS ?=
# Balance the trunk's node drives on the extraction before the repair (1), see top_eco.tcl
TOP_ECO_TRUNK_BALANCE ?= 0
# Hold the trunk's kept wires through the detailed router (1), see top_eco.tcl
TOP_ECO_TRUNK_HOLD    ?= 1
TOP_ECO_TRUNK_MAX_PS  ?= 270

TOP_RUN = $(TOP_ORFS) SHELL=/bin/bash .SHELLFLAGS='-o pipefail -c' run

.PHONY: top-eco
top-eco:
	@test "$(TOP_VARIANT)" != "$(TOP_ECO_FROM)" || { echo "top: set TOP_VARIANT, the ECO never writes into $(TOP_ECO_FROM)"; exit 1; }
	$(call TOP_NEED_IN,$(TOP_ECO_SOURCE),6_final.odb)
	mkdir -p $(TOP_RESULTS)
	if [ ! -f $(TOP_RESULTS)/6_eco_start.odb ] || [ $(TOP_ECO_SOURCE)/6_final.odb -nt $(TOP_RESULTS)/6_eco_start.odb ]; then \
	  for ext in odb sdc spef; do cp -p $(TOP_ECO_SOURCE)/6_final.$$ext $(TOP_RESULTS)/6_eco_start.$$ext || exit 1; done; \
	fi
	for file in 1_2_yosys.v 1_2_yosys.sdc power_sources.toml clock_period.txt; do \
	  cp -p $(TOP_ECO_SOURCE)/$$file $(TOP_RESULTS)/ || exit 1; \
	done
	$(call TOP_RECORD_VIEWS,eco)
	$(TOP_RUN) RUN_SCRIPT=$(TOP_PROJECT)/flow/scripts/top_eco.tcl RUN_LOG_NAME_STEM=top_eco NUM_CORES=$(TOP_ECO_THREADS) \
	  TOP_ECO_SPEF_SLOW=$(TOP_ECO_SPEF_SLOW) TOP_ECO_SPEF_FAST=$(TOP_ECO_SPEF_FAST) \
	  TOP_ECO_SLEW_MARGIN=$(TOP_ECO_SLEW_MARGIN) TOP_ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
	  TOP_ECO_PADDING=$(TOP_ECO_PADDING) TOP_ECO_JUDGE_ONLY=$(TOP_ECO_JUDGE_ONLY) TOP_ECO_REROUTE_ALL=$(TOP_ECO_REROUTE_ALL) \
	  TOP_ECO_SWAPS='$(TOP_ECO_SWAPS)' TOP_ECO_REMOVE='$(TOP_ECO_REMOVE)' \
	  TOP_ECO_CLOCK_FLAVOR='$(TOP_ECO_CLOCK_FLAVOR)' TOP_ECO_FLAVOR_SWAPS='$(TOP_ECO_FLAVOR_SWAPS)' \
	  TOP_ECO_REROUTE_NETS='$(TOP_ECO_REROUTE_NETS)' TOP_ECO_TRUNK_BALANCE=$(TOP_ECO_TRUNK_BALANCE) \
	  TOP_ECO_UNHOLD_PORTS='$(TOP_ECO_UNHOLD_PORTS)' TOP_ECO_SLVT_HOLD_PORTS='$(TOP_ECO_SLVT_HOLD_PORTS)' \
	  TOP_ECO_TRUNK_MAX_PS=$(TOP_ECO_TRUNK_MAX_PS) TOP_ECO_TRUNK_HOLD=$(TOP_ECO_TRUNK_HOLD)
	if [ "$(TOP_ECO_JUDGE_ONLY)" != 1 ]; then \
	  $(TOP_ORFS) do-6_report do-gds && cp $(TOP_RESULTS)/6_1_fill.sdc $(TOP_RESULTS)/6_final.sdc; \
	fi

# Report timing at one corner (TOP_CORNER slow or fast) on the last database of a stage, from its SPEF when it has
# one and from placement estimates otherwise
TOP_STAGE ?= 3_place
TOP_CORNER ?= slow

top-report:
	cd $(TOP_WORK) && TOP_RESULTS=$(TOP_RESULTS) TOP_REPORTS=$(TOP_REPORTS) PARTITION_VIEWS=$(PARTITION_VIEWS) \
	  TOP_STAGE=$(TOP_STAGE) TOP_CORNER=$(TOP_CORNER) \
	  TOP_SDC_FILE=$(TOP_PROJECT)/constraints/timmins_iotlb.sdc \
	  openroad -no_init -threads 4 -exit $(TOP_PROJECT)/flow/scripts/top_report.tcl

# Draw the placed top
TOP_IMAGE ?= $(TOP_REPORTS)/top_place.png

top-image:
	cd $(TOP_WORK) && echo 'read_db $(TOP_RESULTS)/3_place.odb; write_def $(TOP_RESULTS)/3_place.def' | openroad -no_init -exit
	TOP_IMAGE_DEF=$(TOP_RESULTS)/3_place.def TOP_IMAGE_PNG=$(TOP_IMAGE) \
	  TOP_TECH_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  TOP_CELL_LEFS="$(foreach vt,L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)" \
	  TOP_PARTITION_LEF=$(PARTITION_VIEWS)/iotlb_partition.lef \
	  klayout -zz -r $(TOP_PROJECT)/flow/scripts/top_image.py

# Shift the top's own chains (64 and 65 on clk, 66 on pclk) through the placed netlist, and show the check
# failing on a netlist with two scan inputs swapped in chain 65, on one with a flop's clock tied off and on one
# with a clock gate's test enable tied low.
.PHONY: top-scan-check top-scan-check-bad
TOP_SCAN_ODB ?= $(TOP_RESULTS)/3_place.odb

top-scan-check:
	cd $(TOP_PROJECT) && FLOW_HOME=$(FLOW_HOME) scripts/scan_shift_check.sh --top --odb $(TOP_SCAN_ODB)

top-scan-check-bad:
	@cd $(TOP_PROJECT) && for kind in link clock gate; do \
	  FLOW_HOME=$(FLOW_HOME) scripts/scan_shift_check.sh --top --odb $(TOP_SCAN_ODB) --bad $$kind; status=$$?; \
	  if [ $$status -eq 0 ]; then \
	    echo "FAIL: the top's scan check passed a netlist damaged by $$kind"; exit 1; \
	  elif [ $$status -ne 1 ]; then \
	    echo "FAIL: the $$kind damage could not be made, so the check was not tried (exit $$status)"; exit 1; \
	  else \
	    echo "PASS: the top's scan check failed on the $$kind damage, as it must"; \
	  fi; \
	done

# Check the constraints on the synthesized top
# CI does not place the top, so the early check reads the netlist and judges no taps.
top-ci-early: top-synth
	cd $(TOP_PROJECT) && signoff run signoff/timmins_iotlb.toml --early $(TOP_RESULTS)/1_2_yosys.v
