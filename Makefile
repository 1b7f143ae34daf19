# siena-bcjr build: cases, RTL checks, flow stages per level, sign-off

SHELL := /bin/bash
BUILD := build
PYTHON ?= python3
THREADS ?= 8
export THREADS

PART_RTL := $(sort $(wildcard rtl/part/*.v)) rtl/lib/bcjr_ram_64x64.v rtl/lib/bcjr_ram_128x192.v rtl/lib/bcjr_clock_gate.v
TOP_RTL := $(sort $(wildcard rtl/top/*.v)) $(filter-out $(PART_RTL),$(sort $(wildcard rtl/lib/*.v)))
MACRO_MODELS := $(sort $(wildcard rtl/macros/*.v))

.PHONY: all cases bench signoff-ci FORCE
FORCE:

all: part-place top-place

# Test cases from the reference model
CASE_STAMP := $(BUILD)/stamps/cases.sha
$(CASE_STAMP): FORCE
	@flow/stamp $@ model/bcjr_model.py model/gen_cases.py

cases: $(BUILD)/cases.done
$(BUILD)/cases.done: $(CASE_STAMP)
	$(PYTHON) model/gen_cases.py tests/cases
	touch $@

include flow/part.mk
include flow/top.mk
include flow/scan.mk
include flow/signoff.mk
include flow/handoff.mk
include tests/ir/ir.mk tests/layout/layout.mk tests/flat/flat.mk
include eco/eco.mk flow/spare.mk eco/eco2.mk eco/eco3.mk tests/release/release.mk
include flow/grade.mk

# Floorplan and scan targets of a placed level, and the same check on
# planted faults, each of which must fail. A speed grade has its own targets.
OPENROAD_CHECK := openroad -no_init -no_splash -exit -threads $(THREADS)
define floorplan_check
	ODB=$(1) TARGETS=tests/floorplan/$(2)$(GRADE).tcl $(OPENROAD_CHECK) tests/floorplan/check_floorplan.tcl
	@for fault in $(3); do \
	  log=$(BUILD)/$(2)/reports/floorplan_fault_$$fault.log; \
	  ODB=$(1) TARGETS=tests/floorplan/$(2)$(GRADE).tcl FAULT=$$fault $(OPENROAD_CHECK) tests/floorplan/check_floorplan.tcl > $$log 2>&1; \
	  if grep -q '^FLOORPLAN CHECK FAIL' $$log; then \
	    echo "check-floorplan: planted fault $$fault found"; grep -m1 '^FAIL' $$log; \
	  else \
	    echo "check-floorplan: the planted fault $$fault was not found, see $$log"; exit 1; \
	  fi; \
	done
endef

.PHONY: check-floorplan-part check-floorplan-top
check-floorplan-part: $(BUILD)/bcjr_part/3_place.odb
	$(call floorplan_check,$<,bcjr_part,macro_orientation pin_side plain_flop)

check-floorplan-top: $(BUILD)/bcjr_top/3_place.odb
	$(call floorplan_check,$<,bcjr_top,macro_orientation pin_side plain_flop)

# Continuous integration
SIGNOFF_ONLY := lock,design,bench,coverage,mutants
SIGNOFF_CORES ?= 6
.PHONY: ci ci-function ci-flow ci-early ci-checks
ci: ci-function ci-flow ci-early ci-checks ci-eco1 check-eco1-alias ci-grade ci-spare ci-eco2 check-eco2-scratch ci-eco3 check-eco3-status

ci-function:
	signoff run signoff/bcjr_part.toml --only $(SIGNOFF_ONLY) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_part_function
	signoff run signoff/bcjr_top.toml --only $(SIGNOFF_ONLY) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_top_function

ci-flow: part-place check-floorplan-part

ci-early: part-place part-views top-synth
	signoff run signoff/bcjr_part.toml --early $(BUILD)/bcjr_part/3_place.odb -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_part_early
	signoff run signoff/bcjr_top.toml --early $(BUILD)/bcjr_top/1_synth.v -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_top_early

ci-checks: check-depth check-xprop check-crossing check-states8 check-overflow \
  check-format-error check-commit-reset check-shift-order check-sram-shift

# Own simulation checks, each with its planted fault
.PHONY: check-depth check-xprop check-crossing check-states8 check-overflow \
  check-format-error check-commit-reset check-shift-order check-sram-shift
check-depth:
	tests/icarus_check.sh depth tests/depth/depth_tb.v depth_tb tests/depth/extra_stage.patch DEPTH

check-xprop:
	tests/icarus_check.sh xprop tests/xprop/xprop_tb.v xprop_tb tests/xprop/lost_reset.patch XPROP

check-crossing:
	tests/icarus_check.sh crossing tests/crossing/crossing_tb.v crossing_tb tests/crossing/held_reset.patch CROSSING

check-states8:
	tests/icarus_check.sh states8 tests/states8/states8_tb.v states8_tb tests/states8/llr_bit.patch STATES8

check-overflow:
	tests/icarus_check.sh overflow tests/overflow/overflow_tb.v overflow_tb tests/overflow/open_error.patch OVERFLOW

check-format-error:
	tests/icarus_check.sh format_error tests/format_error/format_error_tb.v format_error_tb tests/format_error/silent_toggle.patch FORMAT

check-commit-reset:
	tests/icarus_check.sh commit_reset tests/commit_reset/commit_reset_tb.v commit_reset_tb tests/commit_reset/early_capture.patch COMMIT

check-shift-order:
	tests/shift_order/check_order.sh

check-sram-shift:
	tests/sram_shift/check_sram_shift.sh

# 1,000 MHz grade: any target above on the grade's levels, in the grade's
# own build folder, for example make g1000-part-final (siena-bcjr
# specification, section 1,000 MHz grade)
G1000_BUILD := $(BUILD)/g1000
g1000-%: FORCE
	$(MAKE) --no-print-directory $* GRADE=_1000 BUILD=$(G1000_BUILD)
