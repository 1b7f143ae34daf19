# Scan stage of both levels: chains stitched on the placed database

.PHONY: part-scan top-scan check-scan-part check-scan-top

part-scan: $(PART_OUT)/3_scan.odb
top-scan: $(TOP_OUT)/3_scan.odb

# partition chains
$(PART_STAMPS)/scan.sha: $(PART_OUT)/3_place.odb FORCE
	@flow/stamp $@ $< flow/scripts/scan.tcl $(PART_LEVEL)/scan.tcl $(PART_SETTINGS)

$(PART_OUT)/3_scan.odb: $(PART_STAMPS)/scan.sha
	$(PART_ENV) $(OPENROAD) flow/scripts/scan.tcl -log $(PART_OUT)/logs/3_scan.log

# top chains, balanced against the partition's
$(TOP_STAMPS)/scan.sha: $(TOP_OUT)/3_place.odb $(PART_OUT)/3_scan.odb FORCE
	@flow/stamp $@ $< $(PART_OUT)/reports/scan_chains.rpt flow/scripts/scan.tcl $(TOP_LEVEL)/scan.tcl $(TOP_SETTINGS)

$(TOP_OUT)/3_scan.odb: $(TOP_STAMPS)/scan.sha
	$(TOP_ENV) $(OPENROAD) flow/scripts/scan.tcl -log $(TOP_OUT)/logs/3_scan.log

# shift simulation of the partition's chains, with planted faults
check-scan-part: $(PART_OUT)/3_scan.odb
	tests/scan/run_shift.sh $< $(PART_OUT)/reports/scan_chains.rpt $(BUILD)/scan_shift

# shift of the top's RTL on its three shift clocks, with the stitched partitions
check-scan-top: $(PART_OUT)/3_scan.odb
	tests/scan/run_top_shift.sh $< $(PART_OUT)/reports/scan_chains.rpt $(BUILD)/scan_top_shift
