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
	$(MAKE) --no-print-directory top-eco-open-check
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

# rebuild both levels to GDS, repair each in one ECO round, and run the sign-off command and the own checks
# Each level is routed in the variant base and repaired by one ECO round into the variant final, which is signed off
# and handed off. The partition's round is timed with sign-off's own extraction of its base layout. The top is built
# on the views of the partition's base layout, which stand an hour before the partition's round is done, and its
# round is timed on the final partition's views with the flow's own extraction of the top's base layout (the same
# extractor and rules as sign-off's). The partition's round reroutes every signal net, and its routed setup slack
# came out at +12.1 ps at SS in run 038 and at -0.2 ps in run 039 from the same placement and guides: a post-route
# stage then swaps LVT cells on the paths under 5 ps (20 ps from an input or to an output port) to SLVT, on
# sign-off's extraction of the routed round, with no wire changed. The ports' margin covers the window of clock-pin
# arrival that the design plan allows the eight instances: in run 039 two instances' pins were reached 11 ps earlier
# than the budgets assume, and flat timing read -1.8 ps on rp_cpl_ready into the completion FIFO's clock gate. What the top's ECO rounds of runs 022 to 034 added stands in its base build:
# the trunk's spacing, SLVT register trees and SLVT completion-ready port buffers (flow settings); the round itself
# balances the trunk's node drives on the routed parasitics, as round eco2 did by hand.
FINAL = PARTITION_VARIANT=final TOP_VARIANT=final
FINAL_VARS = -D variant=final -D partition_variant=final
# Sign-off of the release runs with the release bars, under which nothing may be open.
SIGNOFF_RELEASE ?= --release
STAGE = scripts/stage_time.sh
# The partition's build to GDS runs alone in step 1, so it takes 14 of the machine's 15 threads; its later stages
# run beside the top's and keep the 8 of the flow's configuration. At 8 threads its detailed routing alone took
# 2,859 s of the step's 4,888 s (run 043).
PARTITION_FLOW_THREADS ?= 14
# The top's sign-off runs in step 4 beside the hand-off (4 threads for 10 minutes) and flat timing (2 threads), so it
# takes 12 jobs; at 8 jobs it took 87 minutes in run 041, most of them in its DRC windows.
TOP_SIGNOFF_JOBS ?= 12
signoff:
	rm -f build/stage_times.csv
	$(STAGE) partition-flow $(MAKE) --no-print-directory -j1 partition-final NUM_CORES=$(PARTITION_FLOW_THREADS)
	$(STAGE) partition-abstract-base $(MAKE) --no-print-directory -j1 partition-abstract PARTITION_VARIANT=base
	$(MAKE) --no-print-directory -j2 signoff-step2-partition signoff-step2-top
	$(MAKE) --no-print-directory -j2 signoff-step3-partition signoff-step3-top
	$(MAKE) --no-print-directory -j2 signoff-step4-top signoff-step4-checks
	@echo "signoff: every stage passed"; cat build/stage_times.csv

.PHONY: signoff-step2-partition signoff-step2-top signoff-step3-partition signoff-step3-top
.PHONY: signoff-step4-top signoff-step4-checks top-eco-round top-eco-final top-eco-open-check
signoff-step2-partition:
	$(STAGE) partition-parasitics-base $(SIGNOFF) run signoff/iotlb_partition.toml -D variant=base --only parasitics --out build/signoff/iotlb_partition_base
	$(STAGE) partition-eco $(MAKE) --no-print-directory -j1 partition-eco PARTITION_VARIANT=final PARTITION_ECO_FROM=base \
	  PARTITION_ECO_PARASITICS=$(CURDIR)/build/signoff/iotlb_partition_base/parasitics
	$(STAGE) partition-parasitics-round $(SIGNOFF) run signoff/iotlb_partition.toml -D variant=final --only parasitics --out build/signoff/iotlb_partition_round
	$(STAGE) partition-eco-post-route $(MAKE) --no-print-directory -j1 partition-eco-final PARTITION_VARIANT=final \
	  PARTITION_ECO_PARASITICS=$(CURDIR)/build/signoff/iotlb_partition_round/parasitics
	$(STAGE) partition-abstract $(MAKE) --no-print-directory -j1 partition-abstract PARTITION_VARIANT=final

signoff-step2-top:
	$(STAGE) top-place $(MAKE) --no-print-directory -j1 top-place TOP_PARTITION_VARIANT=base
	$(STAGE) top-cts $(MAKE) --no-print-directory -j1 top-cts TOP_PARTITION_VARIANT=base
	$(STAGE) top-grt $(MAKE) --no-print-directory -j1 top-grt TOP_PARTITION_VARIANT=base
	$(STAGE) top-route $(MAKE) --no-print-directory -j1 top-route TOP_PARTITION_VARIANT=base
	$(STAGE) top-final $(MAKE) --no-print-directory -j1 top-final TOP_PARTITION_VARIANT=base

signoff-step3-partition:
	$(STAGE) partition-signoff $(SIGNOFF) run signoff/iotlb_partition.toml -D variant=final -j 4 $(SIGNOFF_RELEASE) --out build/signoff/iotlb_partition
	$(STAGE) partition-scan-shift $(MAKE) --no-print-directory scan-shift SCAN_ODB=build/iotlb_partition/results/asap7/iotlb_partition/final/6_final.odb
	$(STAGE) reset-x $(MAKE) --no-print-directory reset-x

signoff-step3-top:
	$(STAGE) top-eco $(MAKE) --no-print-directory top-eco-round
	$(STAGE) top-eco-post-route $(MAKE) --no-print-directory top-eco-final

# the top's ECO round: trunk balance, slew and hold repair on the routed base layout, on the final partition's views
# Every signal net is routed again: routing only the changed nets stopped on an untouched pin (DRT-1231) in the
# first round on a fresh base layout (run 022). Rerouting every net changes some nets' coupling, which left up to
# 3 pins 10% over the slew limit after a repair with a 25% margin (run 022), so the margin is 35%. The hold margin
# is that of round eco4 (run 032), whose top registers were clocked as these are.
top-eco-round:
	$(MAKE) --no-print-directory -j1 top-eco TOP_VARIANT=eco TOP_ECO_FROM=base TOP_PARTITION_VARIANT=final \
	  TOP_ECO_HOLD_MARGIN=1.5 TOP_ECO_SLEW_MARGIN=35 TOP_ECO_REROUTE_ALL=1 TOP_ECO_TRUNK_BALANCE=1

# the last violations, repaired on the routed round's own extraction
# Every signal net is routed again here too: after a round that held the trunk, routing only the changed nets
# stopped on a scan-enable pin in the arbiter without an access point (DRT-1231, run 042), as run 022's second
# round had.
# The round's repair buffers are timed without wire until they are routed, and with a 35% margin four of their nets
# still came out over the slew limit at SS, by up to 37.8 ps (run 038). Here every net has its extracted wire, so
# the repair sees those pins as they are. The stage's own new buffers are again timed without wire until routed:
# in run 040 one of them, a BUFx2 put beside its driver, left its load pin 33 ps over the limit at SS. So the stage
# runs a first pass into the variant post, and when the flow's final report of that pass (extracted with the rules
# that sign-off uses) shows any violation or negative setup slack (scripts/top_eco_open.py), a second pass into
# final from post's extraction; otherwise post becomes final as it is (scripts/top_post_route.sh).
# The stage also takes the round's hold buffers off rp1_cpl_ready and rp5_cpl_ready and gives rp3_cpl_ready's its SLVT
# flavor. Flat timing of run 047 read those inputs into the completion FIFO's clock gate at -6.7, -6.5 and -0.3 ps of
# setup at SS, with 16.6, 16.6 and 12.0 ps of hold at FF, where the round's BUFx2 takes 21 ps at SS and 10 ps at FF;
# the top's own timing, which counts from its own registers' mean clock arrival (10 ps before that of all registers
# at SS, 2 ps at FF), read them at +3.9 ps and up and added the buffers for its hold.
TOP_POST_ROUTE = TOP_PARTITION_VARIANT=final TOP_ECO_HOLD_MARGIN=1.5 TOP_ECO_SLEW_MARGIN=20 TOP_ECO_REROUTE_ALL=1 \
  TOP_ECO_TRUNK_BALANCE=0 TOP_ECO_UNHOLD_PORTS='rp1_cpl_ready rp5_cpl_ready' TOP_ECO_SLVT_HOLD_PORTS=rp3_cpl_ready
top-eco-final:
	scripts/top_post_route.sh build/timmins_iotlb eco post final $(TOP_POST_ROUTE)

# show the post-route stage's report reader deciding clean, open and unreadable stand-in reports as it must
top-eco-open-check:
	tests/checks/top_eco_open_bad.sh

signoff-step4-top:
	$(STAGE) top-signoff $(SIGNOFF) run signoff/timmins_iotlb.toml $(FINAL_VARS) -j $(TOP_SIGNOFF_JOBS) $(SIGNOFF_RELEASE) --out build/signoff/timmins_iotlb

signoff-step4-checks:
	$(STAGE) handoff $(MAKE) --no-print-directory -j1 handoff handoff-check handoff-views-check $(FINAL)
	$(STAGE) top-scan-shift $(MAKE) --no-print-directory top-scan-check $(FINAL) TOP_SCAN_ODB=build/timmins_iotlb/results/asap7/timmins_iotlb/final/6_final.odb
	$(STAGE) check-levels $(MAKE) --no-print-directory check-levels $(FINAL)
	$(STAGE) flat-timing $(MAKE) --no-print-directory flat-timing FLAT_ARGS="--top-variant final --part-variant final"
	$(STAGE) budget-record $(MAKE) --no-print-directory budget-record BUDGET_AFTER=build/flat/budget_record.csv \
	  BUDGET_AFTER_LABEL="this build" BUDGET_OUT=build/budget_record.rst
	$(STAGE) macro-timing $(MAKE) --no-print-directory check-macro-timing $(FINAL)

# run every check of the top on its final layout
top-signoff:
	$(SIGNOFF) run signoff/timmins_iotlb.toml -j $(SIGNOFF_JOBS) --out build/signoff/timmins_iotlb

clean:
	rm -rf build/*
