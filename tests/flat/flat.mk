# Flat timing of the routed top with its six partitions. A speed grade
# (GRADE=_1000) is timed on its own mode constraints and writes its own excerpt.

FLAT_WORK := $(BUILD)/flat_work
FLAT_FILES := $(BUILD)/bcjr_top/6_final.v $(BUILD)/bcjr_top/6_final.spef $(BUILD)/bcjr_part/6_final.v $(BUILD)/bcjr_part/6_final.spef
FLAT_INPUTS := TOP_NETLIST=$(BUILD)/bcjr_top/6_final.v TOP_SPEF=$(BUILD)/bcjr_top/6_final.spef \
  PART_NETLIST=$(BUILD)/bcjr_part/6_final.v PART_SPEF=$(BUILD)/bcjr_part/6_final.spef THREADS=$(THREADS) \
  SESSION_THREADS=$(FLAT_SESSION_THREADS) $(if $(GRADE),SDC_DIR=constraints/bcjr_top$(GRADE))
FLAT_FAULT := $(FLAT_WORK)/fault
FLAT_SESSION_THREADS ?= 4
FLAT_EXCERPT ?= runs/flat_timing$(GRADE).txt

.PHONY: check-flat-timing

# The planted fault triples every resistance and capacitance of u_part5, and
# must fail setup inside that partition.
check-flat-timing:
	@for file in $(FLAT_FILES); do test -s $$file || { echo "FAIL input $$file is missing"; exit 1; }; done
	@rm -rf $(FLAT_FAULT)
	@mkdir -p $(FLAT_FAULT)
	awk -v factor=3 -f tests/flat/scale_spef.awk $(BUILD)/bcjr_part/6_final.spef > $(FLAT_FAULT)/bcjr_part_scaled.spef
	@if $(FLAT_INPUTS) PART5_SPEF=$(FLAT_FAULT)/bcjr_part_scaled.spef tests/flat/run_flat.sh $(FLAT_FAULT)/run func SS > $(FLAT_FAULT)/run.log 2>&1; then \
	  echo "check-flat-timing: the planted fault passed, see $(FLAT_FAULT)/run.log"; exit 1; \
	elif grep -q '^FAIL func SS setup inside u_part5' $(FLAT_FAULT)/run.log; then \
	  echo "check-flat-timing: planted fault found"; grep -m1 '^FAIL func SS setup inside u_part5' $(FLAT_FAULT)/run.log; \
	else \
	  echo "check-flat-timing: the planted fault was not found, see $(FLAT_FAULT)/run.log"; grep '^FAIL' $(FLAT_FAULT)/run.log; exit 1; \
	fi
	$(FLAT_INPUTS) PART_VIEWS=$(BUILD)/bcjr_part/views EXCERPT=$(FLAT_EXCERPT) \
	  tests/flat/run_flat.sh $(FLAT_WORK)/routed "func shift capture" "SS FF"
