# Static IR drop of both levels, judged in shift at both and in func at the
# top, with the partition's functional figures beside it, and each check on
# a planted fault. A level reads its database and SPEF from IR_ODB and
# IR_SPEF. A missing file fails. A speed grade (GRADE=_1000) runs on its own
# level folders, constraints and limits.
IR_WORK := $(BUILD)/ir_work
IR_OPENROAD := openroad -no_init -no_splash -exit -threads 4
IR_PART_ODB ?= $(BUILD)/bcjr_part/6_final.odb
IR_PART_SPEF ?= $(BUILD)/bcjr_part/6_final.spef

# One mode's run: level, mode, database, SPEF, report name, further settings
define ir_run
mkdir -p $(IR_WORK)/$(1) && rm -f $(IR_WORK)/$(1)/$(5).rpt && LEVEL_DIR=flow/$(1)$(GRADE) OUT_DIR=$(IR_WORK)/$(1) THREADS=4 MODE=$(2) ODB=$(3) SPEF=$(4) REPORT=$(IR_WORK)/$(1)/$(5).rpt $(6) $(IR_OPENROAD) tests/ir/ir_drop.tcl > $(IR_WORK)/$(1)/$(5).log 2>&1
endef

# A level's database and SPEF must be there.
define ir_inputs
	@for file in $(2) $(3); do \
	  test -f $$file || { echo "IR SHIFT $(1) FAIL: $$file is missing"; exit 1; }; \
	done
endef

# The design's shift run gives the verdict after the planted fault has run,
# so that a miss on the design still shows the fault being found.
define ir_check
	$(call ir_run,$(1),func,$(2),$(3),ir_func,$(4)) || { tail -3 $(IR_WORK)/$(1)/ir_func.log; exit 1; }
	@tail -1 $(IR_WORK)/$(1)/ir_func.rpt
	-$(call ir_run,$(1),shift,$(2),$(3),ir_shift,$(4))
	-$(call ir_run,$(1),shift,$(2),$(3),ir_shift_fault_sources,FAULT=sources $(4))
	@report=$(IR_WORK)/$(1)/ir_shift_fault_sources.rpt; \
	if grep -q '^fault' $$report && grep -q '^IR SHIFT $(1) FAIL: .*[0-9]%' $$report; then \
	  echo "check-ir: planted fault sources found: $$(tail -1 $$report)"; \
	else \
	  echo "check-ir: the planted fault sources was not found, see $$report"; exit 1; \
	fi
	@report=$(IR_WORK)/$(1)/ir_shift.rpt; \
	test -f $$report || { echo "IR SHIFT $(1) FAIL: the run left no report, see $(IR_WORK)/$(1)/ir_shift.log"; exit 1; }; \
	cat $$report; grep -q '^IR SHIFT $(1) PASS' $$report
endef

.PHONY: check-ir-part check-ir-top

check-ir-part: IR_ODB ?= $(IR_PART_ODB)
check-ir-part: IR_SPEF ?= $(IR_PART_SPEF)
check-ir-part:
	$(call ir_inputs,bcjr_part,$(IR_ODB),$(IR_SPEF))
	$(call ir_check,bcjr_part,$(IR_ODB),$(IR_SPEF),)

# The top counts each partition at the power of the partition's own run in
# the same mode, which is redone when it is missing or older than the
# partition's database.
check-ir-top: IR_ODB ?= $(BUILD)/bcjr_top/6_final.odb
check-ir-top: IR_SPEF ?= $(BUILD)/bcjr_top/6_final.spef
check-ir-top:
	$(call ir_inputs,bcjr_top,$(IR_ODB),$(IR_SPEF))
	@for mode in func shift; do \
	  report=$(IR_WORK)/bcjr_part/ir_$$mode.rpt; \
	  if ! grep -qs '^power_mw' $$report || [ $(IR_PART_ODB) -nt $$report ] || [ tests/ir/ir_drop.tcl -nt $$report ]; then \
	    $(MAKE) --no-print-directory ir-part-$$mode; \
	  fi; \
	done
	$(call ir_check,bcjr_top,$(IR_ODB),$(IR_SPEF),BLOCK_REPORTS=$(IR_WORK) $(if $(GRADE),BLOCK_VIEWS=$(PART_OUT)/views))

# The partition's power for the top. Its verdict belongs to check-ir-part.
.PHONY: ir-part-func ir-part-shift
ir-part-func ir-part-shift: ir-part-%:
	-$(call ir_run,bcjr_part,$*,$(IR_PART_ODB),$(IR_PART_SPEF),ir_$*,)

# The partition's functional run with every instance at its figure in the
# sign-off power table, so that the grid model is compared with the solver's
# at the same power. The partition's IR report shows it, so ir-reports
# redoes it when it is missing or older than its inputs.
IR_INSTANCE_POWER ?= $(BUILD)/signoff/bcjr_part/power/instances.tsv
IR_COMPARISON := $(IR_WORK)/bcjr_part/ir_func_instance_power.rpt

.PHONY: ir-part-instance-power ir-part-instance-power-current
ir-part-instance-power:
	@for file in $(IR_PART_ODB) $(IR_PART_SPEF) $(IR_INSTANCE_POWER); do \
	  test -f $$file || { echo "IR FUNC bcjr_part FAIL: $$file is missing"; exit 1; }; \
	done
	$(call ir_run,bcjr_part,func,$(IR_PART_ODB),$(IR_PART_SPEF),ir_func_instance_power,INSTANCE_POWER=$(IR_INSTANCE_POWER)) || { tail -1 $(IR_COMPARISON); exit 1; }
	@tail -1 $(IR_COMPARISON)

ir-reports: ir-part-instance-power-current
ir-part-instance-power-current:
	@report=$(IR_COMPARISON); \
	if ! grep -qs 'comparison, not judged' $$report || [ $(IR_PART_ODB) -nt $$report ] || \
	  [ $(IR_INSTANCE_POWER) -nt $$report ] || [ tests/ir/ir_drop.tcl -nt $$report ]; then \
	  $(MAKE) --no-print-directory ir-part-instance-power; \
	fi
