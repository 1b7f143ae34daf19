# ECO 2: SCRATCH on the spare base, in metal only

ECO2_OUT := $(BUILD)/eco2

.PHONY: eco2-source
eco2-source: $(ECO2_OUT)/src.done

$(BUILD)/stamps/eco2/source.sha: FORCE
	@flow/stamp $@ $(ECO1_INPUTS)

# A fresh copy for every change, with both patches applied in turn and no
# fuzz allowed
$(ECO2_OUT)/src.done: $(BUILD)/stamps/eco2/source.sha
	rm -rf $(ECO2_OUT)/src.new $@
	mkdir -p $(ECO2_OUT)/src.new $(ECO2_OUT)/src
	@cp --parents -p $(ECO1_INPUTS) $(ECO2_OUT)/src.new/
	patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -d $(ECO2_OUT)/src.new -i $(CURDIR)/eco/eco1.patch
	patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -d $(ECO2_OUT)/src.new -i $(CURDIR)/eco/eco2.patch
	rsync -rlc --delete $(ECO2_OUT)/src.new/ $(ECO2_OUT)/src/
	rm -rf $(ECO2_OUT)/src.new
	touch $@

# synthesis of the doubly patched top, for the equivalence check
$(ECO2_OUT)/1_synth.v: $(ECO2_OUT)/src.done
	@mkdir -p $(ECO2_OUT)/logs $(ECO2_OUT)/reports
	cd $(ECO2_OUT)/src && LEVEL_DIR=$(TOP_LEVEL) OUT_DIR=$(abspath $(ECO2_OUT)) THREADS=$(THREADS) TMPDIR=/tmp RTL="$(TOP_RTL)" \
	  yosys -q -c flow/scripts/synth.tcl -l $(abspath $(ECO2_OUT))/logs/1_synth.log

$(ECO2_OUT)/bcjr_top.json: $(ECO2_OUT)/src.done
	$(call design_json,$(ECO2_OUT),$@)

# The configuration's checks of the doubly patched sources (continuous
# integration): the lock, the design file and the bench with scratch
.PHONY: ci-eco2 check-eco2-scratch
ci-eco2: $(ECO2_OUT)/bcjr_top.json
	signoff run signoff/eco2.toml -D eco=$(ECO2_OUT) --only lock,design,bench -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_eco2

# scratch passes on the doubly patched RTL and fails on release 1.2's
# register file
check-eco2-scratch: $(ECO2_OUT)/src.done
	tests/eco2/check_scratch.sh $(ECO2_OUT)/src $(ECO2_OUT)/checks/scratch
