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
$(ECO1_OUT)/src.done: $(BUILD)/stamps/eco1/source.sha
	rm -rf $(ECO1_OUT)/src $@
	mkdir -p $(ECO1_OUT)/src
	@echo "eco-source: $(words $(ECO1_INPUTS)) files to $(ECO1_OUT)/src"
	@cp --parents -p $(ECO1_INPUTS) $(ECO1_OUT)/src/
	patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -d $(ECO1_OUT)/src -i $(CURDIR)/eco/eco1.patch
	touch $@
