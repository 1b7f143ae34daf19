# The frozen build against a release's build
#   make check-release-build RELEASE_BUILD=/path/to/release/build
# Both levels' final files (and the partition's views) must equal the
# release's, dates aside; then the same comparison with one changed byte,
# which must fail.
RELEASE_BUILD ?=

.PHONY: check-release-build
check-release-build:
	@test -n "$(RELEASE_BUILD)" || { echo "FAIL check-release-build: RELEASE_BUILD is not set"; exit 1; }
	$(PYTHON) tests/release/compare_builds.py $(RELEASE_BUILD) $(BUILD)
	@if $(PYTHON) tests/release/compare_builds.py $(RELEASE_BUILD) $(BUILD) --fault > $(BUILD)/compare_fault.log 2>&1; then \
	  echo "FAIL check-release-build: a changed byte was not found, see $(BUILD)/compare_fault.log"; exit 1; \
	fi
	@echo "check-release-build: planted fault found: $$(grep -m1 '^FAIL' $(BUILD)/compare_fault.log)"

# The same for ECO 1's stage (release 1.2) on a rebuilt release 1.1, for
# example make check-release-build-eco1 RELEASE_BUILD=<release 1.2 build>
.PHONY: check-release-build-eco1
check-release-build-eco1:
	@test -n "$(RELEASE_BUILD)" || { echo "FAIL check-release-build-eco1: RELEASE_BUILD is not set"; exit 1; }
	$(PYTHON) tests/release/compare_builds.py $(RELEASE_BUILD) $(BUILD) --eco1
	@if $(PYTHON) tests/release/compare_builds.py $(RELEASE_BUILD) $(BUILD) --eco1 --fault > $(BUILD)/compare_eco1_fault.log 2>&1; then \
	  echo "FAIL check-release-build-eco1: a changed byte was not found, see $(BUILD)/compare_eco1_fault.log"; exit 1; \
	fi
	@echo "check-release-build-eco1: planted fault found: $$(grep -m1 '^FAIL' $(BUILD)/compare_eco1_fault.log)"

# Where the release's build is gone: each file's size against a committed
# compare record of the release's copy, and the digests of this build for
# later byte comparisons, for example
#   make check-release-sizes RELEASE_RECORD=runs/frozen_build_compare_3.txt
# Each fails on a planted fault (one byte added to a copy, one byte changed).
RELEASE_RECORD ?= runs/frozen_build_compare_3.txt
RELEASE_DIGESTS ?= runs/release_digests.txt

.PHONY: check-release-sizes check-release-digests release-digests
check-release-sizes:
	$(PYTHON) tests/release/compare_builds.py --sizes $(RELEASE_RECORD) $(BUILD)
	$(PYTHON) tests/release/compare_builds.py --sizes $(RELEASE_RECORD) $(BUILD) --eco1
	@for level in "" --eco1; do \
	  if $(PYTHON) tests/release/compare_builds.py --sizes $(RELEASE_RECORD) $(BUILD) --fault $$level > $(BUILD)/compare_sizes_fault.log 2>&1; then \
	    echo "FAIL check-release-sizes: an added byte was not found ($$level), see $(BUILD)/compare_sizes_fault.log"; exit 1; \
	  fi; \
	  echo "check-release-sizes: planted fault found: $$(grep -m1 '^FAIL' $(BUILD)/compare_sizes_fault.log)"; \
	done

check-release-digests:
	$(PYTHON) tests/release/compare_builds.py --digests $(RELEASE_DIGESTS) $(BUILD)
	$(PYTHON) tests/release/compare_builds.py --digests $(RELEASE_DIGESTS) $(BUILD) --eco1
	@for level in "" --eco1; do \
	  if $(PYTHON) tests/release/compare_builds.py --digests $(RELEASE_DIGESTS) $(BUILD) --fault $$level > $(BUILD)/compare_digests_fault.log 2>&1; then \
	    echo "FAIL check-release-digests: a changed byte was not found ($$level), see $(BUILD)/compare_digests_fault.log"; exit 1; \
	  fi; \
	  echo "check-release-digests: planted fault found: $$(grep -m1 '^FAIL' $(BUILD)/compare_digests_fault.log)"; \
	done

# Writes the digests of this build's released files (generated file; its
# first lines say which build and commit)
release-digests:
	@echo "# Digests of the released files, dates aside (SHA-256, size), written by" > $(RELEASE_DIGESTS)
	@echo "# tests/release/compare_builds.py --write-digests (make release-digests) from the" >> $(RELEASE_DIGESTS)
	@echo "# build, written at commit $$(git rev-parse --short HEAD)$(if $(DIGESTS_RUN), in the run $(DIGESTS_RUN))" >> $(RELEASE_DIGESTS)
	$(PYTHON) tests/release/compare_builds.py --write-digests $(RELEASE_DIGESTS) $(BUILD)
	$(PYTHON) tests/release/compare_builds.py --write-digests $(RELEASE_DIGESTS) $(BUILD) --eco1

# The released targets redo no stage: no committed input of any of their
# stages changed since the last commit that built them (release 2.0's last
# flow commit), by make's dry run; then the same with one input taken as
# changed, which must fail.
STAGE_BASE ?= 71f1858
STAGE_TARGETS ?= top-final eco1 g1000-part-final g1000-top-final
.PHONY: check-stage-inputs
check-stage-inputs:
	tests/release/stage_inputs.sh $(STAGE_BASE) $(STAGE_TARGETS)
	@if tests/release/stage_inputs.sh $(STAGE_BASE) $(firstword $(STAGE_TARGETS)) --fault > /tmp/stage_inputs_fault.log 2>&1; then \
	  echo "FAIL check-stage-inputs: a changed input was not found, see /tmp/stage_inputs_fault.log"; exit 1; \
	fi
	@echo "check-stage-inputs: planted fault found: $$(grep -m1 '^FAIL' /tmp/stage_inputs_fault.log)"
