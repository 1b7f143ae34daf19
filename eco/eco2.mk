# ECO 2: SCRATCH on the spare base, in metal only

ECO2_OUT := $(BUILD)/eco2

.PHONY: eco2-source
eco2-source: $(ECO2_OUT)/src.done

$(BUILD)/stamps/eco2/source.sha: FORCE
	@flow/stamp $@ $(ECO1_INPUTS)

# A fresh copy for every change, with both patches applied in turn and no
# fuzz allowed
$(ECO2_OUT)/src.done: $(BUILD)/stamps/eco2/source.sha
	rm -rf $(ECO2_OUT)/src.new $@
	mkdir -p $(ECO2_OUT)/src.new $(ECO2_OUT)/src
	@cp --parents -p $(ECO1_INPUTS) $(ECO2_OUT)/src.new/
	patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -d $(ECO2_OUT)/src.new -i $(CURDIR)/eco/eco1.patch
	patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -d $(ECO2_OUT)/src.new -i $(CURDIR)/eco/eco2.patch
	rsync -rlc --delete $(ECO2_OUT)/src.new/ $(ECO2_OUT)/src/
	rm -rf $(ECO2_OUT)/src.new
	touch $@

# synthesis of the doubly patched top, for the equivalence check
$(ECO2_OUT)/1_synth.v: $(ECO2_OUT)/src.done
	@mkdir -p $(ECO2_OUT)/logs $(ECO2_OUT)/reports
	cd $(ECO2_OUT)/src && LEVEL_DIR=$(TOP_LEVEL) OUT_DIR=$(abspath $(ECO2_OUT)) THREADS=$(THREADS) TMPDIR=/tmp RTL="$(TOP_RTL)" \
	  yosys -q -c flow/scripts/synth.tcl -l $(abspath $(ECO2_OUT))/logs/1_synth.log

$(ECO2_OUT)/bcjr_top.json: $(ECO2_OUT)/src.done
	$(call design_json,$(ECO2_OUT),$@)

# The configuration's checks of the doubly patched sources (continuous
# integration): the lock, the design file and the bench with scratch
.PHONY: ci-eco2 check-eco2-scratch
ci-eco2: $(ECO2_OUT)/bcjr_top.json
	signoff run signoff/eco2.toml -D eco=$(ECO2_OUT) --only lock,design,bench -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_eco2

# scratch passes on the doubly patched RTL and fails on release 1.2's
# register file
check-eco2-scratch: $(ECO2_OUT)/src.done
	tests/eco2/check_scratch.sh $(ECO2_OUT)/src $(ECO2_OUT)/checks/scratch

# ECO 2: physical stage on the spare base's routed top
#
# ECO2_START names the start database (the spare base's top); its chain
# report lies in reports/ beside it, and ECO2_BLOCK_VIEWS names the spare
# partition's views that it was built on.
ECO2_START ?= $(SPARE_TOP_OUT)/6_final.odb
ECO2_BLOCK_VIEWS ?= $(SPARE_PART_OUT)/views
ECO2_START_DIR = $(patsubst %/,%,$(dir $(ECO2_START)))
ECO2_STAMPS := $(BUILD)/stamps/eco2
ECO2_SETTINGS := flow/eco1/settings.tcl flow/bcjr_top/settings.tcl flow/scripts/platform.tcl flow/scripts/session.tcl
ECO2_ENV = LEVEL_DIR=flow/eco1 OUT_DIR=$(ECO2_OUT) SDC=constraints/bcjr_top/flow.sdc THREADS=$(THREADS) TMPDIR=/tmp BLOCK_VIEWS=$(ECO2_BLOCK_VIEWS)

.PHONY: eco2 eco2-final
eco2: eco2-final $(ECO2_OUT)/1_synth.v $(ECO2_OUT)/bcjr_top.json
eco2-final: $(ECO2_OUT)/6_final.gds

# spare cells rewired, and the chain report with chain 162's new length
$(ECO2_STAMPS)/rewire.sha: FORCE
	@flow/stamp $@ $(ECO2_START) $(ECO2_START_DIR)/reports/scan_chains.rpt flow/eco2/rewire.tcl $(ECO2_SETTINGS)

$(ECO2_OUT)/5_1_patch.odb: $(ECO2_STAMPS)/rewire.sha
	@mkdir -p $(ECO2_OUT)/logs $(ECO2_OUT)/reports
	$(ECO2_ENV) ECO_START=$(ECO2_START) $(OPENROAD) flow/eco2/rewire.tcl -log $(ECO2_OUT)/logs/5_1_rewire.log

# the rewired nets routed with every other net held, as the spare stage does
$(ECO2_STAMPS)/route.sha: $(ECO2_OUT)/5_1_patch.odb FORCE
	@flow/stamp $@ $< flow/spare/route.tcl flow/spare/route.sh $(ECO2_SETTINGS)

$(ECO2_OUT)/5_eco.odb: $(ECO2_STAMPS)/route.sha
	$(ECO2_ENV) flow/spare/route.sh $(ECO2_OUT)

$(ECO2_STAMPS)/keep.sha: $(ECO2_OUT)/5_eco.odb FORCE
	@flow/stamp $@ $< $(ECO2_START) flow/eco1/keep.tcl $(ECO2_SETTINGS)

$(ECO2_OUT)/5_3_keep.odb: $(ECO2_STAMPS)/keep.sha
	$(ECO2_ENV) ECO_START=$(ECO2_START) ECO_NETS=$(ECO2_OUT)/spare_route_nets.txt \
	  $(OPENROAD) flow/eco1/keep.tcl -log $(ECO2_OUT)/logs/5_3_keep.log

$(ECO2_STAMPS)/final.sha: $(ECO2_OUT)/5_3_keep.odb FORCE
	@flow/stamp $@ $< $(ECO2_BLOCK_VIEWS)/bcjr_part.gds flow/scripts/final.tcl flow/scripts/image.tcl flow/scripts/corners.tcl $(ECO2_SETTINGS) $(TOP_SDC_ALL)

$(ECO2_OUT)/6_final.odb $(ECO2_OUT)/6_final.v $(ECO2_OUT)/6_final.gds $(ECO2_OUT)/6_final.spef &: $(ECO2_STAMPS)/final.sha
	$(ECO2_ENV) FINAL_INPUT=5_3_keep $(OPENROAD) flow/scripts/final.tcl -log $(ECO2_OUT)/logs/6_final.log
	$(PYTHON) flow/handoff/gds.py $(ECO2_OUT)/6_final.gds bcjr_top bcjr_part

# ECO 2's timing sessions, one mode and corner each, in sign-off's read
# order (run eco2-rc-01), on the spare base (start) and on ECO 2 (final)
ECO2_MODES := func shift capture
ECO2_TIMING_REPORTS = $(foreach label,start final,$(foreach mode,$(ECO2_MODES),$(foreach corner,SS FF,$(ECO2_OUT)/reports/$(label)/eco2_timing_$(mode)_$(corner).rpt)))
.PHONY: eco2-timing
eco2-timing: $(ECO2_TIMING_REPORTS)
	cat $^ > $(ECO2_OUT)/reports/eco2_timing.rpt

define eco2_timing
$(ECO2_OUT)/reports/$(1)/eco2_timing_%_SS.rpt $(ECO2_OUT)/reports/$(1)/eco2_timing_%_FF.rpt &: $(2) $(ECO2_OUT)/5_1_patch.odb flow/eco2/timing.tcl
	@mkdir -p $(ECO2_OUT)/reports/$(1) $(ECO2_OUT)/logs
	for corner in SS FF; do \
	  LEVEL_DIR=flow/eco1 OUT_DIR=$(ECO2_OUT) THREADS=$(THREADS) TMPDIR=/tmp BLOCK_VIEWS=$(ECO2_BLOCK_VIEWS) \
	    SDC=constraints/bcjr_top/flow.sdc MODE=$$* CORNER=$$$$corner TIMING_DB=$(2) TIMING_SPEF=$(3) \
	    REWIRE_REPORT=$(ECO2_OUT)/reports/eco2_rewire.rpt REPORTS_DIR=$(ECO2_OUT)/reports/$(1) \
	    $(OPENROAD) flow/eco2/timing.tcl -log $(ECO2_OUT)/logs/timing_$(1)_$$*_$$$$corner.log || exit 1; \
	done
endef
$(eval $(call eco2_timing,start,$(ECO2_START),$(ECO2_START_DIR)/6_final.spef))
$(eval $(call eco2_timing,final,$(ECO2_OUT)/6_final.odb,$(ECO2_OUT)/6_final.spef))

# sign-off of ECO 2 against the spare base, and the own checks that the
# change reaches. ECO2_RECORD=--record or --release goes to the sign-off run.
ECO2_PART_DIR = $(patsubst %/,%,$(dir $(ECO2_BLOCK_VIEWS)))
ECO2_PART_REPORT ?= $(SPARE_PART_REPORT)
ECO2_CHECKS := $(BUILD)/eco2_checks
ECO2_RECORD ?=
ECO2_OWN_CHECKS := eco2-check-flat eco2-check-scan eco2-check-chains eco2-check-layout check-eco2-scratch
.PHONY: eco2-signoff $(ECO2_OWN_CHECKS) $(addprefix eco2-verdict-,signoff $(ECO2_OWN_CHECKS))

eco2-signoff: eco2
	@rm -rf $(ECO2_CHECKS)/verdicts
	-$(MAKE) --no-print-directory -k $(addprefix eco2-verdict-,signoff $(ECO2_OWN_CHECKS))
	CHECKS=$(ECO2_CHECKS)/verdicts flow/signoff_summary eco2-signoff $(ECO2_OWN_CHECKS)

eco2-verdict-signoff:
	CHECKS=$(ECO2_CHECKS)/verdicts flow/run_check eco2-signoff signoff run signoff/eco2.toml $(ECO2_RECORD) \
	  -D eco=$(ECO2_OUT) -D start=$(ECO2_START_DIR) -D views=$(ECO2_BLOCK_VIEWS) -D part_report=$(ECO2_PART_REPORT) \
	  -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/eco2

$(addprefix eco2-verdict-,$(ECO2_OWN_CHECKS)): eco2-verdict-%:
	CHECKS=$(ECO2_CHECKS)/verdicts flow/run_check $* $(MAKE) --no-print-directory $*

# flat timing with the spare partition in all six places, every mode at SS and FF
eco2-check-flat:
	TOP_NETLIST=$(ECO2_OUT)/6_final.v TOP_SPEF=$(ECO2_OUT)/6_final.spef \
	  PART_NETLIST=$(ECO2_PART_DIR)/6_final.v PART_SPEF=$(ECO2_PART_DIR)/6_final.spef THREADS=$(THREADS) \
	  SESSION_THREADS=$(FLAT_SESSION_THREADS) PART_VIEWS=$(ECO2_BLOCK_VIEWS) EXCERPT=$(ECO2_OUT)/reports/eco2_flat_timing.txt \
	  tests/flat/run_flat.sh $(ECO2_CHECKS)/flat "func shift capture" "SS FF"

# SLVT share, hold buffer area and utilization of ECO 2's top
eco2-check-layout:
	$(MAKE) --no-print-directory check-layout-top LAYOUT_ODB=$(ECO2_OUT)/6_final.odb LAYOUT_WORK=$(ECO2_CHECKS)/layout

# shift through every chain, chain 162 with its 209 flops
eco2-check-scan:
	tests/scan/run_top_shift.sh $(ECO2_OUT)/6_final.odb $(ECO2_OUT)/reports/scan_chains.rpt \
	  $(ECO2_PART_DIR)/6_final.odb $(ECO2_PART_DIR)/reports/scan_chains.rpt $(ECO2_CHECKS)/shift_top

# chains traced, the nine flops on chain 162 and the other spares tied
eco2-check-chains:
	$(call chain_check,bcjr_part,$(ECO2_PART_DIR)/6_final.odb,$(ECO2_CHECKS)/chains_block,)
	$(call chain_check,bcjr_top,$(ECO2_OUT)/6_final.odb,$(ECO2_CHECKS)/chains_top,cut:broken swap:ends+spread bypass:unchained plain_flop:unlisted mixed:mixed synchronizer_tail:synchronizer partition_clock:balance spare_clocked:spare eco_flop:spare,BLOCK_CHAINS=$(ECO2_CHECKS)/chains_block/chains.txt)

# ECO 2's timing sessions against the sign-off run's, endpoint by endpoint
# (a measurement; it fails only on a missing or unreadable file)
ECO2_SIGNOFF_TIMING ?= $(BUILD)/signoff/eco2/timing
.PHONY: eco2-timing-compare
eco2-timing-compare: eco2-timing
	set -o pipefail; $(PYTHON) tests/eco2/compare_timing.py $(ECO2_OUT)/reports/final $(ECO2_SIGNOFF_TIMING) | tee $(ECO2_OUT)/reports/eco2_timing_compare.txt
