# SLVT share, hold buffer area, utilization and cell counts of a routed
# level, and the same check on copies of its database with planted faults.
# A level reads its database from LAYOUT_ODB. A missing database fails.
LAYOUT_WORK := $(BUILD)/layout_work
LAYOUT_OPENROAD := openroad -no_init -no_splash -exit -threads 4

# A level and its database. The design's verdict comes after both planted
# faults, so that a miss on the design still shows them being found.
define layout_check
	@test -f $(2) || { echo "LAYOUT $(1) FAIL: $(2) is missing"; exit 1; }
	@mkdir -p $(LAYOUT_WORK)/$(1)
	@rm -f $(LAYOUT_WORK)/$(1)/*.rpt
	-DESIGN=$(1) ODB=$(2) REPORT=$(LAYOUT_WORK)/$(1)/layout.rpt $(LAYOUT_OPENROAD) tests/layout/check_layout.tcl > $(LAYOUT_WORK)/$(1)/layout.log 2>&1
	@for planted in 'slvt:SLVT [0-9.]*% of cells over' 'hold:hold buffers [0-9.]*% of cell area, not under'; do \
	  fault=$${planted%%:*}; failure=$${planted#*:}; copy=$(LAYOUT_WORK)/$(1)/fault_$$fault.odb; \
	  rm -f $$copy; \
	  ODB=$(2) FAULT=$$fault OUT=$$copy $(LAYOUT_OPENROAD) tests/layout/plant_fault.tcl > $(LAYOUT_WORK)/$(1)/plant_$$fault.log 2>&1; \
	  DESIGN=$(1) ODB=$$copy REPORT=$(LAYOUT_WORK)/$(1)/fault_$$fault.rpt $(LAYOUT_OPENROAD) tests/layout/check_layout.tcl > $(LAYOUT_WORK)/$(1)/fault_$$fault.log 2>&1; \
	  if grep -q "^LAYOUT $(1) FAIL: .*$$failure" $(LAYOUT_WORK)/$(1)/fault_$$fault.rpt 2>/dev/null; then \
	    echo "check-layout: planted fault $$fault found: $$(tail -1 $(LAYOUT_WORK)/$(1)/fault_$$fault.rpt)"; \
	  else \
	    echo "check-layout: the planted fault $$fault was not found, see $(LAYOUT_WORK)/$(1)/plant_$$fault.log and fault_$$fault.log"; exit 1; \
	  fi; \
	  rm -f $$copy; \
	done
	@report=$(LAYOUT_WORK)/$(1)/layout.rpt; \
	test -f $$report || { echo "LAYOUT $(1) FAIL: the check left no report, see $(LAYOUT_WORK)/$(1)/layout.log"; exit 1; }; \
	cat $$report; grep -q '^LAYOUT $(1) PASS' $$report
endef

# Placed utilization against the level's floorplan target, within half a
# point, as the flow's floorplan report measures it, then the same check on
# a copy with buffers added, which must fail. A level, its placed database
# and, for a level with spare cells, the spare database, whose spares then
# count as placed.
utilization_work = $(LAYOUT_WORK)/$(1)/$(if $(3),spare,placed)
define utilization_check
	@test -f $(2) || { echo "UTILIZATION $(1) FAIL: $(2) is missing"; exit 1; }
	$(if $(3),@test -f $(3) || { echo "UTILIZATION $(1) FAIL: the spare database $(3) is missing"; exit 1; })
	@mkdir -p $(utilization_work)
	@rm -f $(utilization_work)/*.rpt
	-LEVEL_DIR=flow/$(1)$(GRADE) OUT_DIR=$(utilization_work) THREADS=4 ODB=$(2) $(if $(3),SPARE_ODB=$(3)) REPORT=$(utilization_work)/utilization.rpt \
	  $(LAYOUT_OPENROAD) tests/layout/check_utilization.tcl > $(utilization_work)/utilization.log 2>&1
	@work=$(utilization_work); copy=$$work/fault_utilization.odb; \
	rm -f $$copy; \
	ODB=$(2) FAULT=utilization OUT=$$copy $(LAYOUT_OPENROAD) tests/layout/plant_fault.tcl > $$work/plant_utilization.log 2>&1; \
	LEVEL_DIR=flow/$(1)$(GRADE) OUT_DIR=$$work THREADS=4 ODB=$$copy $(if $(3),SPARE_ODB=$(3)) REPORT=$$work/fault_utilization.rpt \
	  $(LAYOUT_OPENROAD) tests/layout/check_utilization.tcl > $$work/fault_utilization.log 2>&1; \
	if grep -q "^UTILIZATION $(1) FAIL: utilization [0-9.]*% is outside" $$work/fault_utilization.rpt 2>/dev/null; then \
	  echo "check-utilization: planted fault utilization found: $$(tail -1 $$work/fault_utilization.rpt)"; \
	else \
	  echo "check-utilization: the planted fault utilization was not found, see $$work/plant_utilization.log and fault_utilization.log"; exit 1; \
	fi; \
	rm -f $$copy
	@report=$(utilization_work)/utilization.rpt; \
	test -f $$report || { echo "UTILIZATION $(1) FAIL: the check left no report, see $(utilization_work)/utilization.log"; exit 1; }; \
	cat $$report; grep -q '^UTILIZATION $(1) PASS' $$report
endef

.PHONY: check-layout-part check-layout-top check-utilization-part check-utilization-spare

# A speed grade's partition keeps the released rectangle at 52%, so its
# layout check also holds the placed utilization.
check-layout-part: LAYOUT_ODB ?= $(BUILD)/bcjr_part/6_final.odb
check-layout-part: $(if $(GRADE),check-utilization-part)
	$(call layout_check,bcjr_part,$(LAYOUT_ODB))

check-utilization-part: UTILIZATION_ODB ?= $(BUILD)/bcjr_part/3_place.odb
check-utilization-part:
	$(call utilization_check,bcjr_part,$(UTILIZATION_ODB))

# The spare partition: release placement from LAYOUT_ODB, spares from SPARE_ODB
check-utilization-spare: LAYOUT_ODB ?= $(BUILD)/bcjr_part/3_place.odb
check-utilization-spare:
	@test -n "$(SPARE_ODB)" || { echo "UTILIZATION bcjr_part FAIL: SPARE_ODB names no spare database"; exit 1; }
	$(call utilization_check,bcjr_part,$(LAYOUT_ODB),$(SPARE_ODB))

check-layout-top: LAYOUT_ODB ?= $(BUILD)/bcjr_top/6_final.odb
check-layout-top:
	$(call layout_check,bcjr_top,$(LAYOUT_ODB))
