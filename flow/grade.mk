# 1,000 MHz grade: design files and sign-off configurations
#
# make g1000-TARGET runs TARGET with GRADE=_1000 in the grade's own build
# folder (see the Makefile). These rules serve those runs.

GRADE_PERIOD_NS := 1.0
GRADE_DESIGNS := $(BUILD)/designs/bcjr_part.json $(BUILD)/designs/bcjr_top.json

.PHONY: grade-designs grade-configs check-grade-configs
grade-designs: $(GRADE_DESIGNS)

$(GRADE_DESIGNS) &: $(ECO1_OUT)/src.done flow/grade/design.py
	$(PYTHON) flow/grade/design.py $(ECO1_OUT)/src $(GRADE) $(GRADE_PERIOD_NS) $(BUILD)/designs

ifneq ($(GRADE),)
verdict-signoff-part verdict-signoff-top: $(GRADE_DESIGNS)
endif

# The committed configurations are generated from the released ones, and
# CI holds them to their generator.
grade-configs:
	$(PYTHON) flow/grade/configs.py signoff

check-grade-configs:
	@mkdir -p $(BUILD)/grade_configs
	$(PYTHON) flow/grade/configs.py $(BUILD)/grade_configs
	@for name in bcjr_part_1000 bcjr_top_1000; do \
	  cmp -s $(BUILD)/grade_configs/$$name.toml signoff/$$name.toml \
	    || { echo "check-grade-configs: signoff/$$name.toml differs from its generator's output, run make grade-configs"; exit 1; }; \
	done
	@echo "check-grade-configs: both grade configurations are their generator's output"

# CI: the grade configurations' lock, design and bench, on the grade's
# design files
GRADE_CI_ONLY := lock,design,bench
.PHONY: ci-grade
ci-grade: check-grade-configs
	$(MAKE) --no-print-directory g1000-grade-designs
	signoff run signoff/bcjr_part_1000.toml -D g=$(G1000_BUILD) --only $(GRADE_CI_ONLY) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_part_1000
	signoff run signoff/bcjr_top_1000.toml -D g=$(G1000_BUILD) --only $(GRADE_CI_ONLY) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_top_1000
