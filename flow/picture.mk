# Floorplan picture

PICTURE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PYTHON_EXE ?= python3

# The picture of the README: both levels' final layouts from make signoff
FLOORPLAN_TOP_ODB       ?= $(PICTURE_ROOT)/build/timmins_iotlb/results/asap7/timmins_iotlb/final/6_final.odb
FLOORPLAN_PARTITION_ODB ?= $(PICTURE_ROOT)/build/iotlb_partition/results/asap7/iotlb_partition/final/6_final.odb
FLOORPLAN_PNG           ?= $(PICTURE_ROOT)/runs/floorplan.png
FLOORPLAN_TITLE         ?= Timmins-IOTLB floorplan, both levels after run 049 (make signoff stages on run 047)

FLOORPLAN_PICTURE = $(PYTHON_EXE) $(PICTURE_ROOT)/scripts/floorplan_picture.py

.PHONY: floorplan-picture floorplan-picture-bad

floorplan-picture:
	$(FLOORPLAN_PICTURE) $(FLOORPLAN_TOP_ODB) $(FLOORPLAN_PARTITION_ODB) --output $(FLOORPLAN_PNG) \
	  --title '$(FLOORPLAN_TITLE)'

# Show that a missing database stops the picture with its name. The other database is an empty stand-in,
# because the script checks that both exist before it reads either.
floorplan-picture-bad:
	@work=$$(mktemp -d); touch $$work/top.odb $$work/partition.odb; status=0; \
	for side in top partition; do \
	  rm -f $$work/$$side.odb; \
	  if $(FLOORPLAN_PICTURE) $$work/top.odb $$work/partition.odb --output $$work/floorplan.png \
	    > $$work/$$side.log 2>&1; then \
	    echo "FAIL: the floorplan picture was drawn without the $$side database"; status=1; \
	  elif ! grep -q "the $$side database .* is missing" $$work/$$side.log || [ -e $$work/floorplan.png ]; then \
	    echo "FAIL: the floorplan picture failed without the $$side database but not on it:"; \
	    cat $$work/$$side.log; status=1; \
	  else \
	    echo "PASS: the floorplan picture stopped on the missing $$side database, as it must:"; \
	    sed 's/^/  /' $$work/$$side.log; \
	  fi; \
	  touch $$work/$$side.odb; \
	done; \
	rm -rf $$work; exit $$status
