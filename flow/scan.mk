# Scan stage of both levels: chains stitched on the placed database

.PHONY: part-scan top-scan check-scan-part check-scan-top check-chains-part check-chains-top

part-scan: $(PART_OUT)/3_scan.odb
top-scan: $(TOP_OUT)/3_scan.odb

# partition chains
$(PART_STAMPS)/scan.sha: $(PART_OUT)/3_place.odb FORCE
	@flow/stamp $@ $< flow/scripts/scan.tcl $(PART_LEVEL)/scan.tcl $(addsuffix /scan.tcl,$(PART_BASE_LEVEL)) $(PART_SETTINGS)

$(PART_OUT)/3_scan.odb: $(PART_STAMPS)/scan.sha
	$(PART_ENV) $(OPENROAD) flow/scripts/scan.tcl -log $(PART_OUT)/logs/3_scan.log

# top chains, balanced against the partition's
$(TOP_STAMPS)/scan.sha: $(TOP_OUT)/3_place.odb $(PART_OUT)/3_scan.odb FORCE
	@flow/stamp $@ $< $(PART_OUT)/reports/scan_chains.rpt flow/scripts/scan.tcl $(TOP_LEVEL)/scan.tcl $(addsuffix /scan.tcl,$(TOP_BASE_LEVEL)) $(TOP_SETTINGS)

$(TOP_OUT)/3_scan.odb: $(TOP_STAMPS)/scan.sha
	$(TOP_ENV) $(OPENROAD) flow/scripts/scan.tcl -log $(TOP_OUT)/logs/3_scan.log

# Own scan checks
# Each check runs on the final database of its level, or on the one that
# SCAN_ODB names, such as build/bcjr_part/3_scan.odb. The whole-block
# checks read the partition from PART_SCAN_ODB. The stitching report is
# taken from the database's folder. A missing database or report fails.
SCAN_WORK := $(BUILD)/scan_work
PART_SCAN_ODB ?= $(PART_OUT)/6_final.odb
CHECK_OPENROAD := openroad -no_init -no_splash -exit -threads 4

# shift simulation of the partition's chains, with planted faults
check-scan-part: SCAN_ODB ?= $(PART_OUT)/6_final.odb
check-scan-part:
	tests/scan/run_shift.sh $(SCAN_ODB) $(dir $(SCAN_ODB))reports/scan_chains.rpt $(SCAN_WORK)/shift_part

# shift simulation of every chain of the block on the three shift clocks
check-scan-top: SCAN_ODB ?= $(TOP_OUT)/6_final.odb
check-scan-top:
	tests/scan/run_top_shift.sh $(SCAN_ODB) $(dir $(SCAN_ODB))reports/scan_chains.rpt $(PART_SCAN_ODB) $(dir $(PART_SCAN_ODB))reports/scan_chains.rpt $(SCAN_WORK)/shift_top

# Chains traced on a database: level, database, work folder, planted
# faults each with the failure that it must give, and further settings. A
# speed grade's chains are read with its own level settings. A level with
# spare cells names spare_clocked:spare among its faults, which fails where
# the database holds no tied spare flop.
define chain_check
	@mkdir -p $(3)
	ODB=$(2) LEVEL_DIR=flow/$(1)$(GRADE) REPORT=$(3)/chains.rpt CHAINS_OUT=$(3)/chains.txt $(5) $(CHECK_OPENROAD) tests/scan/check_chains.tcl
	@for planted in $(4); do \
	  fault=$${planted%%:*}; log=$(3)/fault_$$fault.log; \
	  ODB=$(2) LEVEL_DIR=flow/$(1)$(GRADE) REPORT=$(3)/fault_$$fault.rpt FAULT=$$fault $(5) $(CHECK_OPENROAD) tests/scan/check_chains.tcl > $$log 2>&1; \
	  if grep -q '^CHAIN CHECK ERROR' $$log; then echo "check-chains: the planted fault $$fault could not be planted: $$(grep -m1 '^CHAIN CHECK ERROR' $$log)"; exit 1; fi; \
	  grep -q '^CHAIN CHECK FAIL' $$log || { echo "check-chains: the planted fault $$fault was not found, see $$log"; exit 1; }; \
	  for failure in $$(echo $${planted#*:} | tr + ' '); do \
	    grep -q "^FAIL $$failure:" $$log || { echo "check-chains: the planted fault $$fault gave no $$failure failure, see $$log"; exit 1; }; \
	    echo "check-chains: planted fault $$fault found: $$(grep -m1 "^FAIL $$failure:" $$log)"; \
	  done; \
	done
endef

check-chains-part: SCAN_ODB ?= $(PART_OUT)/6_final.odb
check-chains-part:
	$(call chain_check,bcjr_part,$(SCAN_ODB),$(SCAN_WORK)/chains_part,cut:broken swap:ends+spread bypass:unchained plain_flop:unlisted long:length)

# The top's check counts the partition's chains as traced on its own database.
check-chains-top: SCAN_ODB ?= $(TOP_OUT)/6_final.odb
check-chains-top:
	$(call chain_check,bcjr_part,$(PART_SCAN_ODB),$(SCAN_WORK)/chains_block,)
	$(call chain_check,bcjr_top,$(SCAN_ODB),$(SCAN_WORK)/chains_top,cut:broken swap:ends+spread bypass:unchained plain_flop:unlisted mixed:mixed synchronizer_tail:synchronizer partition_clock:balance,BLOCK_CHAINS=$(SCAN_WORK)/chains_block/chains.txt)
