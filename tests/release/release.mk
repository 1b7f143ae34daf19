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
