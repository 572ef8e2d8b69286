# Hand-off views

.PHONY: handoff handoff-inputs partition-handoff top-handoff handoff-check handoff-check-bad budget-record budget-record-bad
.PHONY: handoff-views-check handoff-views-check-bad

HANDOFF_DIR       ?= $(CURDIR)/build/handoff
PARTITION_HANDOFF ?= $(HANDOFF_DIR)/iotlb_partition
TOP_HANDOFF       ?= $(HANDOFF_DIR)/timmins_iotlb
HANDOFF_WORK      ?= $(CURDIR)/build/handoff_work
HANDOFF_THREADS   ?= 4

# Inputs of each level
# The views come from the signed-off databases of the variants given (PARTITION_VARIANT, TOP_VARIANT). The
# partition's LEF and Liberty are written by partition-abstract, so they must be newer than its 6_final.odb.
PARTITION_HANDOFF_INPUTS = 6_final.odb 6_final.spef 6_final.gds 6_final.v iotlb_partition.lef \
  iotlb_partition_slow.lib iotlb_partition_typical.lib iotlb_partition_fast.lib
TOP_HANDOFF_INPUTS = 6_final.odb 6_final.spef 6_final.gds 6_final.v

# Fail on a missing or empty file (1: level, 2: folder, 3: files)
HANDOFF_NEED = for file in $(3); do \
    test -s $(2)/$$file || { echo "handoff: $(1): $(2)/$$file is missing or empty"; exit 1; }; \
  done

# Fail on a view older than the database it was written from (1: folder, 2: views)
HANDOFF_FRESH = for file in $(2); do \
    test $(1)/$$file -nt $(1)/6_final.odb || \
      { echo "handoff: $(1)/$$file is older than 6_final.odb, run partition-abstract"; exit 1; }; \
  done

# Fail when the partition's LEF differs from the one the top's last stage read, and note each Liberty file that
# differs: top.mk records the views of every stage in its views folder, and partition-abstract can rewrite them.
HANDOFF_SAME_VIEWS = record=$$(ls -t $(TOP_WORK)/views/$(TOP_VARIANT)_*.txt 2>/dev/null | head -1); \
  test -n "$$record" || { echo "handoff: no record in $(TOP_WORK)/views of the views that timmins_iotlb $(TOP_VARIANT) read"; exit 1; }; \
  for view in $(filter iotlb_partition%,$(PARTITION_HANDOFF_INPUTS)); do \
    sum=$$(md5sum < $(PARTITION_RESULTS)/$$view | cut -d' ' -f1); \
    grep -q "^$$sum .*/$$view$$" $$record && continue; \
    case $$view in \
      *.lef) echo "handoff: $(PARTITION_RESULTS)/$$view is not the LEF that the top read ($$record)"; exit 1 ;; \
      *) echo "handoff: note: $$view is not the one that the top's last stage read ($$record); the top's views take it" ;; \
    esac; \
  done

handoff-inputs:
	@$(call HANDOFF_NEED,iotlb_partition $(PARTITION_VARIANT),$(PARTITION_RESULTS),$(PARTITION_HANDOFF_INPUTS))
	@$(call HANDOFF_FRESH,$(PARTITION_RESULTS),$(filter iotlb_partition%,$(PARTITION_HANDOFF_INPUTS)))
	@$(call HANDOFF_NEED,timmins_iotlb $(TOP_VARIANT),$(TOP_RESULTS),$(TOP_HANDOFF_INPUTS))
	@$(HANDOFF_SAME_VIEWS)
	@echo "handoff: inputs of iotlb_partition $(PARTITION_VARIANT) and timmins_iotlb $(TOP_VARIANT) are present"

# Collect the partition's views
# GDS, LEF, one Liberty file a corner, the netlist, the SPEF and one resolved SDC a mode
partition-handoff:
	@echo "== partition hand-off views of $(PARTITION_VARIANT)"
	@$(call HANDOFF_NEED,iotlb_partition $(PARTITION_VARIANT),$(PARTITION_RESULTS),$(PARTITION_HANDOFF_INPUTS))
	@$(call HANDOFF_FRESH,$(PARTITION_RESULTS),$(filter iotlb_partition%,$(PARTITION_HANDOFF_INPUTS)))
	rm -rf $(PARTITION_HANDOFF)
	mkdir -p $(PARTITION_HANDOFF)
	@for mode in func shift; do \
	  echo "== partition hand-off constraints, $$mode mode"; \
	  $(PARTITION_RUN) NUM_CORES=$(HANDOFF_THREADS) RUN_SCRIPT=$(PARTITION_HOOKS)/partition_handoff_sdc.tcl \
	    RUN_LOG_NAME_STEM=handoff_partition_sdc_$$mode \
	    PARTITION_HANDOFF_MODE=$$mode PARTITION_HANDOFF_DIR=$(PARTITION_HANDOFF) || exit 1; \
	done
	@for view in 6_final.gds iotlb_partition.lef iotlb_partition_slow.lib iotlb_partition_typical.lib \
	  iotlb_partition_fast.lib 6_final.v 6_final.spef; do \
	  cp $(PARTITION_RESULTS)/$$view $(PARTITION_HANDOFF)/$$(echo $$view | sed 's/^6_final/iotlb_partition/') || exit 1; \
	done
	@$(call HANDOFF_NEED,iotlb_partition hand-off,$(PARTITION_HANDOFF),iotlb_partition.gds iotlb_partition.lef \
	  iotlb_partition_slow.lib iotlb_partition_typical.lib iotlb_partition_fast.lib iotlb_partition.v \
	  iotlb_partition.spef iotlb_partition_func.sdc iotlb_partition_shift.sdc)
	@ls -l $(PARTITION_HANDOFF)

# Collect the top's views
# OpenROAD runs on the top as in top.mk, with the partition's views of PARTITION_VARIANT. The top's Liberty is
# written one corner a session, because with several corners loaded the fast view gets the slow delays.
top-handoff: PARTITION_VIEWS = $(PARTITION_RESULTS)
top-handoff: TOP_PARTITION_VARIANT = $(PARTITION_VARIANT)
top-handoff:
	@echo "== top hand-off views of $(TOP_VARIANT) on the partition's $(PARTITION_VARIANT)"
	@$(call HANDOFF_NEED,timmins_iotlb $(TOP_VARIANT),$(TOP_RESULTS),$(TOP_HANDOFF_INPUTS))
	@$(call HANDOFF_NEED,iotlb_partition $(PARTITION_VARIANT),$(PARTITION_RESULTS),$(filter iotlb_partition%,$(PARTITION_HANDOFF_INPUTS)))
	@$(HANDOFF_SAME_VIEWS)
	rm -rf $(TOP_HANDOFF) $(HANDOFF_WORK)/timmins_iotlb
	mkdir -p $(TOP_HANDOFF) $(HANDOFF_WORK)/timmins_iotlb
	@for mode in func shift; do \
	  echo "== top hand-off constraints, $$mode mode"; \
	  $(TOP_RUN) NUM_CORES=$(HANDOFF_THREADS) RUN_SCRIPT=$(TOP_PROJECT)/flow/scripts/top_handoff_sdc.tcl \
	    RUN_LOG_NAME_STEM=handoff_top_sdc_$$mode \
	    TOP_HANDOFF_MODE=$$mode TOP_HANDOFF_DIR=$(TOP_HANDOFF) || exit 1; \
	done
	@for corner in slow typical fast; do \
	  echo "== top abstract, $$corner corner"; \
	  $(TOP_RUN) NUM_CORES=$(HANDOFF_THREADS) RUN_SCRIPT=$(TOP_PROJECT)/flow/scripts/top_handoff_abstract.tcl \
	    RUN_LOG_NAME_STEM=handoff_top_abstract_$$corner TOP_HANDOFF_CORNER=$$corner \
	    TOP_HANDOFF_DIR=$(TOP_HANDOFF) TOP_HANDOFF_WORK=$(HANDOFF_WORK)/timmins_iotlb || exit 1; \
	done
	@for view in 6_final.gds 6_final.v 6_final.spef; do \
	  cp $(TOP_RESULTS)/$$view $(TOP_HANDOFF)/$$(echo $$view | sed 's/^6_final/timmins_iotlb/') || exit 1; \
	done
	@$(call HANDOFF_NEED,timmins_iotlb hand-off,$(TOP_HANDOFF),timmins_iotlb.gds timmins_iotlb.lef \
	  timmins_iotlb_slow.lib timmins_iotlb_typical.lib timmins_iotlb_fast.lib timmins_iotlb.v timmins_iotlb.spef \
	  timmins_iotlb_func.sdc timmins_iotlb_shift.sdc)
	@ls -l $(TOP_HANDOFF)

# Both levels' inputs are checked before either folder is cleared, so a bad variant leaves the last views.
handoff: handoff-inputs
	$(MAKE) --no-print-directory partition-handoff
	$(MAKE) --no-print-directory top-handoff

# Load each resolved SDC in a plain sta session with its netlist and SPEF
handoff-check:
	tests/handoff/check_handoff.sh $(HANDOFF_DIR)

# Show the check failing on damaged copies of the SDC
handoff-check-bad:
	tests/handoff/check_handoff_bad.sh $(HANDOFF_DIR)

# Read each level's LEF abstract in OpenROAD and its Liberty of each corner in sta, against its netlist, its
# outline and each other, and time each level as a block from its Liberty alone
handoff-views-check:
	tests/handoff/check_views.sh $(HANDOFF_DIR)

# Show that check failing on damaged copies of the partition's views
handoff-views-check-bad:
	tests/handoff/check_views_bad.sh $(HANDOFF_DIR)

# Write the budget record from the flat runs before and after the rebudget
BUDGET_BEFORE       ?= runs/019_budget_record.csv
BUDGET_BEFORE_LABEL ?= run 019
BUDGET_AFTER        ?= runs/049_budget_record.csv
BUDGET_AFTER_LABEL  ?= run 049
BUDGET_OUT          ?= doc/budget_record.rst
budget-record:
	python3 scripts/budget_record.py --before $(BUDGET_BEFORE) --before-label "$(BUDGET_BEFORE_LABEL)" \
	  --after $(BUDGET_AFTER) --after-label "$(BUDGET_AFTER_LABEL)" --out $(BUDGET_OUT)

# Show the budget record failing on a missing or malformed CSV
budget-record-bad:
	tests/handoff/budget_record_bad.sh $(BUDGET_BEFORE) $(BUDGET_AFTER)
