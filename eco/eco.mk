# ECO 1: the committed sources, copied and patched

ECO1_OUT := $(BUILD)/eco1
ECO1_SOURCES := rtl tb tests model designs constraints signoff flow doc eco
ECO1_INPUTS := Makefile $(sort $(shell find $(ECO1_SOURCES) -type f -not -name '*.pyc'))

.PHONY: eco-source
eco-source: $(ECO1_OUT)/src.done

$(BUILD)/stamps/eco1/source.sha: FORCE
	@flow/stamp $@ $(ECO1_INPUTS)

# A fresh copy for every change, so that no half-patched tree is reused.
# With no fuzz allowed, a patch that no longer matches the frozen files fails.
# The fresh copy then replaces only the files whose content differs, so that
# a run still reading the copy (a grade's sign-off) keeps its files.
$(ECO1_OUT)/src.done: $(BUILD)/stamps/eco1/source.sha
	rm -rf $(ECO1_OUT)/src.new $@
	mkdir -p $(ECO1_OUT)/src.new $(ECO1_OUT)/src
	@echo "eco-source: $(words $(ECO1_INPUTS)) files to $(ECO1_OUT)/src"
	@cp --parents -p $(ECO1_INPUTS) $(ECO1_OUT)/src.new/
	patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -d $(ECO1_OUT)/src.new -i $(CURDIR)/eco/eco1.patch
	rsync -rlc --delete $(ECO1_OUT)/src.new/ $(ECO1_OUT)/src/
	rm -rf $(ECO1_OUT)/src.new
	touch $@

# ECO 1: physical stage on a released top's routed database
#
# ECO1_START names the start database. Its synthesized netlist and
# parasitics are read from the same folder, and ECO1_BLOCK_VIEWS names the
# partition views that it was built on, for example:
#   make eco1 ECO1_START=/path/to/release/bcjr_top/6_final.odb ECO1_BLOCK_VIEWS=/path/to/release/bcjr_part/views
ECO1_START ?= $(TOP_OUT)/6_final.odb
ECO1_BLOCK_VIEWS ?= $(PART_OUT)/views
ECO1_START_DIR = $(patsubst %/,%,$(dir $(ECO1_START)))
ECO1_STAMPS := $(BUILD)/stamps/eco1
ECO1_MODES := func shift capture
ECO1_SETTINGS := flow/eco1/settings.tcl flow/eco1/signatures.tcl $(TOP_SETTINGS)
ECO1_ENV = LEVEL_DIR=flow/eco1 OUT_DIR=$(ECO1_OUT) SDC=$(TOP_SDC) THREADS=$(THREADS) TMPDIR=/tmp BLOCK_VIEWS=$(ECO1_BLOCK_VIEWS)
# Each step's wall time goes to reports/time_STEP.txt
ECO1_TIMED = /usr/bin/time -f "$(1) %e s" -o $(abspath $(ECO1_OUT))/reports/time_$(1).txt

.PHONY: eco1 eco1-synth eco1-patch eco1-route eco1-final eco1-report eco1-signoff
eco1: eco1-report
eco1-synth: $(ECO1_OUT)/1_synth.v
eco1-patch: $(ECO1_OUT)/5_1_patch.odb
eco1-route: $(ECO1_OUT)/5_eco.odb
eco1-final: $(ECO1_OUT)/6_final.gds

# synthesis of the patched top, inside the patched copy
$(ECO1_OUT)/1_synth.v: $(ECO1_OUT)/src.done
	@mkdir -p $(ECO1_OUT)/logs $(ECO1_OUT)/reports
	cd $(ECO1_OUT)/src && LEVEL_DIR=$(TOP_LEVEL) OUT_DIR=$(abspath $(ECO1_OUT)) THREADS=$(THREADS) TMPDIR=/tmp RTL="$(TOP_RTL)" \
	  $(call ECO1_TIMED,synth) yosys -q -c flow/scripts/synth.tcl -l $(abspath $(ECO1_OUT))/logs/1_synth.log

# The sign-off configuration reads the patched RTL through a copy of the
# patched design file with paths from the project's root. A patched copy's
# folder and the file to write.
define design_json
	$(PYTHON) -c 'import json, sys; prefix = sys.argv[2]; design = json.load(open(sys.argv[1])); \
	  design["files"] = [prefix + name for name in design["files"]]; \
	  design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
	  design["spec"], design["model"] = prefix + design["spec"], prefix + design["model"]; \
	  design["flow"] = {"config": prefix + design["flow"]["config"], "sdc": [prefix + name for name in design["flow"]["sdc"]]}; \
	  json.dump(design, open(sys.argv[3], "w"), indent=2)' $(1)/src/designs/bcjr_top.json $(1)/src/ $(2)
endef

$(ECO1_OUT)/bcjr_top.json: $(ECO1_OUT)/src.done
	$(call design_json,$(ECO1_OUT),$@)

# cone tables of the released and the patched netlist
$(ECO1_STAMPS)/cones.sha: $(ECO1_OUT)/1_synth.v FORCE
	@flow/stamp $@ $< $(ECO1_START_DIR)/1_synth.v flow/eco1/cones.tcl $(ECO1_SETTINGS) $(ECO1_BLOCK_VIEWS)/bcjr_part.lef

$(ECO1_OUT)/cones_released.txt $(ECO1_OUT)/cones_patched.txt &: $(ECO1_STAMPS)/cones.sha
	$(ECO1_ENV) NETLIST=$(ECO1_START_DIR)/1_synth.v CONES=$(ECO1_OUT)/cones_released.txt \
	  $(call ECO1_TIMED,cones_released) $(OPENROAD) flow/eco1/cones.tcl -log $(ECO1_OUT)/logs/cones_released.log
	$(ECO1_ENV) NETLIST=$(ECO1_OUT)/1_synth.v CONES=$(ECO1_OUT)/cones_patched.txt \
	  $(call ECO1_TIMED,cones_patched) $(OPENROAD) flow/eco1/cones.tcl -log $(ECO1_OUT)/logs/cones_patched.log

# changed cones into a copy of the start, hold buffers, placement and
# global route of the changed nets
ECO1_PATCH_INPUTS = $(ECO1_OUT)/cones_released.txt $(ECO1_OUT)/cones_patched.txt $(ECO1_START) $(ECO1_START_DIR)/6_final.spef \
  flow/eco1/patch.tcl $(TOP_LEVEL)/eco/ports.tcl flow/scripts/corners.tcl $(ECO1_SETTINGS) $(TOP_SDC_ALL) \
  $(addprefix $(ECO1_BLOCK_VIEWS)/bcjr_part,.lef _SS.lib _FF.lib)

$(ECO1_STAMPS)/patch.sha: $(ECO1_OUT)/cones_patched.txt FORCE
	@flow/stamp $@ $(ECO1_PATCH_INPUTS)

$(ECO1_OUT)/5_1_patch.odb: $(ECO1_STAMPS)/patch.sha
	$(ECO1_ENV) ECO_START=$(ECO1_START) ECO_START_SPEF=$(ECO1_START_DIR)/6_final.spef \
	  CONES_RELEASED=$(ECO1_OUT)/cones_released.txt CONES_PATCHED=$(ECO1_OUT)/cones_patched.txt \
	  $(call ECO1_TIMED,patch) $(OPENROAD) flow/eco1/patch.tcl -log $(ECO1_OUT)/logs/5_1_patch.log

# detailed route
$(ECO1_STAMPS)/route.sha: $(ECO1_OUT)/5_1_patch.odb FORCE
	@flow/stamp $@ $< flow/eco1/route.tcl $(ECO1_SETTINGS)

# A round that finds a routed net in the way of the ECO's nets asks for
# another, with that net unrouted, in a new session.
$(ECO1_OUT)/5_eco.odb: $(ECO1_STAMPS)/route.sha
	rm -f $@ $(ECO1_OUT)/eco1_route_again
	$(call ECO1_TIMED,route) sh -c 'for round in 1 2 3; do \
	  $(ECO1_ENV) ROUTE_ROUND=$$round $(OPENROAD) flow/eco1/route.tcl -log $(ECO1_OUT)/logs/5_2_route_$$round.log || exit 1; \
	  [ -f $(ECO1_OUT)/eco1_route_again ] || break; \
	done'
	test -f $@

# the start's wiring back on every net that the ECO did not change
$(ECO1_STAMPS)/keep.sha: $(ECO1_OUT)/5_eco.odb FORCE
	@flow/stamp $@ $< $(ECO1_START) $(ECO1_OUT)/eco1_route_nets.txt flow/eco1/keep.tcl $(ECO1_SETTINGS)

$(ECO1_OUT)/5_3_keep.odb: $(ECO1_STAMPS)/keep.sha
	$(ECO1_ENV) ECO_START=$(ECO1_START) $(call ECO1_TIMED,keep) $(OPENROAD) flow/eco1/keep.tcl -log $(ECO1_OUT)/logs/5_3_keep.log

# The copy check of the keep stage fails on a planted fault: one point of
# the first copied wire moved by one unit.
.PHONY: check-eco1-keep-fault
check-eco1-keep-fault: $(ECO1_OUT)/5_eco.odb
	@mkdir -p $(ECO1_OUT)/fault
	@if $(ECO1_ENV) OUT_DIR=$(ECO1_OUT)/fault ECO_START=$(ECO1_START) KEEP_FAULT=1 ECO_ROUTED=$(ECO1_OUT)/5_eco.odb \
	    ECO_NETS=$(ECO1_OUT)/eco1_route_nets.txt $(OPENROAD) flow/eco1/keep.tcl -log $(ECO1_OUT)/fault/keep.log > $(ECO1_OUT)/fault/keep.out 2>&1; then \
	  echo "FAIL check-eco1-keep-fault: the keep stage passed a moved point"; exit 1; \
	fi
	@grep -q "differs from the start" $(ECO1_OUT)/fault/keep.out || { echo "FAIL check-eco1-keep-fault: no copy difference reported, see $(ECO1_OUT)/fault/keep.out"; exit 1; }
	@echo "PASS check-eco1-keep-fault: $$(grep -o 'the copy of [^ ]* differs.*' $(ECO1_OUT)/fault/keep.out | head -1)"

# database, DEF, netlist, GDS with the partitions merged, parasitics, by
# the top's own final stage
$(ECO1_STAMPS)/final.sha: $(ECO1_OUT)/5_3_keep.odb FORCE
	@flow/stamp $@ $< $(ECO1_BLOCK_VIEWS)/bcjr_part.gds flow/scripts/final.tcl flow/scripts/image.tcl flow/scripts/corners.tcl $(ECO1_SETTINGS) $(TOP_SDC_ALL)

$(ECO1_OUT)/6_final.odb $(ECO1_OUT)/6_final.v $(ECO1_OUT)/6_final.gds $(ECO1_OUT)/6_final.spef &: $(ECO1_STAMPS)/final.sha
	$(ECO1_ENV) FINAL_INPUT=5_3_keep $(call ECO1_TIMED,final) $(OPENROAD) flow/scripts/final.tcl -log $(ECO1_OUT)/logs/6_final.log
	$(PYTHON) flow/handoff/gds.py $(ECO1_OUT)/6_final.gds bcjr_top bcjr_part

# AHB input paths in each sign-off mode, on the start and on the result
$(ECO1_OUT)/reports/eco1_ahb_start_%.rpt: $(ECO1_STAMPS)/patch.sha flow/eco1/timing.tcl
	$(ECO1_ENV) MODE=$* LABEL=start TIMING_DB=$(ECO1_START) TIMING_SPEF=$(ECO1_START_DIR)/6_final.spef \
	  $(OPENROAD) flow/eco1/timing.tcl -log $(ECO1_OUT)/logs/timing_start_$*.log

$(ECO1_OUT)/reports/eco1_ahb_final_%.rpt: $(ECO1_OUT)/6_final.odb flow/eco1/timing.tcl
	$(ECO1_ENV) MODE=$* LABEL=final TIMING_DB=$(ECO1_OUT)/6_final.odb TIMING_SPEF=$(ECO1_OUT)/6_final.spef \
	  $(OPENROAD) flow/eco1/timing.tcl -log $(ECO1_OUT)/logs/timing_final_$*.log

ECO1_TIMING_REPORTS = $(foreach label,start final,$(foreach mode,$(ECO1_MODES),$(ECO1_OUT)/reports/eco1_ahb_$(label)_$(mode).rpt))

eco1-report: $(ECO1_OUT)/6_final.gds $(ECO1_OUT)/bcjr_top.json $(ECO1_TIMING_REPORTS)
	{ cat $(addprefix $(ECO1_OUT)/reports/,eco1_patch.rpt eco1_patch_hold.rpt) $(wildcard $(ECO1_OUT)/reports/eco1_route_[0-9].rpt); \
	  grep -v '^copied back' $(ECO1_OUT)/reports/eco1_keep.rpt; cat $(ECO1_TIMING_REPORTS) \
	  $(foreach step,synth cones_released cones_patched patch route keep final,$(ECO1_OUT)/reports/time_$(step).txt); } > $(ECO1_OUT)/reports/eco1_summary.rpt
	@cat $(ECO1_OUT)/reports/eco1_summary.rpt

# sign-off of the ECO's layout against the start, and the own checks that
# the change can reach
# The partition's database, netlist and parasitics are the start release's,
# in the folder above its views. ECO1_RECORD=--record or --release goes to
# the sign-off run. Every check runs, and the summary fails afterwards.
ECO1_PART_DIR = $(patsubst %/,%,$(dir $(ECO1_BLOCK_VIEWS)))
ECO1_PART_REPORT ?= $(ECO1_PART_DIR)/../signoff/release_part/report.json
ECO1_CHECKS := $(BUILD)/eco1_checks
ECO1_RECORD ?=
ECO1_OWN_CHECKS := eco1-check-flat eco1-check-scan eco1-check-chains eco1-check-layout check-eco1-alias
.PHONY: eco1-signoff eco1-verdicts $(ECO1_OWN_CHECKS) $(addprefix eco1-verdict-,signoff $(ECO1_OWN_CHECKS))

eco1-signoff: eco1-report
	@rm -rf $(ECO1_CHECKS)/verdicts
	-$(MAKE) --no-print-directory -k eco1-verdicts
	CHECKS=$(ECO1_CHECKS)/verdicts flow/signoff_summary eco1-signoff $(ECO1_OWN_CHECKS)

eco1-verdicts: $(addprefix eco1-verdict-,signoff $(ECO1_OWN_CHECKS))

eco1-verdict-signoff:
	CHECKS=$(ECO1_CHECKS)/verdicts flow/run_check eco1-signoff signoff run signoff/eco1.toml $(ECO1_RECORD) \
	  -D eco=$(ECO1_OUT) -D start=$(ECO1_START_DIR) -D views=$(ECO1_BLOCK_VIEWS) -D part_report=$(ECO1_PART_REPORT) \
	  -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/eco1

$(addprefix eco1-verdict-,$(ECO1_OWN_CHECKS)): eco1-verdict-%:
	CHECKS=$(ECO1_CHECKS)/verdicts flow/run_check $* $(MAKE) --no-print-directory $*

# flat timing of the ECO's top with the release's partitions, every mode at
# SS and FF, and the top on the partition's views beside it
eco1-check-flat:
	TOP_NETLIST=$(ECO1_OUT)/6_final.v TOP_SPEF=$(ECO1_OUT)/6_final.spef \
	  PART_NETLIST=$(ECO1_PART_DIR)/6_final.v PART_SPEF=$(ECO1_PART_DIR)/6_final.spef THREADS=$(THREADS) \
	  SESSION_THREADS=$(FLAT_SESSION_THREADS) PART_VIEWS=$(ECO1_BLOCK_VIEWS) EXCERPT=$(ECO1_OUT)/reports/eco1_flat_timing.txt \
	  tests/flat/run_flat.sh $(ECO1_CHECKS)/flat "func shift capture" "SS FF"

# SLVT share, hold buffer share and utilization of the ECO's top, with the
# check's planted faults
eco1-check-layout:
	$(MAKE) --no-print-directory check-layout-top LAYOUT_ODB=$(ECO1_OUT)/6_final.odb LAYOUT_WORK=$(ECO1_CHECKS)/layout

# The ECO keeps the start's chains, so their stitching report is the start's.
$(ECO1_OUT)/reports/scan_chains.rpt: $(ECO1_START_DIR)/reports/scan_chains.rpt
	cp $< $@

# shift through every chain of the block, with the checks' planted faults
eco1-check-scan: $(ECO1_OUT)/reports/scan_chains.rpt
	tests/scan/run_top_shift.sh $(ECO1_OUT)/6_final.odb $(ECO1_OUT)/reports/scan_chains.rpt \
	  $(ECO1_PART_DIR)/6_final.odb $(ECO1_PART_DIR)/reports/scan_chains.rpt $(ECO1_CHECKS)/shift_top

# chains traced on the ECO's database, with the same planted faults
eco1-check-chains:
	$(call chain_check,bcjr_part,$(ECO1_PART_DIR)/6_final.odb,$(ECO1_CHECKS)/chains_block,)
	$(call chain_check,bcjr_top,$(ECO1_OUT)/6_final.odb,$(ECO1_CHECKS)/chains_top,cut:broken swap:ends+spread bypass:unchained plain_flop:unlisted mixed:mixed synchronizer_tail:synchronizer partition_clock:balance,BLOCK_CHAINS=$(ECO1_CHECKS)/chains_block/chains.txt)

# The ECO configuration's checks of the patched sources (continuous
# integration): the lock, the patched RTL and design file, and the bench
# with the new test, run from the project's root.
.PHONY: ci-eco1
ci-eco1: $(ECO1_OUT)/bcjr_top.json
	signoff run signoff/eco1.toml -D eco=$(ECO1_OUT) --only lock,design,bench -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_eco1

# ahb_alias passes on the patched RTL and fails on the released register
# file (continuous integration and the ECO's sign-off)
.PHONY: check-eco1-alias
check-eco1-alias: $(ECO1_OUT)/src.done
	tests/eco1/check_alias.sh $(ECO1_OUT)/src $(ECO1_CHECKS)/alias

# Hand-off views of the ECO's top, by the hand-off scripts of the frozen
# flow, beside a copy of the start release's partition views, then the
# views check with its planted missing pin
ECO1_HANDOFF := $(BUILD)/eco1_handoff
ECO1_PART_HANDOFF ?= $(ECO1_PART_DIR)/../handoff/bcjr_part
ECO1_HANDOFF_ENV = LEVEL_DIR=flow/eco1 OUT_DIR=$(ECO1_OUT) THREADS=4 HANDOFF_DIR=$(ECO1_HANDOFF)/bcjr_top \
  WORK_DIR=$(ECO1_HANDOFF)/work/bcjr_top TMPDIR=/tmp BLOCK_VIEWS=$(ECO1_BLOCK_VIEWS)
.PHONY: eco1-views
eco1-views: $(ECO1_OUT)/6_final.gds
	rm -rf $(ECO1_HANDOFF)
	mkdir -p $(ECO1_HANDOFF)/work/bcjr_top $(ECO1_HANDOFF)/bcjr_top
	cp -r $(ECO1_PART_HANDOFF) $(ECO1_HANDOFF)/bcjr_part
	$(ECO1_HANDOFF_ENV) $(HANDOFF_OPENROAD) flow/handoff/abstract.tcl -log $(ECO1_HANDOFF)/work/bcjr_top/abstract.log > /dev/null
	for mode in $(HANDOFF_MODES); do \
	  $(ECO1_HANDOFF_ENV) MODE=$$mode $(HANDOFF_OPENROAD) flow/handoff/constraints.tcl -log $(ECO1_HANDOFF)/work/bcjr_top/constraints_$$mode.log > /dev/null || exit 1; \
	done
	for corner in $(HANDOFF_CORNERS); do \
	  $(ECO1_HANDOFF_ENV) CORNER=$$corner $(HANDOFF_OPENROAD) flow/handoff/model.tcl -log $(ECO1_HANDOFF)/work/bcjr_top/model_$$corner.log > /dev/null || exit 1; \
	done
	cp $(ECO1_OUT)/6_final.spef $(ECO1_HANDOFF)/bcjr_top/bcjr_top.spef
	cp $(ECO1_OUT)/6_final.gds $(ECO1_HANDOFF)/bcjr_top/bcjr_top.gds
	$(MAKE) --no-print-directory HANDOFF=$(ECO1_HANDOFF) HANDOFF_WORK=$(ECO1_HANDOFF)/work eco1-views-check

.PHONY: eco1-views-check
eco1-views-check:
	$(call views_check,bcjr_top)
