# Spare base: spare cells in release 1.1's routed partition and release
# 1.2's routed top, each level in a build folder of its own
#
# SPARE_PART_START and SPARE_TOP_START name the start databases. Each
# start's synthesized netlist and parasitics lie beside it, and the top's
# is built on the spare partition's views, for example:
#   make spare-top SPARE_PART_START=$R11/bcjr_part/6_final.odb SPARE_TOP_START=$R12/eco1/6_final.odb
SPARE_PART_START ?= $(PART_OUT)/6_final.odb
SPARE_TOP_START ?= $(ECO1_OUT)/6_final.odb
SPARE_PART_OUT := $(BUILD)/bcjr_part_spare
SPARE_TOP_OUT := $(BUILD)/bcjr_top_spare
SPARE_STAMPS := $(BUILD)/stamps/spare
SPARE_SCRIPTS := flow/spare/insert.tcl flow/spare/route.tcl flow/spare/route.sh flow/eco1/keep.tcl flow/scripts/final.tcl \
  flow/scripts/image.tcl flow/scripts/corners.tcl
SPARE_PART_ENV = LEVEL_DIR=flow/bcjr_part OUT_DIR=$(SPARE_PART_OUT) SDC=constraints/bcjr_part/flow.sdc THREADS=$(THREADS) TMPDIR=/tmp
SPARE_TOP_ENV = LEVEL_DIR=flow/eco1 OUT_DIR=$(SPARE_TOP_OUT) SDC=constraints/bcjr_top/flow.sdc THREADS=$(THREADS) TMPDIR=/tmp \
  BLOCK_VIEWS=$(SPARE_PART_OUT)/views

.PHONY: spare-part spare-top spare-tables spare-pictures
spare-part: $(SPARE_PART_OUT)/views/final.done
spare-top: $(SPARE_TOP_OUT)/6_final.gds

# Each level: insertion, tie-net routing, the start's wiring back on every
# other net, then the final stage. A level and its settings.
define spare_level
$(SPARE_STAMPS)/$(1)_insert.sha: FORCE
	@flow/stamp $$@ $$(SPARE_$(2)_START) flow/spare/insert.tcl flow/spare/$(3).tcl $(4)

$$(SPARE_$(2)_OUT)/5_1_patch.odb: $(SPARE_STAMPS)/$(1)_insert.sha
	@mkdir -p $$(SPARE_$(2)_OUT)/logs
	$$(SPARE_$(2)_ENV) SPARE_START=$$(SPARE_$(2)_START) SPARE_PLAN=flow/spare/$(3).tcl \
	  $$(OPENROAD) flow/spare/insert.tcl -log $$(SPARE_$(2)_OUT)/logs/5_1_spare.log

$(SPARE_STAMPS)/$(1)_route.sha: $$(SPARE_$(2)_OUT)/5_1_patch.odb FORCE
	@flow/stamp $$@ $$< flow/spare/route.tcl flow/spare/route.sh $(4)

$$(SPARE_$(2)_OUT)/5_eco.odb: $(SPARE_STAMPS)/$(1)_route.sha
	$$(SPARE_$(2)_ENV) flow/spare/route.sh $$(SPARE_$(2)_OUT)

$(SPARE_STAMPS)/$(1)_keep.sha: $$(SPARE_$(2)_OUT)/5_eco.odb FORCE
	@flow/stamp $$@ $$< $$(SPARE_$(2)_START) flow/eco1/keep.tcl $(4)

$$(SPARE_$(2)_OUT)/5_3_keep.odb: $(SPARE_STAMPS)/$(1)_keep.sha
	$$(SPARE_$(2)_ENV) ECO_START=$$(SPARE_$(2)_START) ECO_NETS=$$(SPARE_$(2)_OUT)/spare_route_nets.txt \
	  $$(OPENROAD) flow/eco1/keep.tcl -log $$(SPARE_$(2)_OUT)/logs/5_3_keep.log

$(SPARE_STAMPS)/$(1)_final.sha: $$(SPARE_$(2)_OUT)/5_3_keep.odb FORCE
	@flow/stamp $$@ $$< flow/scripts/final.tcl flow/scripts/image.tcl flow/scripts/corners.tcl $(4) $(5)

$$(SPARE_$(2)_OUT)/6_final.odb $$(SPARE_$(2)_OUT)/6_final.v $$(SPARE_$(2)_OUT)/6_final.gds $$(SPARE_$(2)_OUT)/6_final.spef &: $(SPARE_STAMPS)/$(1)_final.sha
	$$(SPARE_$(2)_ENV) FINAL_INPUT=5_3_keep $$(OPENROAD) flow/scripts/final.tcl -log $$(SPARE_$(2)_OUT)/logs/6_final.log
	$(6)
	cp $$(dir $$(SPARE_$(2)_START))1_synth.v $$(SPARE_$(2)_OUT)/1_synth.v
	cp $$(dir $$(SPARE_$(2)_START))reports/scan_chains.rpt $$(SPARE_$(2)_OUT)/reports/scan_chains.rpt
endef

$(eval $(call spare_level,part,PART,bcjr_part,flow/bcjr_part/settings.tcl flow/scripts/platform.tcl flow/scripts/session.tcl,$(PART_SDC_ALL),))
$(eval $(call spare_level,top,TOP,bcjr_top,flow/eco1/settings.tcl flow/bcjr_top/settings.tcl flow/scripts/platform.tcl flow/scripts/session.tcl,$(TOP_SDC_ALL) $(SPARE_PART_OUT)/views/bcjr_part.gds,$(PYTHON) flow/handoff/gds.py $(SPARE_TOP_OUT)/6_final.gds bcjr_top bcjr_part))

# The top's final stage copies the start's chain report, which ECO 1's
# build writes by a rule of its own (eco/eco.mk).
$(SPARE_TOP_OUT)/6_final.odb $(SPARE_TOP_OUT)/6_final.v $(SPARE_TOP_OUT)/6_final.gds $(SPARE_TOP_OUT)/6_final.spef: \
  | $(dir $(SPARE_TOP_START))reports/scan_chains.rpt

# The top merges the spare partition's GDS in its final stage.
$(SPARE_STAMPS)/top_final.sha: $(SPARE_PART_OUT)/views/final.done

# views of the spare partition, one corner a session
$(SPARE_STAMPS)/part_views.sha: $(SPARE_PART_OUT)/6_final.spef FORCE
	@flow/stamp $@ $(SPARE_PART_OUT)/6_final.odb $(SPARE_PART_OUT)/6_final.gds $< flow/scripts/views.tcl $(PART_SETTINGS) $(PART_SDC_ALL)

$(SPARE_PART_OUT)/views/final.done: $(SPARE_STAMPS)/part_views.sha
	@mkdir -p $(SPARE_PART_OUT)/views
	for corner in SS FF TT; do \
	  $(SPARE_PART_ENV) VIEW_STAGE=6_final CORNER=$$corner $(OPENROAD) flow/scripts/views.tcl -log $(SPARE_PART_OUT)/logs/6_views_$$corner.log || exit 1; \
	done
	cp $(SPARE_PART_OUT)/6_final.gds $(SPARE_PART_OUT)/views/bcjr_part.gds
	touch $@

# spare tables and pictures, committed under runs/
spare-tables: $(SPARE_PART_OUT)/6_final.odb $(SPARE_TOP_OUT)/6_final.odb
	ODB=$(SPARE_PART_OUT)/6_final.odb OUT=runs/spare_part.txt SPARE_REGIONS=flow/spare/bcjr_part_regions.txt \
	  $(OPENROAD) flow/spare/table.tcl > $(SPARE_PART_OUT)/logs/table.log
	ODB=$(SPARE_TOP_OUT)/6_final.odb OUT=runs/spare_top.txt SPARE_REGIONS=flow/spare/bcjr_top_regions.txt \
	  $(OPENROAD) flow/spare/table.tcl > $(SPARE_TOP_OUT)/logs/table.log

spare-pictures: $(SPARE_PART_OUT)/6_final.odb $(SPARE_TOP_OUT)/6_final.odb
	LEVEL_DIR=flow/bcjr_part ODB=$(SPARE_PART_OUT)/6_final.odb PNG=runs/spare_part.png WORK_DIR=$(SPARE_PART_OUT)/picture \
	  $(OPENROAD) flow/spare/picture.tcl
	LEVEL_DIR=flow/eco1 BLOCK_VIEWS=$(SPARE_PART_OUT)/views ODB=$(SPARE_TOP_OUT)/6_final.odb PNG=runs/spare_top.png \
	  WORK_DIR=$(SPARE_TOP_OUT)/picture $(OPENROAD) flow/spare/picture.tcl

# The spare flops that each level's stage placed, into its configuration's
# [frozen] except list
.PHONY: spare-except
spare-except: $(SPARE_PART_OUT)/5_1_patch.odb $(SPARE_TOP_OUT)/5_1_patch.odb
	$(PYTHON) flow/spare/except.py $(SPARE_PART_OUT)/reports/spare_insert.rpt signoff/bcjr_part_spare.toml
	$(PYTHON) flow/spare/except.py $(SPARE_TOP_OUT)/reports/spare_insert.rpt signoff/bcjr_top_spare.toml

# The spare configurations' lock and design checks (continuous
# integration). The top's design file is release 1.2's, from the patched
# copy of ECO 1.
.PHONY: ci-spare
ci-spare: $(ECO1_OUT)/bcjr_top.json
	signoff run signoff/bcjr_part_spare.toml --only lock,design -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_part_spare
	signoff run signoff/bcjr_top_spare.toml -D function=$(ECO1_OUT) --only lock,design -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_top_spare

# Sign-off of each spare level and the own checks on its database
# SPARE_RECORD=--record or --release goes to the sign-off runs. The
# released partition's placed database, which the utilization check reads,
# lies beside its start database.
SPARE_CHECKS := $(BUILD)/spare_checks
SPARE_RECORD ?=
SPARE_PART_START_DIR = $(patsubst %/,%,$(dir $(SPARE_PART_START)))
SPARE_TOP_START_DIR = $(patsubst %/,%,$(dir $(SPARE_TOP_START)))
SPARE_PART_OWN := spare-check-utilization spare-check-layout-part spare-check-chains-part spare-check-scan-part spare-check-abstract-part
SPARE_TOP_OWN := spare-check-layout-top spare-check-chains-top spare-check-scan-top spare-check-abstract-top
.PHONY: spare-part-signoff spare-top-signoff $(SPARE_PART_OWN) $(SPARE_TOP_OWN) \
  $(addprefix spare-verdict-,signoff-part signoff-top $(SPARE_PART_OWN) $(SPARE_TOP_OWN))

spare-part-signoff: spare-part
	@rm -rf $(SPARE_CHECKS)/part
	-$(MAKE) --no-print-directory -k $(addprefix spare-verdict-,signoff-part $(SPARE_PART_OWN))
	CHECKS=$(SPARE_CHECKS)/part flow/signoff_summary signoff-part $(SPARE_PART_OWN)

spare-top-signoff: spare-top $(ECO1_OUT)/bcjr_top.json
	@rm -rf $(SPARE_CHECKS)/top
	-$(MAKE) --no-print-directory -k $(addprefix spare-verdict-,signoff-top $(SPARE_TOP_OWN))
	CHECKS=$(SPARE_CHECKS)/top flow/signoff_summary signoff-top $(SPARE_TOP_OWN)

spare-verdict-signoff-part:
	CHECKS=$(SPARE_CHECKS)/part flow/run_check signoff-part signoff run signoff/bcjr_part_spare.toml $(SPARE_RECORD) \
	  -D spare=$(SPARE_PART_OUT) -D start=$(SPARE_PART_START_DIR) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/bcjr_part_spare

spare-verdict-signoff-top:
	CHECKS=$(SPARE_CHECKS)/top flow/run_check signoff-top signoff run signoff/bcjr_top_spare.toml $(SPARE_RECORD) \
	  -D spare=$(SPARE_TOP_OUT) -D start=$(SPARE_TOP_START_DIR) -D function=$(ECO1_OUT) -D views=$(SPARE_PART_OUT)/views \
	  -D part_report=$(SPARE_PART_REPORT) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/bcjr_top_spare

# The levels check of the top reads the spare partition's release run.
SPARE_PART_REPORT ?= $(BUILD)/signoff/release_part_spare/report.json

$(addprefix spare-verdict-,$(SPARE_PART_OWN)): spare-verdict-%:
	CHECKS=$(SPARE_CHECKS)/part flow/run_check $* $(MAKE) --no-print-directory $*

$(addprefix spare-verdict-,$(SPARE_TOP_OWN)): spare-verdict-%:
	CHECKS=$(SPARE_CHECKS)/top flow/run_check $* $(MAKE) --no-print-directory $*

# utilization with the spares counted as placed
spare-check-utilization:
	$(MAKE) --no-print-directory check-utilization-spare LAYOUT_ODB=$(SPARE_PART_START_DIR)/3_place.odb \
	  SPARE_ODB=$(SPARE_PART_OUT)/6_final.odb LAYOUT_WORK=$(SPARE_CHECKS)/layout

spare-check-layout-part:
	$(MAKE) --no-print-directory check-layout-part LAYOUT_ODB=$(SPARE_PART_OUT)/6_final.odb LAYOUT_WORK=$(SPARE_CHECKS)/layout

spare-check-layout-top:
	$(MAKE) --no-print-directory check-layout-top LAYOUT_ODB=$(SPARE_TOP_OUT)/6_final.odb LAYOUT_WORK=$(SPARE_CHECKS)/layout

# chains with the spares listed, and a tied spare flop put on a clock
spare-check-chains-part:
	$(call chain_check,bcjr_part,$(SPARE_PART_OUT)/6_final.odb,$(SPARE_CHECKS)/chains_part,cut:broken swap:ends+spread bypass:unchained plain_flop:unlisted long:length spare_clocked:spare)

spare-check-chains-top:
	$(call chain_check,bcjr_part,$(SPARE_PART_OUT)/6_final.odb,$(SPARE_CHECKS)/chains_block,)
	$(call chain_check,bcjr_top,$(SPARE_TOP_OUT)/6_final.odb,$(SPARE_CHECKS)/chains_top,cut:broken swap:ends+spread bypass:unchained plain_flop:unlisted mixed:mixed synchronizer_tail:synchronizer partition_clock:balance spare_clocked:spare,BLOCK_CHAINS=$(SPARE_CHECKS)/chains_block/chains.txt)

# shift through every chain
spare-check-scan-part:
	tests/scan/run_shift.sh $(SPARE_PART_OUT)/6_final.odb $(SPARE_PART_OUT)/reports/scan_chains.rpt $(SPARE_CHECKS)/shift_part

spare-check-scan-top:
	tests/scan/run_top_shift.sh $(SPARE_TOP_OUT)/6_final.odb $(SPARE_TOP_OUT)/reports/scan_chains.rpt \
	  $(SPARE_PART_OUT)/6_final.odb $(SPARE_PART_OUT)/reports/scan_chains.rpt $(SPARE_CHECKS)/shift_top

# the spare partition's abstract against release 1.1's, with a moved pin
spare-check-abstract-part:
	$(MAKE) --no-print-directory HANDOFF_WORK=$(SPARE_CHECKS)/abstract spare-abstract-part

.PHONY: spare-abstract-part
spare-abstract-part:
	$(call abstract_check,$(SPARE_PART_OUT)/views/bcjr_part.lef,bcjr_part,tests/views/bcjr_part_abstract.txt)

# the spare top's abstract, by the hand-off script, against release 1.2's
# table, with a moved pin
spare-check-abstract-top:
	@mkdir -p $(SPARE_CHECKS)/abstract/top
	LEVEL_DIR=flow/eco1 OUT_DIR=$(SPARE_TOP_OUT) THREADS=4 HANDOFF_DIR=$(SPARE_CHECKS)/abstract/top WORK_DIR=$(SPARE_CHECKS)/abstract/top \
	  TMPDIR=/tmp BLOCK_VIEWS=$(SPARE_PART_OUT)/views $(HANDOFF_OPENROAD) flow/handoff/abstract.tcl -log $(SPARE_CHECKS)/abstract/top/abstract.log > /dev/null
	$(MAKE) --no-print-directory HANDOFF_WORK=$(SPARE_CHECKS)/abstract spare-abstract-top

.PHONY: spare-abstract-top
spare-abstract-top:
	$(call abstract_check,$(SPARE_CHECKS)/abstract/top/bcjr_top.lef)
