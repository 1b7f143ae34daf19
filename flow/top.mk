# Top-level flow stages

TOP_OUT := $(BUILD)/bcjr_top
TOP_STAMPS := $(BUILD)/stamps/bcjr_top
# A speed grade (GRADE=_1000) has its own level folder and constraints,
# which source the released ones, and implements release 1.2's function:
# the top's RTL as ECO 1's patch makes it, in the patched copy of the
# sources that the ECO's own stage makes.
TOP_LEVEL := flow/bcjr_top$(GRADE)
TOP_BASE_LEVEL := $(if $(GRADE),flow/bcjr_top)
TOP_SDC := constraints/bcjr_top$(GRADE)/flow.sdc
TOP_SDC_ALL := $(sort $(wildcard constraints/bcjr_top/*.sdc constraints/bcjr_top$(GRADE)/*.sdc))
TOP_SETTINGS := $(TOP_LEVEL)/settings.tcl $(addsuffix /settings.tcl,$(TOP_BASE_LEVEL)) flow/scripts/platform.tcl flow/scripts/session.tcl
TOP_BLOCK_RTL := rtl/part/bcjr_part.v
TOP_BLOCK_VIEWS := $(PART_OUT)/views/bcjr_part.lef $(PART_OUT)/views/bcjr_part_SS.lib $(PART_OUT)/views/bcjr_part_FF.lib
TOP_SYNTH_RTL = $(if $(GRADE),$(addprefix $(ECO1_OUT)/src/,$(TOP_RTL)),$(TOP_RTL))
TOP_SYNTH_SOURCE := $(if $(GRADE),$(BUILD)/eco1/src.done)

TOP_ENV := LEVEL_DIR=$(TOP_LEVEL) OUT_DIR=$(TOP_OUT) SDC=$(TOP_SDC) THREADS=$(THREADS) TMPDIR=/tmp $(if $(GRADE),BLOCK_VIEWS=$(PART_OUT)/views)

.PHONY: top-synth top-floorplan top-place

top-synth: $(TOP_OUT)/1_synth.v
top-floorplan: $(TOP_OUT)/2_floorplan.odb
top-place: $(TOP_OUT)/3_place.odb

# synthesis, with the partition as a black box
$(TOP_STAMPS)/synth.sha: $(TOP_SYNTH_SOURCE) FORCE
	@flow/stamp $@ $(TOP_SYNTH_RTL) $(TOP_BLOCK_RTL) flow/scripts/synth.tcl $(TOP_LEVEL)/settings.tcl $(addsuffix /settings.tcl,$(TOP_BASE_LEVEL)) flow/scripts/platform.tcl

$(TOP_OUT)/1_synth.v: $(TOP_STAMPS)/synth.sha
	@mkdir -p $(TOP_OUT)/logs $(TOP_OUT)/reports
	$(TOP_ENV) RTL="$(TOP_SYNTH_RTL)" yosys -q -c flow/scripts/synth.tcl -l $(TOP_OUT)/logs/1_synth.log

# floorplan, pins, taps, scan flops and power grid, on the partition's views
# (the level's clock tree script counts from the clock tree stage on); a
# speed grade places its pins from release 1.2's abstract table
TOP_PIN_TABLE := $(if $(GRADE),tests/views/bcjr_top_abstract.txt)
$(TOP_STAMPS)/floorplan.sha: $(TOP_OUT)/1_synth.v $(PART_OUT)/views/final.done FORCE
	@flow/stamp $@ $< $(TOP_BLOCK_VIEWS) flow/scripts/floorplan.tcl $(filter-out %/cts.tcl,$(wildcard $(TOP_LEVEL)/*.tcl $(addsuffix /*.tcl,$(TOP_BASE_LEVEL)))) $(TOP_SETTINGS) $(TOP_SDC_ALL) $(TOP_PIN_TABLE)

$(TOP_OUT)/2_floorplan.odb: $(TOP_STAMPS)/floorplan.sha
	$(TOP_ENV) $(OPENROAD) flow/scripts/floorplan.tcl -log $(TOP_OUT)/logs/2_floorplan.log

# placement of the top's cells around the fixed partitions
$(TOP_STAMPS)/place.sha: $(TOP_OUT)/2_floorplan.odb FORCE
	@flow/stamp $@ $< $(TOP_BLOCK_VIEWS) flow/scripts/place.tcl $(TOP_SETTINGS) $(TOP_SDC_ALL)

$(TOP_OUT)/3_place.odb: $(TOP_STAMPS)/place.sha
	$(TOP_ENV) $(OPENROAD) flow/scripts/place.tcl -log $(TOP_OUT)/logs/3_place.log

# clock tree, and setup and hold repair at both corners
TOP_CORNER_SCRIPTS := flow/scripts/corners.tcl $(TOP_SETTINGS) $(TOP_SDC_ALL) $(TOP_BLOCK_VIEWS)

.PHONY: top-cts top-route top-final

top-cts: $(TOP_OUT)/4_cts.odb
top-route: $(TOP_OUT)/5_route.odb
top-final: $(TOP_OUT)/6_final.gds

$(TOP_STAMPS)/cts.sha: $(TOP_OUT)/3_scan.odb FORCE
	@flow/stamp $@ $< flow/scripts/cts.tcl $(wildcard $(TOP_LEVEL)/cts.tcl $(addsuffix /cts.tcl,$(TOP_BASE_LEVEL))) $(TOP_CORNER_SCRIPTS)

$(TOP_OUT)/4_cts.odb: $(TOP_STAMPS)/cts.sha
	$(TOP_ENV) $(OPENROAD) flow/scripts/cts.tcl -log $(TOP_OUT)/logs/4_cts.log

# global and detailed route, fill
$(TOP_STAMPS)/route.sha: $(TOP_OUT)/4_cts.odb FORCE
	@flow/stamp $@ $< flow/scripts/route.tcl $(TOP_CORNER_SCRIPTS)

$(TOP_OUT)/5_route.odb: $(TOP_STAMPS)/route.sha
	$(TOP_ENV) $(OPENROAD) flow/scripts/route.tcl -log $(TOP_OUT)/logs/5_route.log

# ECO on the routed top, one sign-off mode a session: functional (with the
# level's own edits to the test clocks and hold buffers), capture, shift,
# then routing of the changed nets
TOP_ECO_SCRIPTS := flow/scripts/eco.tcl $(wildcard $(TOP_LEVEL)/eco/*.tcl $(addsuffix /eco/*.tcl,$(TOP_BASE_LEVEL))) $(TOP_CORNER_SCRIPTS)

.PHONY: top-eco
top-eco: $(TOP_OUT)/5_eco.odb

$(TOP_STAMPS)/eco_func.sha: $(TOP_OUT)/5_route.odb FORCE
	@flow/stamp $@ $< $(TOP_ECO_SCRIPTS)

$(TOP_OUT)/5_eco_func.odb: $(TOP_STAMPS)/eco_func.sha
	$(TOP_ENV) ECO_MODE=func ECO_INPUT=5_route ECO_OUTPUT=5_eco_func $(OPENROAD) flow/scripts/eco.tcl -log $(TOP_OUT)/logs/5_eco_func.log

$(TOP_STAMPS)/eco_capture.sha: $(TOP_OUT)/5_eco_func.odb FORCE
	@flow/stamp $@ $< $(TOP_ECO_SCRIPTS)

$(TOP_OUT)/5_eco_capture.odb: $(TOP_STAMPS)/eco_capture.sha
	$(TOP_ENV) ECO_MODE=capture ECO_INPUT=5_eco_func ECO_OUTPUT=5_eco_capture $(OPENROAD) flow/scripts/eco.tcl -log $(TOP_OUT)/logs/5_eco_capture.log

$(TOP_STAMPS)/eco_shift.sha: $(TOP_OUT)/5_eco_capture.odb FORCE
	@flow/stamp $@ $< $(TOP_ECO_SCRIPTS)

$(TOP_OUT)/5_eco_shift.odb: $(TOP_STAMPS)/eco_shift.sha
	$(TOP_ENV) ECO_MODE=shift ECO_INPUT=5_eco_capture ECO_OUTPUT=5_eco_shift $(OPENROAD) flow/scripts/eco.tcl -log $(TOP_OUT)/logs/5_eco_shift.log

$(TOP_STAMPS)/eco_route.sha: $(TOP_OUT)/5_eco_shift.odb FORCE
	@flow/stamp $@ $< flow/scripts/eco_route.tcl $(TOP_SETTINGS) $(TOP_SDC_ALL)

$(TOP_OUT)/5_eco.odb: $(TOP_STAMPS)/eco_route.sha
	$(TOP_ENV) ECO_INPUT=5_eco_shift ECO_OUTPUT=5_eco $(OPENROAD) flow/scripts/eco_route.tcl -log $(TOP_OUT)/logs/5_eco_route.log

# Vt swap on the routed top, a speed grade's last setup repair: cells on
# paths under the margin take their SLVT twin, func then capture, with no
# change to placement or wires (flow/scripts/vt_swap.tcl)
TOP_SWAP_MARGIN := 10
TOP_SWAP_SCRIPTS := flow/scripts/vt_swap.tcl flow/scripts/vt_swap_apply.tcl $(TOP_CORNER_SCRIPTS)

$(TOP_STAMPS)/swap_func.sha: $(TOP_OUT)/5_eco.odb FORCE
	@flow/stamp $@ $< $(TOP_SWAP_SCRIPTS)

$(TOP_OUT)/5_swap_func.odb: $(TOP_STAMPS)/swap_func.sha
	$(TOP_ENV) SWAP_MODE=func SWAP_MARGIN=$(TOP_SWAP_MARGIN) SWAP_INPUT=5_eco SWAP_OUTPUT=5_swap_func $(OPENROAD) flow/scripts/vt_swap.tcl -log $(TOP_OUT)/logs/5_swap_func.log
	$(TOP_ENV) SWAP_INPUT=5_eco SWAP_OUTPUT=5_swap_func $(OPENROAD) flow/scripts/vt_swap_apply.tcl -log $(TOP_OUT)/logs/5_swap_func_apply.log

$(TOP_STAMPS)/swap_capture.sha: $(TOP_OUT)/5_swap_func.odb FORCE
	@flow/stamp $@ $< $(TOP_SWAP_SCRIPTS)

$(TOP_OUT)/5_swap.odb: $(TOP_STAMPS)/swap_capture.sha
	$(TOP_ENV) SWAP_MODE=capture SWAP_MARGIN=$(TOP_SWAP_MARGIN) SWAP_INPUT=5_swap_func SWAP_OUTPUT=5_swap $(OPENROAD) flow/scripts/vt_swap.tcl -log $(TOP_OUT)/logs/5_swap_capture.log
	$(TOP_ENV) SWAP_INPUT=5_swap_func SWAP_OUTPUT=5_swap $(OPENROAD) flow/scripts/vt_swap_apply.tcl -log $(TOP_OUT)/logs/5_swap_capture_apply.log

# A speed grade's pin shapes, set to release 1.2's rectangles on the
# routed top (flow/scripts/pin_shapes.tcl)
$(TOP_STAMPS)/pins.sha: $(TOP_OUT)/5_swap.odb FORCE
	@flow/stamp $@ $< flow/scripts/pin_shapes.tcl $(TOP_PIN_TABLE)

$(TOP_OUT)/5_pins.odb: $(TOP_STAMPS)/pins.sha
	$(TOP_ENV) PINS_INPUT=5_swap PINS_OUTPUT=5_pins PIN_TABLE=$(TOP_PIN_TABLE) $(OPENROAD) flow/scripts/pin_shapes.tcl -log $(TOP_OUT)/logs/5_pins.log

# database, DEF, netlist, GDS with the partitions' GDS merged, parasitics
TOP_FINAL_INPUT := $(if $(GRADE),5_pins,5_eco)

$(TOP_STAMPS)/final.sha: $(TOP_OUT)/$(TOP_FINAL_INPUT).odb $(PART_OUT)/views/final.done FORCE
	@flow/stamp $@ $< $(PART_OUT)/views/bcjr_part.gds flow/scripts/final.tcl flow/scripts/image.tcl $(TOP_CORNER_SCRIPTS)

$(TOP_OUT)/6_final.odb $(TOP_OUT)/6_final.v $(TOP_OUT)/6_final.gds $(TOP_OUT)/6_final.spef &: $(TOP_STAMPS)/final.sha
	$(TOP_ENV) FINAL_INPUT=$(TOP_FINAL_INPUT) $(OPENROAD) flow/scripts/final.tcl -log $(TOP_OUT)/logs/6_final.log

# The sign-off configuration reads the bump table that the floorplan stage
# writes, as a committed copy.
# A speed grade keeps the released bumps, so its table is compared with
# the committed one and never copied over it.
.PHONY: top-bumps check-bumps
top-bumps: $(TOP_OUT)/2_floorplan.odb
	$(if $(GRADE),@echo "top-bumps: a speed grade keeps the released bumps (make g1000-check-bumps compares them)"; exit 1)
	cp $(TOP_OUT)/bumps.toml signoff/bcjr_top.bumps.toml

check-bumps: $(TOP_OUT)/2_floorplan.odb
	@cmp -s $(TOP_OUT)/bumps.toml signoff/bcjr_top.bumps.toml \
	  || { echo "check-bumps: signoff/bcjr_top.bumps.toml differs from the floorplan's $(TOP_OUT)/bumps.toml, $(if $(GRADE),so the grade's bumps are not the released ones,run make top-bumps)"; exit 1; }
	@echo "check-bumps: the committed bump table is the floorplan's"
