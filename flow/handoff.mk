# Hand-off views of both levels, their check, and the IR reports

HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_STAMPS := $(BUILD)/stamps/handoff
HANDOFF_LEVELS := bcjr_part bcjr_top
HANDOFF_CORNERS := SS FF TT
HANDOFF_MODES := func shift capture
HANDOFF_OPENROAD := openroad -no_init -no_splash -exit -threads 4
HANDOFF_PYTHON := $(or $(PYTHON_EXE),python3)

# Views of one level: abstract and netlists, constraints of each mode,
# timing models of each corner, GDS and parasitics. The top's views also
# wait for the partition's own views, which its database was built on. A
# speed grade (GRADE=_1000) takes its own level folders and constraints.
define handoff_level
$(1)_HANDOFF_ENV := LEVEL_DIR=flow/$(1)$(GRADE) OUT_DIR=$(BUILD)/$(1) THREADS=4 HANDOFF_DIR=$(HANDOFF)/$(1) WORK_DIR=$(HANDOFF_WORK)/$(1) TMPDIR=/tmp \
  $(if $(GRADE),SDC_DIR=constraints/$(1)$(GRADE) $(if $(filter bcjr_top,$(1)),BLOCK_VIEWS=$(PART_OUT)/views))
$(1)_HANDOFF_INPUTS := $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.spef $(BUILD)/$(1)/6_final.gds \
  $(if $(filter bcjr_top,$(1)),$(PART_OUT)/views/bcjr_part.lef $(addprefix $(PART_OUT)/views/bcjr_part_,$(addsuffix .lib,$(HANDOFF_CORNERS))))

# The views are redone when the content of the level's final files or of
# the scripts changes, not their dates.
$(HANDOFF_STAMPS)/$(1).sha: $(BUILD)/$(1)/6_final.odb FORCE
	@flow/stamp $$@ $$($(1)_HANDOFF_INPUTS) $(sort $(wildcard flow/handoff/*.tcl flow/handoff/*.py constraints/$(1)/*.sdc constraints/$(1)$(GRADE)/*.sdc))
$(1)_HANDOFF_FINAL := $(HANDOFF_STAMPS)/$(1).sha

$(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_physical.v &: $$($(1)_HANDOFF_FINAL)
	@mkdir -p $(HANDOFF_WORK)/$(1)
	$$($(1)_HANDOFF_ENV) $(HANDOFF_OPENROAD) flow/handoff/abstract.tcl -log $(HANDOFF_WORK)/$(1)/abstract.log > /dev/null

$(HANDOFF)/$(1)/$(1)_%.sdc: $$($(1)_HANDOFF_FINAL)
	@mkdir -p $(HANDOFF_WORK)/$(1)
	$$($(1)_HANDOFF_ENV) MODE=$$* $(HANDOFF_OPENROAD) flow/handoff/constraints.tcl -log $(HANDOFF_WORK)/$(1)/constraints_$$*.log > /dev/null

$(HANDOFF)/$(1)/$(1)_%.lib: $(HANDOFF)/$(1)/$(1)_func.sdc $$($(1)_HANDOFF_FINAL)
	$$($(1)_HANDOFF_ENV) CORNER=$$* $(HANDOFF_OPENROAD) flow/handoff/model.tcl -log $(HANDOFF_WORK)/$(1)/model_$$*.log > /dev/null

# The kit has one extraction rule set, so one SPEF serves every corner.
$(HANDOFF)/$(1)/$(1).spef: $$($(1)_HANDOFF_FINAL)
	@mkdir -p $(HANDOFF)/$(1)
	cp $(BUILD)/$(1)/6_final.spef $$@

# The final stage writes the GDS with fillers and taps, and the top's with
# the partition's GDS merged into it.
$(HANDOFF)/$(1)/$(1).gds: $$($(1)_HANDOFF_FINAL)
	@mkdir -p $(HANDOFF)/$(1)
	$(HANDOFF_PYTHON) flow/handoff/gds.py $(BUILD)/$(1)/6_final.gds $(1) $(if $(filter bcjr_top,$(1)),bcjr_part)
	cp $(BUILD)/$(1)/6_final.gds $$@

$(1)_HANDOFF_VIEWS := $(addprefix $(HANDOFF)/$(1)/$(1),.lef .v _physical.v .spef .gds \
  $(addsuffix .sdc,$(addprefix _,$(HANDOFF_MODES))) $(addsuffix .lib,$(addprefix _,$(HANDOFF_CORNERS))))
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# view check
# Every view of a level read back and linked, with equal pin lists, then
# the same check on a copy of the abstract without one pin, which must fail.
define views_check
	@mkdir -p $(HANDOFF_WORK)/check
	LEVEL_DIR=flow/$(1)$(GRADE) HANDOFF_DIR=$(HANDOFF) WORK_DIR=$(HANDOFF_WORK)/check $(HANDOFF_OPENROAD) tests/views/check_views.tcl > $(HANDOFF_WORK)/check/$(1).log 2>&1 \
	  || { grep '^FAIL\|^VIEW CHECK\|Error' $(HANDOFF_WORK)/check/$(1).log; exit 1; }
	@grep -v '^\[' $(HANDOFF_WORK)/check/$(1).log
	@log=$(HANDOFF_WORK)/check/$(1)_fault_pin.log; \
	LEVEL_DIR=flow/$(1)$(GRADE) HANDOFF_DIR=$(HANDOFF) WORK_DIR=$(HANDOFF_WORK)/check FAULT=pin $(HANDOFF_OPENROAD) tests/views/check_views.tcl > $$log 2>&1; \
	if grep -q '^VIEW CHECK $(1) FAIL' $$log; then \
	  echo "check-views: planted fault pin found"; grep -m1 '^FAIL' $$log; \
	else \
	  echo "check-views: the planted fault pin was not found, see $$log"; exit 1; \
	fi
	$(if $(GRADE),@$(call grade_constraints_check,$(1)))
endef

# A speed grade's hand-off constraints must come from its own folder.
define grade_constraints_check
for mode in $(HANDOFF_MODES); do \
	  grep -q "constraints/$(1)$(GRADE)/$$mode.sdc with its sourced files resolved" $(HANDOFF)/$(1)/$(1)_$$mode.sdc \
	    || { echo "check-views: $(HANDOFF)/$(1)/$(1)_$$mode.sdc was not written from constraints/$(1)$(GRADE)"; exit 1; }; \
	done; \
	echo "check-views: the $(1) constraints of every mode come from constraints/$(1)$(GRADE)"
endef

.PHONY: views check-views check-views-part check-views-top
views: part-final top-final check-views

check-views: check-views-part check-views-top

check-views-part: $(bcjr_part_HANDOFF_VIEWS) tests/views/check_views.tcl
	$(call views_check,bcjr_part)
	cmp $(HANDOFF)/bcjr_part/bcjr_part.lef $(PART_OUT)/views/bcjr_part.lef

check-views-top: $(bcjr_top_HANDOFF_VIEWS) $(bcjr_part_HANDOFF_VIEWS) tests/views/check_views.tcl
	$(call views_check,bcjr_top)
	$(if $(GRADE),$(call abstract_check,$(HANDOFF)/bcjr_top/bcjr_top.lef))

# released abstract
# A speed grade is a drop-in for the chip, so its top's abstract must give
# release 1.2's outline, pins, pin order, pin shapes and obstructions, as a
# committed table holds them. A copy with one pin moved must fail.
ABSTRACT_TABLE := tests/views/bcjr_top_abstract.txt
# A LEF, and optionally a level and its table (the partition's holds release
# 1.1's abstract, for the spare base)
define abstract_check
	@test -f $(1) || { echo "ABSTRACT CHECK $(or $(2),bcjr_top) FAIL: $(1) is missing"; exit 1; }
	@mkdir -p $(HANDOFF_WORK)/check
	@log=$(HANDOFF_WORK)/check/$(or $(2),bcjr_top)_abstract_fault_moved_pin.log; \
	FAULT=moved_pin WORK_DIR=$(HANDOFF_WORK)/check $(PYTHON) tests/views/abstract_table.py check $(or $(3),$(ABSTRACT_TABLE)) $(1) > $$log 2>&1; \
	if grep -q '^ABSTRACT CHECK $(or $(2),bcjr_top) FAIL' $$log && grep -q '^FAIL pin \S* moved' $$log; then \
	  echo "check-abstract: planted fault moved_pin found"; grep -m1 '^FAIL pin \S* moved' $$log; \
	else \
	  echo "check-abstract: the planted fault moved_pin was not found, see $$log"; exit 1; \
	fi
	$(PYTHON) tests/views/abstract_table.py check $(or $(3),$(ABSTRACT_TABLE)) $(1)
endef

.PHONY: check-abstract-top abstract-table
check-abstract-top: ABSTRACT_LEF ?= $(HANDOFF)/bcjr_top/bcjr_top.lef
check-abstract-top:
	$(call abstract_check,$(ABSTRACT_LEF))

# The table is written from the hand-off abstract of make eco1-views, which
# is release 1.1's file byte for byte.
abstract-table:
	$(PYTHON) tests/views/abstract_table.py write $(ECO1_HANDOFF)/bcjr_top/bcjr_top.lef $(ABSTRACT_TABLE) \
	  "release 1.2 (make eco1-views), the same file as release 1.1's hand-off abstract"

# The partition's table is written from release 1.1's views, which release
# 1.2's top was built on, for example make abstract-table-part PART_VIEWS_LEF=$$R11/bcjr_part/views/bcjr_part.lef
PART_VIEWS_LEF ?= $(PART_OUT)/views/bcjr_part.lef
.PHONY: abstract-table-part
abstract-table-part:
	$(PYTHON) tests/views/abstract_table.py write $(PART_VIEWS_LEF) tests/views/bcjr_part_abstract.txt \
	  "release 1.1 (make part-final), the partition views that release 1.2's top was built on"

# supply pin pieces
# The partition's abstract against the uncut one that the same session
# wrote, then the same check with one piece removed, which must fail. The
# hand-off abstract must equal the one the top was built on.
.PHONY: check-pin-pieces
check-pin-pieces: $(PART_OUT)/views/final.done
	$(PYTHON) tests/views/check_pieces.py $(PART_OUT)/views/bcjr_part_whole.lef $(PART_OUT)/views/bcjr_part.lef
	@if FAULT=piece $(PYTHON) tests/views/check_pieces.py $(PART_OUT)/views/bcjr_part_whole.lef $(PART_OUT)/views/bcjr_part.lef > $(PART_OUT)/reports/pieces_fault.log 2>&1; then \
	  echo "check-pin-pieces: the planted fault piece was not found, see $(PART_OUT)/reports/pieces_fault.log"; exit 1; \
	else \
	  echo "check-pin-pieces: planted fault piece found"; grep -m1 '^FAIL' $(PART_OUT)/reports/pieces_fault.log; \
	fi

# IR reports
# One report of each level from its sign-off run and the own check in func
# and shift, with a drop map of each rail. The top's adds the partition's
# drop. A speed grade writes its own, against its own limits.
IR_REPORTS ?= runs/ir$(GRADE)
IR_SIGNOFF_PART ?= $(BUILD)/signoff/bcjr_part
IR_SIGNOFF_TOP ?= $(BUILD)/signoff/bcjr_top
IR_OWN_PART ?= $(IR_WORK)/bcjr_part
IR_OWN_TOP ?= $(IR_WORK)/bcjr_top

.PHONY: ir-reports
ir-reports:
	$(PYTHON) flow/handoff/ir_report.py --level bcjr_part --signoff $(IR_SIGNOFF_PART) --func $(IR_OWN_PART)/ir_func.rpt --shift $(IR_OWN_PART)/ir_shift.rpt \
	  --limits signoff/bcjr_part$(GRADE).limits.toml --die 165.456,84.780 --out $(IR_REPORTS) > /dev/null
	$(PYTHON) flow/handoff/ir_report.py --level bcjr_top --signoff $(IR_SIGNOFF_TOP) --func $(IR_OWN_TOP)/ir_func.rpt --shift $(IR_OWN_TOP)/ir_shift.rpt \
	  --limits signoff/bcjr_top$(GRADE).limits.toml --die 522.288,213.840 --partition $(IR_REPORTS)/bcjr_part.txt --out $(IR_REPORTS)
	$(PYTHON) flow/handoff/ir_entry.py --signoff $(IR_SIGNOFF_TOP) --def $(BUILD)/bcjr_top/6_final.def --size 165.456,84.78 \
	  --out $(IR_REPORTS)/bcjr_top_entry.txt > /dev/null

# README picture of the routed top: cells and signal wires without the
# supply grid, each partition as its outline
ASAP7_LEF := $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS := $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(wildcard $(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_*.lef)) \
  $(abspath $(PART_OUT)/views/bcjr_part.lef)

.PHONY: top-picture
top-picture: $(HANDOFF)/bcjr_top.png
$(HANDOFF)/bcjr_top.png: $(bcjr_top_HANDOFF_FINAL)
	@mkdir -p $(HANDOFF)
	klayout -zz -r flow/handoff/picture.py -rd def_file=$(abspath $(BUILD)/bcjr_top/6_final.def) -rd png=$@ \
	  -rd lefs="$(PICTURE_LEFS)" -rd blocks=bcjr_part

# Clock insertion delay of the top at each corner, one corner a session,
# for the integration notes, a speed grade's on its own constraints
INSERTION_REPORT ?= runs/insertion_delay$(GRADE).txt
INSERTION_CORNERS := SS TT FF

.PHONY: insertion-report
insertion-report: $(bcjr_top_HANDOFF_FINAL)
	@mkdir -p $(HANDOFF_WORK)/insertion
	for corner in $(INSERTION_CORNERS); do \
	  LEVEL_DIR=flow/bcjr_top$(GRADE) OUT_DIR=$(BUILD)/bcjr_top THREADS=4 SDC=constraints/bcjr_top$(GRADE)/func.sdc TMPDIR=/tmp \
	  $(if $(GRADE),BLOCK_VIEWS=$(PART_OUT)/views) CORNER=$$corner REPORT=$(HANDOFF_WORK)/insertion/$$corner.txt \
	  $(HANDOFF_OPENROAD) flow/handoff/insertion.tcl > $(HANDOFF_WORK)/insertion/$$corner.log 2>&1 \
	    || { tail -5 $(HANDOFF_WORK)/insertion/$$corner.log; exit 1; }; \
	done
	{ echo "# Generated by flow/handoff/insertion.tcl (make insertion-report) from $(BUILD)/bcjr_top/6_final.odb, do not edit"; \
	  echo "# Rising clock arrival in ps at register clock pins, func constraints, extracted wires, no derates"; \
	  head -1 $(HANDOFF_WORK)/insertion/SS.txt; \
	  for corner in $(INSERTION_CORNERS); do tail -n +2 $(HANDOFF_WORK)/insertion/$$corner.txt; done; } > $(INSERTION_REPORT)
	cat $(INSERTION_REPORT)
