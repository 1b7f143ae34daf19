# ECO 3: status crossings through a fabric reset and the FRAMES filter, on
# release 2.1's top in metal only

ECO3_OUT := $(BUILD)/eco3

.PHONY: eco3-source
eco3-source: $(ECO3_OUT)/src.done

$(BUILD)/stamps/eco3/source.sha: FORCE
	@flow/stamp $@ $(ECO1_INPUTS)

# A fresh copy for every change, with the three patches applied in turn and
# no fuzz allowed
$(ECO3_OUT)/src.done: $(BUILD)/stamps/eco3/source.sha
	rm -rf $(ECO3_OUT)/src.new $@
	mkdir -p $(ECO3_OUT)/src.new $(ECO3_OUT)/src
	@cp --parents -p $(ECO1_INPUTS) $(ECO3_OUT)/src.new/
	for patch in eco1 eco2 eco3; do \
	  patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -d $(ECO3_OUT)/src.new -i $(CURDIR)/eco/$$patch.patch || exit 1; \
	done
	rsync -rlc --delete $(ECO3_OUT)/src.new/ $(ECO3_OUT)/src/
	rm -rf $(ECO3_OUT)/src.new
	touch $@

# synthesis of the patched top, for the equivalence check
$(ECO3_OUT)/1_synth.v: $(ECO3_OUT)/src.done
	@mkdir -p $(ECO3_OUT)/logs $(ECO3_OUT)/reports
	cd $(ECO3_OUT)/src && LEVEL_DIR=$(TOP_LEVEL) OUT_DIR=$(abspath $(ECO3_OUT)) THREADS=$(THREADS) TMPDIR=/tmp RTL="$(TOP_RTL)" \
	  yosys -q -c flow/scripts/synth.tcl -l $(abspath $(ECO3_OUT))/logs/1_synth.log

$(ECO3_OUT)/bcjr_top.json: $(ECO3_OUT)/src.done
	$(call design_json,$(ECO3_OUT),$@)

# The configuration's checks of the patched sources (continuous
# integration), and ECO 3's tests, which pass on the patched RTL and fail
# on release 2.1's register file
.PHONY: ci-eco3 check-eco3-status
ci-eco3: $(ECO3_OUT)/bcjr_top.json
	signoff run signoff/eco3.toml -D eco=$(ECO3_OUT) --only lock,design,bench -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_eco3

check-eco3-status: $(ECO3_OUT)/src.done $(ECO2_OUT)/src.done
	tests/eco3/check_eco3.sh $(ECO3_OUT)/src $(ECO2_OUT)/src $(ECO3_OUT)/checks/status

# ECO 3: physical stage on release 2.1's routed top (ECO 2)
#
# ECO3_START names the start database; its chain report lies in reports/
# beside it, and ECO3_BLOCK_VIEWS names the spare partition's views.
ECO3_START ?= $(ECO2_OUT)/6_final.odb
ECO3_BLOCK_VIEWS ?= $(SPARE_PART_OUT)/views
ECO3_START_DIR = $(patsubst %/,%,$(dir $(ECO3_START)))
ECO3_STAMPS := $(BUILD)/stamps/eco3
ECO3_SETTINGS := $(ECO2_SETTINGS)
ECO3_ENV = LEVEL_DIR=flow/eco1 OUT_DIR=$(ECO3_OUT) SDC=constraints/bcjr_top/flow.sdc THREADS=$(THREADS) TMPDIR=/tmp BLOCK_VIEWS=$(ECO3_BLOCK_VIEWS)

.PHONY: eco3 eco3-final
eco3: eco3-final $(ECO3_OUT)/1_synth.v $(ECO3_OUT)/bcjr_top.json
eco3-final: $(ECO3_OUT)/6_final.gds

# ties, spare cells rewired, and the chain report with the new chain ends
$(ECO3_STAMPS)/rewire.sha: FORCE
	@flow/stamp $@ $(ECO3_START) $(ECO3_START_DIR)/reports/scan_chains.rpt flow/eco3/rewire.tcl $(ECO3_SETTINGS)

$(ECO3_OUT)/5_1_patch.odb: $(ECO3_STAMPS)/rewire.sha
	@mkdir -p $(ECO3_OUT)/logs $(ECO3_OUT)/reports
	$(ECO3_ENV) ECO_START=$(ECO3_START) $(OPENROAD) flow/eco3/rewire.tcl -log $(ECO3_OUT)/logs/5_1_rewire.log

# the rewired nets routed with every other net held, as the spare stage does
$(ECO3_STAMPS)/route.sha: $(ECO3_OUT)/5_1_patch.odb FORCE
	@flow/stamp $@ $< flow/spare/route.tcl flow/spare/route.sh flow/eco3/close.tcl $(ECO3_SETTINGS)

# After the rounds, a held net within 0.1 um of a routed wire goes to the
# router in another pass of rounds, which routes again from the rewired
# database with the longer list of freed nets.
$(ECO3_OUT)/5_eco.odb: $(ECO3_STAMPS)/route.sha
	rm -f $(ECO3_OUT)/reports/eco3_close.rpt
	$(ECO3_ENV) flow/spare/route.sh $(ECO3_OUT)
	for pass in 1 2 3 4 5; do \
	  $(ECO3_ENV) $(OPENROAD) flow/eco3/close.tcl -log $(ECO3_OUT)/logs/5_2_close_$$pass.log || exit 1; \
	  test -f $(ECO3_OUT)/spare_route_close || exit 0; \
	  test $$pass -lt 5 || break; \
	  $(ECO3_ENV) SPARE_ROUTE_RESUME=1 flow/spare/route.sh $(ECO3_OUT) || exit 1; \
	done; \
	echo "eco3: held nets still close to routed wires after four passes"; rm -f $@; exit 1

$(ECO3_STAMPS)/keep.sha: $(ECO3_OUT)/5_eco.odb FORCE
	@flow/stamp $@ $< $(ECO3_START) flow/eco1/keep.tcl $(ECO3_SETTINGS)

# The ECO's nets are those routed and every net whose pins the stage
# changed: a cluster's tie net whose cells were all taken keeps only its
# tie cell, so it is not routed, but its pins changed.
$(ECO3_OUT)/5_3_keep.odb: $(ECO3_STAMPS)/keep.sha
	{ cat $(ECO3_OUT)/spare_route_nets.txt; awk '/^nets with new pins:/ {list = 1; next} list && /^  / {print $$1; next} {list = 0}' $(ECO3_OUT)/reports/eco3_rewire.rpt; } \
	  | sort -u > $(ECO3_OUT)/eco3_nets.txt
	$(ECO3_ENV) ECO_START=$(ECO3_START) ECO_NETS=$(ECO3_OUT)/eco3_nets.txt \
	  $(OPENROAD) flow/eco1/keep.tcl -log $(ECO3_OUT)/logs/5_3_keep.log

$(ECO3_STAMPS)/final.sha: $(ECO3_OUT)/5_3_keep.odb FORCE
	@flow/stamp $@ $< $(ECO3_BLOCK_VIEWS)/bcjr_part.gds flow/scripts/final.tcl flow/scripts/image.tcl flow/scripts/corners.tcl $(ECO3_SETTINGS) $(TOP_SDC_ALL)

$(ECO3_OUT)/6_final.odb $(ECO3_OUT)/6_final.v $(ECO3_OUT)/6_final.gds $(ECO3_OUT)/6_final.spef &: $(ECO3_STAMPS)/final.sha
	$(ECO3_ENV) FINAL_INPUT=5_3_keep $(OPENROAD) flow/scripts/final.tcl -log $(ECO3_OUT)/logs/6_final.log
	$(PYTHON) flow/handoff/gds.py $(ECO3_OUT)/6_final.gds bcjr_top bcjr_part

# ECO 3's timing sessions, one mode and corner each, in sign-off's read
# order, on ECO 2 (start) and on ECO 3 (final); TT for the clock pin slew,
# which sign-off limits at the typical corner
ECO3_MODES := func shift capture
ECO3_TIMING_REPORTS = $(foreach label,start final,$(foreach mode,$(ECO3_MODES),$(foreach corner,SS FF TT,$(ECO3_OUT)/reports/$(label)/eco3_timing_$(mode)_$(corner).rpt)))
.PHONY: eco3-timing
eco3-timing: $(ECO3_TIMING_REPORTS)
	cat $^ > $(ECO3_OUT)/reports/eco3_timing.rpt

define eco3_timing
$(ECO3_OUT)/reports/$(1)/eco3_timing_%_SS.rpt $(ECO3_OUT)/reports/$(1)/eco3_timing_%_FF.rpt $(ECO3_OUT)/reports/$(1)/eco3_timing_%_TT.rpt &: $(2) $(ECO3_OUT)/5_1_patch.odb flow/eco3/timing.tcl
	@mkdir -p $(ECO3_OUT)/reports/$(1) $(ECO3_OUT)/logs
	for corner in SS FF TT; do \
	  LEVEL_DIR=flow/eco1 OUT_DIR=$(ECO3_OUT) THREADS=$(THREADS) TMPDIR=/tmp BLOCK_VIEWS=$(ECO3_BLOCK_VIEWS) \
	    SDC=constraints/bcjr_top/flow.sdc MODE=$$* CORNER=$$$$corner TIMING_DB=$(2) TIMING_SPEF=$(3) \
	    REWIRE_REPORT=$(ECO3_OUT)/reports/eco3_rewire.rpt REPORTS_DIR=$(ECO3_OUT)/reports/$(1) \
	    $(OPENROAD) flow/eco3/timing.tcl -log $(ECO3_OUT)/logs/timing_$(1)_$$*_$$$$corner.log || exit 1; \
	done
endef
$(eval $(call eco3_timing,start,$(ECO3_START),$(ECO3_START_DIR)/6_final.spef))
$(eval $(call eco3_timing,final,$(ECO3_OUT)/6_final.odb,$(ECO3_OUT)/6_final.spef))

# sign-off of ECO 3 against release 2.1's top, and the own checks that the
# change reaches. ECO3_RECORD=--record or --release goes to the sign-off run.
ECO3_PART_DIR = $(patsubst %/,%,$(dir $(ECO3_BLOCK_VIEWS)))
ECO3_PART_REPORT ?= $(SPARE_PART_REPORT)
ECO3_CHECKS := $(BUILD)/eco3_checks
ECO3_RECORD ?=
ECO3_OWN_CHECKS := eco3-check-flat eco3-check-scan eco3-check-chains eco3-check-layout eco3-check-xprop check-eco3-status
.PHONY: eco3-signoff $(ECO3_OWN_CHECKS) $(addprefix eco3-verdict-,signoff $(ECO3_OWN_CHECKS))

eco3-signoff: eco3
	@rm -rf $(ECO3_CHECKS)/verdicts
	-$(MAKE) --no-print-directory -k $(addprefix eco3-verdict-,signoff $(ECO3_OWN_CHECKS))
	CHECKS=$(ECO3_CHECKS)/verdicts flow/signoff_summary eco3-signoff $(ECO3_OWN_CHECKS)

eco3-verdict-signoff:
	CHECKS=$(ECO3_CHECKS)/verdicts flow/run_check eco3-signoff signoff run signoff/eco3.toml $(ECO3_RECORD) \
	  -D eco=$(ECO3_OUT) -D start=$(ECO3_START_DIR) -D views=$(ECO3_BLOCK_VIEWS) -D part_report=$(ECO3_PART_REPORT) \
	  -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/eco3

$(addprefix eco3-verdict-,$(ECO3_OWN_CHECKS)): eco3-verdict-%:
	CHECKS=$(ECO3_CHECKS)/verdicts flow/run_check $* $(MAKE) --no-print-directory $*

# flat timing with the spare partition in all six places, every mode at SS and FF
eco3-check-flat:
	TOP_NETLIST=$(ECO3_OUT)/6_final.v TOP_SPEF=$(ECO3_OUT)/6_final.spef \
	  PART_NETLIST=$(ECO3_PART_DIR)/6_final.v PART_SPEF=$(ECO3_PART_DIR)/6_final.spef THREADS=$(THREADS) \
	  SESSION_THREADS=$(FLAT_SESSION_THREADS) PART_VIEWS=$(ECO3_BLOCK_VIEWS) EXCERPT=$(ECO3_OUT)/reports/eco3_flat_timing.txt \
	  tests/flat/run_flat.sh $(ECO3_CHECKS)/flat "func shift capture" "SS FF"

# The four-state run on the patched RTL, since ECO 3 takes 30 flops out of
# the fabric reset, with its planted lost reset
eco3-check-xprop: $(ECO3_OUT)/src.done
	cd $(ECO3_OUT)/src && tests/icarus_check.sh xprop tests/xprop/xprop_tb.v xprop_tb tests/xprop/lost_reset.patch XPROP

# SLVT share, hold buffer area and utilization of ECO 3's top
eco3-check-layout:
	$(MAKE) --no-print-directory check-layout-top LAYOUT_ODB=$(ECO3_OUT)/6_final.odb LAYOUT_WORK=$(ECO3_CHECKS)/layout

# shift through every chain, eight of partition 3 with two top flops at their ends
eco3-check-scan:
	tests/scan/run_top_shift.sh $(ECO3_OUT)/6_final.odb $(ECO3_OUT)/reports/scan_chains.rpt \
	  $(ECO3_PART_DIR)/6_final.odb $(ECO3_PART_DIR)/reports/scan_chains.rpt $(ECO3_CHECKS)/shift_top

# chains traced, the sixteen flops at the ends of eight block chains and the other spares tied
eco3-check-chains:
	$(call chain_check,bcjr_part,$(ECO3_PART_DIR)/6_final.odb,$(ECO3_CHECKS)/chains_block,)
	$(call chain_check,bcjr_top,$(ECO3_OUT)/6_final.odb,$(ECO3_CHECKS)/chains_top,cut:broken swap:ends+spread bypass:unchained plain_flop:unlisted mixed:mixed synchronizer_tail:synchronizer partition_clock:balance spare_clocked:spare eco_flop:spare tail_flop:spare,BLOCK_CHAINS=$(ECO3_CHECKS)/chains_block/chains.txt)
