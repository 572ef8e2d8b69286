# Timmins-IOTLB build

SHELL := /bin/bash
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
export TMPDIR := /tmp

.PHONY: handoff top-signoff
.PHONY: all ci ci-function-partition ci-function-top ci-flow function early model model-negative signoff clean reset-x reset-x-bad scan-shift scan-shift-bad

all: signoff

-include flow/partition.mk
-include flow/top.mk
-include flow/checks.mk
-include flow/flat.mk
-include flow/handoff.mk
-include flow/picture.mk

CI_PARTITION_ODB = build/iotlb_partition/results/asap7/iotlb_partition/base/3_3_place_gp.odb
CI_TOP_NETLIST = build/timmins_iotlb/results/asap7/timmins_iotlb/base/1_2_yosys.v
# CI builds only the variant base, which the sign-off configurations are pointed at
CI_VARIANTS = -D variant=base

# run every check of a landing: benches and mutants, the flow through global placement, the early
# sign-off of both levels, the floorplan and scan checks and the reset check
ci:
	$(MAKE) --no-print-directory -j 3 ci-function-partition ci-function-top ci-flow
	$(MAKE) --no-print-directory early reset-x reset-x-bad scan-shift SCAN_ODB=$(CI_PARTITION_ODB)
	@echo "ci: every check passed"

# run the benches, coverage and mutants at both levels
function: ci-function-partition ci-function-top

ci-function-partition:
	$(SIGNOFF) run signoff/iotlb_partition.toml $(CI_VARIANTS) -j 4 --only lock,design,bench,coverage,mutants --out build/ci/partition_function

ci-function-top:
	$(SIGNOFF) run signoff/timmins_iotlb.toml $(CI_VARIANTS) -j 8 --only lock,design,bench,coverage,mutants --out build/ci/top_function

# take the partition through global placement and synthesize the top
# The flow's own makefile is not safe in parallel, so these run serially even under make -j.
ci-flow:
	$(MAKE) --no-print-directory -j1 partition-ci
	$(MAKE) --no-print-directory -j1 top-synth

# judge both levels' constraints before routing
early:
	$(SIGNOFF) run signoff/iotlb_partition.toml $(CI_VARIANTS) -j $(SIGNOFF_JOBS) --early $(CI_PARTITION_ODB) --out build/ci/partition_early
	$(SIGNOFF) run signoff/timmins_iotlb.toml $(CI_VARIANTS) -j $(SIGNOFF_JOBS) --early $(CI_TOP_NETLIST) --out build/ci/top_early

# check that no control output is unknown after reset, in four-state simulation
reset-x:
	scripts/reset_x_check.sh

# show that the reset check fails on a unit with a reset removed
reset-x-bad:
	@if scripts/reset_x_check.sh --bad; then echo "FAIL: the reset check passed a unit without its reset"; exit 1; \
	else echo "PASS: the reset check failed on the unit without its reset, as it must"; fi

# shift patterns through every scan chain of the placed partition
SCAN_ODB ?= build/iotlb_partition/results/asap7/iotlb_partition/base/3_place.odb
scan-shift:
	scripts/scan_shift_check.sh --odb $(SCAN_ODB)

# show that the scan check fails on a cut chain and on a flop without its clock
scan-shift-bad:
	@for damage in link clock; do \
	  if scripts/scan_shift_check.sh --odb $(SCAN_ODB) --bad $$damage; then \
	    echo "FAIL: the scan check passed a netlist with a $$damage fault"; exit 1; \
	  else echo "PASS: the scan check failed on a $$damage fault, as it must"; fi; \
	done

# check the protocol models outside CI
model:
	$(MAKE) -C model

# show that each model fails without one rule of the plan
model-negative:
	$(MAKE) -C model negative

# rebuild both levels to GDS and run the sign-off command and the own checks
# Each level is routed in the variant base and repaired by ECO rounds, each timed with sign-off's own extraction of
# the round before. The partition takes eco from base and eco2 from eco, the round that followed the rebudget of its
# port constraints; eco2 is signed off and handed off, and the top is built on its views. The top takes eco from
# base, eco2 from eco, the round that balances the clock trunk, eco3 from eco2, which trades the root-port
# completion-ready inputs' spare hold for setup, and eco4 from eco3, which makes the top's register trees track the
# partitions' registers at FF as well as at SS, and eco5 from eco4, which routes again three tap nets that eco4
# left too close to the trunk (doc/plan.rst, Clock trunk balance, Root-port hold at the top and Top register clock
# across corners).
FINAL = PARTITION_VARIANT=eco2 TOP_VARIANT=eco5
TOP_ECO2_SWAPS = clktrunk_col2=BUFx12f_ASAP7_75t_L clktrunk_east=BUFx12f_ASAP7_75t_L \
  clktrunk_col0=BUFx8_ASAP7_75t_L clktrunk_col3=BUFx8_ASAP7_75t_L
TOP_ECO3_SWAPS = $(foreach cell,hold22324 hold22323 hold22261 hold22329 hold22325 hold22322 hold22260 hold22328 \
  input706 input836 input1096 input1226 input1356 input1486 input1616,$(cell)=BUFx4f_ASAP7_75t_SL) input966=BUFx6f_ASAP7_75t_SL
# Delay cells in the tap chains, after every register-tree buffer has taken the SLVT flavor (run 030)
TOP_ECO4_SWAPS = clktap_0_chain2=HB4xp67_ASAP7_75t_SL clktap_0_chain1=HB2xp67_ASAP7_75t_SL \
  clktap_1_chain6=HB3xp67_ASAP7_75t_SL clktap_2_chain2=HB4xp67_ASAP7_75t_SL clktap_3_chain1=HB4xp67_ASAP7_75t_SL \
  clktap_4_chain1=HB4xp67_ASAP7_75t_SL clktap_5_chain1=HB4xp67_ASAP7_75t_SL clktap_6_chain2=HB4xp67_ASAP7_75t_SL \
  clktap_6_chain1=HB2xp67_ASAP7_75t_SL clktap_7_chain3=HB2xp67_ASAP7_75t_SL clktap_8_chain4=HB2xp67_ASAP7_75t_SL \
  clktap_9_chain4=HB4xp67_ASAP7_75t_SL clktap_9_chain1=HB2xp67_ASAP7_75t_SL clktap_10_chain3=HB1xp67_ASAP7_75t_SL
# The stages run in three steps: the partition's build; then its sign-off beside the top's build on its views;
# then the top's sign-off beside the hand-off, the own checks and flat timing. Each stage's wall time goes to
# build/stage_times.csv. Thread counts are pinned in each stage, so that a run repeats exactly.
STAGE = scripts/stage_time.sh
signoff:
	rm -f build/stage_times.csv
	$(STAGE) partition-build $(MAKE) --no-print-directory signoff-partition-build
	$(MAKE) --no-print-directory -j2 signoff-step2-partition signoff-step2-top
	$(MAKE) --no-print-directory -j2 signoff-step3-top signoff-step3-checks
	@echo "signoff: every stage passed"; cat build/stage_times.csv

.PHONY: signoff-partition-build signoff-step2-partition signoff-step2-top signoff-step3-top signoff-step3-checks
signoff-partition-build:
	$(STAGE) partition-flow $(MAKE) --no-print-directory -j1 partition-final
	$(STAGE) partition-parasitics-base $(SIGNOFF) run signoff/iotlb_partition.toml -D variant=base --only parasitics --out build/signoff/iotlb_partition_base
	$(STAGE) partition-eco $(MAKE) --no-print-directory -j1 partition-eco PARTITION_VARIANT=eco PARTITION_ECO_FROM=base \
	  PARTITION_ECO_PARASITICS=$(CURDIR)/build/signoff/iotlb_partition_base/parasitics
	$(STAGE) partition-parasitics-eco $(SIGNOFF) run signoff/iotlb_partition.toml -D variant=eco --only parasitics --out build/signoff/iotlb_partition_eco
	$(STAGE) partition-eco2 $(MAKE) --no-print-directory -j1 partition-eco PARTITION_VARIANT=eco2 PARTITION_ECO_FROM=eco \
	  PARTITION_ECO_PARASITICS=$(CURDIR)/build/signoff/iotlb_partition_eco/parasitics
	$(STAGE) partition-abstract $(MAKE) --no-print-directory -j1 partition-abstract PARTITION_VARIANT=eco2

signoff-step2-partition:
	$(STAGE) partition-signoff $(MAKE) --no-print-directory -j1 partition-signoff SIGNOFF_JOBS=4
	$(STAGE) partition-scan-shift $(MAKE) --no-print-directory scan-shift $(FINAL) SCAN_ODB=build/iotlb_partition/results/asap7/iotlb_partition/eco2/6_final.odb
	$(STAGE) reset-x $(MAKE) --no-print-directory reset-x

signoff-step2-top:
	$(STAGE) top-place $(MAKE) --no-print-directory -j1 top-place
	$(STAGE) top-cts $(MAKE) --no-print-directory -j1 top-cts
	$(STAGE) top-grt $(MAKE) --no-print-directory -j1 top-grt
	$(STAGE) top-route $(MAKE) --no-print-directory -j1 top-route
	$(STAGE) top-final $(MAKE) --no-print-directory -j1 top-final
	$(STAGE) top-eco $(MAKE) --no-print-directory -j1 top-eco TOP_VARIANT=eco TOP_ECO_FROM=base
	$(STAGE) top-parasitics-eco $(SIGNOFF) run signoff/timmins_iotlb.toml -D variant=eco --only parasitics --out build/signoff/timmins_iotlb_eco
	$(STAGE) top-eco2 $(MAKE) --no-print-directory -j1 top-eco TOP_VARIANT=eco2 TOP_ECO_FROM=eco TOP_ECO_HOLD_MARGIN=-7 \
	  TOP_ECO_SPEF_SLOW=$(CURDIR)/build/signoff/timmins_iotlb_eco/parasitics/SS.spef \
	  TOP_ECO_SPEF_FAST=$(CURDIR)/build/signoff/timmins_iotlb_eco/parasitics/FF.spef TOP_ECO_SWAPS="$(TOP_ECO2_SWAPS)"
	$(STAGE) top-parasitics-eco2 $(SIGNOFF) run signoff/timmins_iotlb.toml -D variant=eco2 --only parasitics --out build/signoff/timmins_iotlb_eco2
	$(STAGE) top-eco3 $(MAKE) --no-print-directory -j1 top-eco TOP_VARIANT=eco3 TOP_ECO_FROM=eco2 TOP_ECO_HOLD_MARGIN=-11 TOP_ECO_REROUTE_ALL=0 \
	  TOP_ECO_SPEF_SLOW=$(CURDIR)/build/signoff/timmins_iotlb_eco2/parasitics/SS.spef \
	  TOP_ECO_SPEF_FAST=$(CURDIR)/build/signoff/timmins_iotlb_eco2/parasitics/FF.spef TOP_ECO_SWAPS="$(TOP_ECO3_SWAPS)"
	$(STAGE) top-parasitics-eco3 $(SIGNOFF) run signoff/timmins_iotlb.toml -D variant=eco3 --only parasitics --out build/signoff/timmins_iotlb_eco3
	$(STAGE) top-eco4 $(MAKE) --no-print-directory top-eco4
	$(STAGE) top-parasitics-eco4 $(SIGNOFF) run signoff/timmins_iotlb.toml -D variant=eco4 --only parasitics --out build/signoff/timmins_iotlb_eco4
	$(STAGE) top-eco5 $(MAKE) --no-print-directory top-eco5

signoff-step3-top:
	$(STAGE) top-signoff $(MAKE) --no-print-directory top-signoff SIGNOFF_JOBS=8

signoff-step3-checks:
	$(STAGE) handoff $(MAKE) --no-print-directory -j1 handoff handoff-check $(FINAL)
	$(STAGE) top-scan-shift $(MAKE) --no-print-directory top-scan-check $(FINAL) TOP_SCAN_ODB=build/timmins_iotlb/results/asap7/timmins_iotlb/eco5/6_final.odb
	$(STAGE) check-levels $(MAKE) --no-print-directory check-levels $(FINAL)
	$(STAGE) flat-timing $(MAKE) --no-print-directory flat-timing FLAT_ARGS="--top-variant eco5 --part-variant eco2"

# the top's fourth ECO round, on sign-off's extraction of the third
.PHONY: top-eco4
top-eco4:
	$(MAKE) --no-print-directory -j1 top-eco TOP_VARIANT=eco4 TOP_ECO_FROM=eco3 TOP_ECO_HOLD_MARGIN=1.5 TOP_ECO_REROUTE_ALL=0 \
	  TOP_ECO_SPEF_SLOW=$(CURDIR)/build/signoff/timmins_iotlb_eco3/parasitics/SS.spef \
	  TOP_ECO_SPEF_FAST=$(CURDIR)/build/signoff/timmins_iotlb_eco3/parasitics/FF.spef \
	  TOP_ECO_CLOCK_FLAVOR=SL TOP_ECO_SWAPS="$(TOP_ECO4_SWAPS)"

# the top's fifth ECO round: three tap nets routed again clear of the trunk (run 032)
.PHONY: top-eco5
top-eco5:
	$(MAKE) --no-print-directory -j1 top-eco TOP_VARIANT=eco5 TOP_ECO_FROM=eco4 TOP_ECO_HOLD_MARGIN=0 TOP_ECO_REROUTE_ALL=0 \
	  TOP_ECO_SPEF_SLOW=$(CURDIR)/build/signoff/timmins_iotlb_eco4/parasitics/SS.spef \
	  TOP_ECO_SPEF_FAST=$(CURDIR)/build/signoff/timmins_iotlb_eco4/parasitics/FF.spef \
	  TOP_ECO_REROUTE_NETS="clktap_branch1_net clktap_3_chain1_net clktap_7_chain2_net"

# run every check of the top on its final layout
top-signoff:
	$(SIGNOFF) run signoff/timmins_iotlb.toml -j $(SIGNOFF_JOBS) --out build/signoff/timmins_iotlb

clean:
	rm -rf build/*
