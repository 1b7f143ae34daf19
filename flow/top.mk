# Top-level flow stages

TOP_OUT := $(BUILD)/bcjr_top
TOP_STAMPS := $(BUILD)/stamps/bcjr_top
TOP_LEVEL := flow/bcjr_top
TOP_SDC := constraints/bcjr_top/func.sdc
TOP_SDC_ALL := $(sort $(wildcard constraints/bcjr_top/*.sdc))
TOP_SETTINGS := $(TOP_LEVEL)/settings.tcl flow/scripts/platform.tcl flow/scripts/session.tcl
TOP_BLOCK_RTL := rtl/part/bcjr_part.v
TOP_BLOCK_VIEWS := $(PART_OUT)/views/bcjr_part.lef $(PART_OUT)/views/bcjr_part_SS.lib $(PART_OUT)/views/bcjr_part_FF.lib

TOP_ENV := LEVEL_DIR=$(TOP_LEVEL) OUT_DIR=$(TOP_OUT) SDC=$(TOP_SDC) THREADS=$(THREADS) TMPDIR=/tmp

.PHONY: top-synth top-floorplan top-place

top-synth: $(TOP_OUT)/1_synth.v
top-floorplan: $(TOP_OUT)/2_floorplan.odb
top-place: $(TOP_OUT)/3_place.odb

# synthesis, with the partition as a black box
$(TOP_STAMPS)/synth.sha: FORCE
	@flow/stamp $@ $(TOP_RTL) $(TOP_BLOCK_RTL) flow/scripts/synth.tcl $(TOP_LEVEL)/settings.tcl flow/scripts/platform.tcl

$(TOP_OUT)/1_synth.v: $(TOP_STAMPS)/synth.sha
	@mkdir -p $(TOP_OUT)/logs $(TOP_OUT)/reports
	$(TOP_ENV) RTL="$(TOP_RTL)" yosys -q -c flow/scripts/synth.tcl -l $(TOP_OUT)/logs/1_synth.log

# floorplan, pins, taps, scan flops and power grid, on the partition's views
$(TOP_STAMPS)/floorplan.sha: $(TOP_OUT)/1_synth.v $(PART_OUT)/views/bcjr_part.lef FORCE
	@flow/stamp $@ $< $(TOP_BLOCK_VIEWS) flow/scripts/floorplan.tcl $(wildcard $(TOP_LEVEL)/*.tcl) $(TOP_SETTINGS) $(TOP_SDC_ALL)

$(TOP_OUT)/2_floorplan.odb: $(TOP_STAMPS)/floorplan.sha
	$(TOP_ENV) $(OPENROAD) flow/scripts/floorplan.tcl -log $(TOP_OUT)/logs/2_floorplan.log

# placement of the top's cells around the fixed partitions
$(TOP_STAMPS)/place.sha: $(TOP_OUT)/2_floorplan.odb FORCE
	@flow/stamp $@ $< $(TOP_BLOCK_VIEWS) flow/scripts/place.tcl $(TOP_SETTINGS) $(TOP_SDC_ALL)

$(TOP_OUT)/3_place.odb: $(TOP_STAMPS)/place.sha
	$(TOP_ENV) $(OPENROAD) flow/scripts/place.tcl -log $(TOP_OUT)/logs/3_place.log
