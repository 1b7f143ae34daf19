# Partition flow stages

PART_OUT := $(BUILD)/bcjr_part
PART_STAMPS := $(BUILD)/stamps/bcjr_part
# A speed grade (GRADE=_1000) has its own level folder and constraints,
# which source the released ones; both count in its stamps.
PART_LEVEL := flow/bcjr_part$(GRADE)
PART_BASE_LEVEL := $(if $(GRADE),flow/bcjr_part)
PART_SDC := constraints/bcjr_part$(GRADE)/flow.sdc
PART_SDC_ALL := $(sort $(wildcard constraints/bcjr_part/*.sdc constraints/bcjr_part$(GRADE)/*.sdc))
PART_SETTINGS := $(PART_LEVEL)/settings.tcl $(addsuffix /settings.tcl,$(PART_BASE_LEVEL)) flow/scripts/platform.tcl flow/scripts/session.tcl

# Yosys is single-threaded. Its abc hangs under a long TMPDIR.
PART_ENV := LEVEL_DIR=$(PART_LEVEL) OUT_DIR=$(PART_OUT) SDC=$(PART_SDC) THREADS=$(THREADS) TMPDIR=/tmp
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)

.PHONY: part-synth part-floorplan part-place part-views

part-synth: $(PART_OUT)/1_synth.v
part-floorplan: $(PART_OUT)/2_floorplan.odb
part-place: $(PART_OUT)/3_place.odb
part-views: $(PART_OUT)/views/bcjr_part_FF.lib

# synthesis
$(PART_STAMPS)/synth.sha: FORCE
	@flow/stamp $@ $(PART_RTL) flow/scripts/synth.tcl $(PART_LEVEL)/settings.tcl $(addsuffix /settings.tcl,$(PART_BASE_LEVEL)) flow/scripts/platform.tcl

$(PART_OUT)/1_synth.v: $(PART_STAMPS)/synth.sha
	@mkdir -p $(PART_OUT)/logs $(PART_OUT)/reports
	$(PART_ENV) RTL="$(PART_RTL)" yosys -q -c flow/scripts/synth.tcl -l $(PART_OUT)/logs/1_synth.log

# floorplan, pins, taps, scan flops and power grid
$(PART_STAMPS)/floorplan.sha: $(PART_OUT)/1_synth.v FORCE
	@flow/stamp $@ $< flow/scripts/floorplan.tcl $(wildcard $(PART_LEVEL)/*.tcl $(addsuffix /*.tcl,$(PART_BASE_LEVEL))) $(PART_SETTINGS) $(PART_SDC_ALL)

$(PART_OUT)/2_floorplan.odb: $(PART_STAMPS)/floorplan.sha
	$(PART_ENV) $(OPENROAD) flow/scripts/floorplan.tcl -log $(PART_OUT)/logs/2_floorplan.log

# placement and its timing repair
$(PART_STAMPS)/place.sha: $(PART_OUT)/2_floorplan.odb FORCE
	@flow/stamp $@ $< flow/scripts/place.tcl flow/scripts/image.tcl $(PART_SETTINGS) $(PART_SDC_ALL)

$(PART_OUT)/3_place.odb: $(PART_STAMPS)/place.sha
	$(PART_ENV) $(OPENROAD) flow/scripts/place.tcl -log $(PART_OUT)/logs/3_place.log

# abstract and timing views for the top, one corner a session
$(PART_STAMPS)/views.sha: $(PART_OUT)/3_place.odb FORCE
	@flow/stamp $@ $< flow/scripts/views.tcl $(PART_SETTINGS) $(PART_SDC_ALL)

$(PART_OUT)/views/bcjr_part_FF.lib: $(PART_STAMPS)/views.sha
	@mkdir -p $(PART_OUT)/views
	$(PART_ENV) CORNER=SS $(OPENROAD) flow/scripts/views.tcl -log $(PART_OUT)/logs/views_SS.log
	$(PART_ENV) CORNER=FF $(OPENROAD) flow/scripts/views.tcl -log $(PART_OUT)/logs/views_FF.log
	$(PART_ENV) CORNER=TT $(OPENROAD) flow/scripts/views.tcl -log $(PART_OUT)/logs/views_TT.log

# clock tree, and setup and hold repair at both corners
PART_CORNER_SCRIPTS := flow/scripts/corners.tcl $(PART_SETTINGS) $(PART_SDC_ALL)

.PHONY: part-cts part-route part-final

part-cts: $(PART_OUT)/4_cts.odb
part-route: $(PART_OUT)/5_route.odb
part-final: $(PART_OUT)/6_final.gds $(PART_OUT)/views/final.done

$(PART_STAMPS)/cts.sha: $(PART_OUT)/3_scan.odb FORCE
	@flow/stamp $@ $< flow/scripts/cts.tcl $(PART_CORNER_SCRIPTS)

$(PART_OUT)/4_cts.odb: $(PART_STAMPS)/cts.sha
	$(PART_ENV) $(OPENROAD) flow/scripts/cts.tcl -log $(PART_OUT)/logs/4_cts.log

# global and detailed route, fill
$(PART_STAMPS)/route.sha: $(PART_OUT)/4_cts.odb FORCE
	@flow/stamp $@ $< flow/scripts/route.tcl $(PART_CORNER_SCRIPTS)

$(PART_OUT)/5_route.odb: $(PART_STAMPS)/route.sha
	$(PART_ENV) $(OPENROAD) flow/scripts/route.tcl -log $(PART_OUT)/logs/5_route.log

# database, DEF, netlist, GDS and extracted parasitics
$(PART_STAMPS)/final.sha: $(PART_OUT)/5_route.odb FORCE
	@flow/stamp $@ $< flow/scripts/final.tcl flow/scripts/image.tcl $(PART_CORNER_SCRIPTS)

$(PART_OUT)/6_final.odb $(PART_OUT)/6_final.v $(PART_OUT)/6_final.gds $(PART_OUT)/6_final.spef &: $(PART_STAMPS)/final.sha
	$(PART_ENV) $(OPENROAD) flow/scripts/final.tcl -log $(PART_OUT)/logs/6_final.log

# views of the routed partition, one corner a session
$(PART_STAMPS)/final_views.sha: $(PART_OUT)/6_final.spef FORCE
	@flow/stamp $@ $(PART_OUT)/6_final.odb $(PART_OUT)/6_final.gds $< flow/scripts/views.tcl $(PART_SETTINGS) $(PART_SDC_ALL)

$(PART_OUT)/views/final.done: $(PART_STAMPS)/final_views.sha
	@mkdir -p $(PART_OUT)/views
	$(PART_ENV) VIEW_STAGE=6_final CORNER=SS $(OPENROAD) flow/scripts/views.tcl -log $(PART_OUT)/logs/6_views_SS.log
	$(PART_ENV) VIEW_STAGE=6_final CORNER=FF $(OPENROAD) flow/scripts/views.tcl -log $(PART_OUT)/logs/6_views_FF.log
	$(PART_ENV) VIEW_STAGE=6_final CORNER=TT $(OPENROAD) flow/scripts/views.tcl -log $(PART_OUT)/logs/6_views_TT.log
	cp $(PART_OUT)/6_final.gds $(PART_OUT)/views/bcjr_part.gds
	touch $@
