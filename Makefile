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
