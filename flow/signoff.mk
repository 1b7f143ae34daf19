# Sign-off of both levels and the own checks, each with its verdict

CHECKS := $(BUILD)/checks
export CHECKS
# A speed grade is a drop-in for the chip, so its sign-off also writes both
# levels' hand-off views and checks them, the top's abstract against
# release 1.2's.
GRADE_VIEW_CHECKS := $(if $(GRADE),check-views-part check-views-top)
OWN_CHECKS := check-bumps check-flat-timing check-pin-pieces \
  check-ir-part check-ir-top \
  check-layout-part check-layout-top \
  check-scan-part check-scan-top check-chains-part check-chains-top \
  check-floorplan-part check-floorplan-top \
  check-depth check-xprop check-crossing check-states8 check-overflow \
  check-format-error check-commit-reset check-shift-order check-sram-shift \
  $(GRADE_VIEW_CHECKS)
SIGNOFF_CHECKS := signoff-part signoff-top $(OWN_CHECKS)

# Every check runs, whatever the ones before it gave, and the summary fails
# the run afterwards. The checks of a level start once that level's final
# stage is built, so with make -j the partition's checks run while the top
# is still being routed.
PART_CHECKS := signoff-part check-pin-pieces check-ir-part check-layout-part \
  check-scan-part check-chains-part check-floorplan-part \
  check-depth check-xprop check-crossing check-states8 check-overflow \
  check-format-error check-commit-reset check-shift-order check-sram-shift \
  $(filter check-views-part,$(GRADE_VIEW_CHECKS))
TOP_CHECKS := $(filter-out $(PART_CHECKS),$(SIGNOFF_CHECKS))

.PHONY: signoff signoff-verdicts
signoff:
	@rm -rf $(CHECKS)
	-$(MAKE) --no-print-directory -k signoff-verdicts
	flow/signoff_summary $(SIGNOFF_CHECKS)

# The top's stages come first, so that make gives them a job slot ahead of
# the partition's checks whenever one frees up.
signoff-verdicts: top-final $(addprefix verdict-,$(SIGNOFF_CHECKS))

$(addprefix verdict-,$(PART_CHECKS)): part-final
$(addprefix verdict-,$(TOP_CHECKS)): part-final top-final

# The top's run counts each partition copy with the power of the
# partition's own run, and its levels check needs that run to have judged
# the GDS that the top merges, so the partition's run comes first.
verdict-signoff-top: verdict-signoff-part

# RECORD=--record writes both levels' figures to runs/signoff.csv.
RECORD ?=

# A grade's configurations read its build folder and its design files
# there (flow/grade.mk).
GRADE_SIGNOFF_VARS := $(if $(GRADE),-D g=$(BUILD) -D part_report=$(BUILD)/signoff/bcjr_part/report.json)

verdict-signoff-part:
	flow/run_check signoff-part signoff run signoff/bcjr_part$(GRADE).toml $(GRADE_SIGNOFF_VARS) $(RECORD) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/bcjr_part

verdict-signoff-top:
	flow/run_check signoff-top signoff run signoff/bcjr_top$(GRADE).toml $(GRADE_SIGNOFF_VARS) $(RECORD) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/bcjr_top

verdict-check-%:
	flow/run_check check-$* $(MAKE) --no-print-directory check-$*
