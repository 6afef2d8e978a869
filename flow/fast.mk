# Release 1.2: the 1.25 GHz grade of release 1.1. The grade is implemented
# afresh from release 1.1's RTL, the patched copy that the ECO builds, with its
# own constraints (constraints/fast), settings (flow/settings/fast) and build
# folder, which holds both levels under their usual names so that the checks
# and the hand-off run on it unchanged.
FAST_ROOT = $(BUILD)/fast
FAST_TILE = $(FAST_ROOT)/xpc_tile
FAST_TOP = $(FAST_ROOT)/xpc_top
FAST_TILE_SDC = $(wildcard constraints/fast/xpc_tile.*.sdc)
FAST_TOP_SDC = $(wildcard constraints/fast/xpc_top.*.sdc)

# synthesis at the grade's period
fast/xpc_tile_TOP = xpc_tile
fast/xpc_tile_RTL = $(addprefix $(ECO_SOURCE)/,$(xpc_tile_RTL))
fast/xpc_tile_SDC = constraints/fast/xpc_tile.func.sdc
$(eval $(call synth_stage,fast/xpc_tile))
$(FAST_TILE)/synth/inputs.sha: $(ECO_SOURCE)/patched

fast/xpc_top_TOP = xpc_top
fast/xpc_top_RTL = $(addprefix $(ECO_SOURCE)/,$(xpc_top_RTL))
fast/xpc_top_SDC = constraints/fast/xpc_top.func.sdc
fast/xpc_top_BOXES = $(xpc_top_BOXES)
fast/xpc_top_MACROS = $(xpc_top_MACROS)
fast/xpc_top_INSTANCES = $(xpc_top_INSTANCES)
fast/xpc_top_BOX_LIBS = $(FAST_TILE)/views/xpc_tile_slow.lib
$(eval $(call synth_stage,fast/xpc_top))
$(FAST_TOP)/synth/inputs.sha: $(ECO_SOURCE)/patched

# layout stages
# The stages run the release's scripts on the grade's settings, which
# LEVEL=fast/<level> selects. $(1) level, $(2) stage, $(3) script, $(4)
# sources, $(5) earlier results
define fast_stage
$(FAST_ROOT)/$(1)/$(2)/inputs.sha: FORCE $(5)
	$$(call stamp,$(3) $(4) $(5),$(3) $$(PNR_VERSION) threads $$(call pnr_threads,$(1)))

$(FAST_ROOT)/$(1)/$(2)/$(1).odb: $(FAST_ROOT)/$(1)/$(2)/inputs.sha
	mkdir -p $$(@D) && LEVEL=fast/$(1) $$(call pnr_command,$(1)) $(3) > $$(@D)/$(1).log 2>&1 || { tail -n 40 $$(@D)/$(1).log; false; }
endef

# The stages read the shift mode's constraints by the level's name, from
# constraints/, and the grade's own for every other mode.
FAST_TILE_SOURCES = flow/setup.tcl flow/settings/xpc_tile.tcl flow/settings/fast/xpc_tile.tcl
FAST_TILE_TIMING = flow/corners.tcl flow/settings/xpc_tile.tcl flow/settings/fast/xpc_tile.tcl $(FAST_TILE_SDC) \
	$(wildcard constraints/xpc_tile.*.sdc) /opt/signoff/sdc.tcl

$(eval $(call fast_stage,xpc_tile,floorplan,flow/fast/tile_floorplan.tcl,$(FAST_TILE_SOURCES),$(FAST_TILE)/synth/xpc_tile.v))
$(eval $(call fast_stage,xpc_tile,pins,flow/tile/pins.tcl,$(FAST_TILE_SOURCES),$(FAST_TILE)/floorplan/xpc_tile.odb))
$(eval $(call fast_stage,xpc_tile,grid,flow/tile/grid.tcl,$(FAST_TILE_SOURCES),$(FAST_TILE)/pins/xpc_tile.odb))
$(eval $(call fast_stage,xpc_tile,scan,flow/scan.tcl,$(FAST_TILE_SOURCES),$(FAST_TILE)/grid/xpc_tile.odb))
$(eval $(call fast_stage,xpc_tile,place,flow/place.tcl,$(FAST_TILE_SOURCES) flow/stitch.tcl flow/tile/stitch.tcl $(FAST_TILE_TIMING),$(FAST_TILE)/scan/xpc_tile.odb))
$(eval $(call fast_stage,xpc_tile,cts,flow/cts.tcl,$(FAST_TILE_TIMING),$(FAST_TILE)/place/xpc_tile.odb))
$(eval $(call fast_stage,xpc_tile,route,flow/route.tcl,$(FAST_TILE_TIMING),$(FAST_TILE)/cts/xpc_tile.odb))
$(eval $(call fast_stage,xpc_tile,eco,flow/eco.tcl,$(FAST_TILE_TIMING),$(FAST_TILE)/route/xpc_tile.odb))
$(eval $(call fast_stage,xpc_tile,last_eco,flow/last_eco.tcl,$(FAST_TILE_TIMING),$(FAST_TILE)/eco/xpc_tile.odb))
$(eval $(call fast_stage,xpc_tile,final,flow/finish.tcl,$(FAST_TILE_TIMING),$(FAST_TILE)/last_eco/xpc_tile.odb))

$(FAST_TILE)/final/gds.sha: FORCE $(FAST_TILE)/final/xpc_tile.odb
	$(call stamp,flow/gds.py $(FAST_TILE)/final/xpc_tile.def,gds)

$(FAST_TILE)/final/xpc_tile.gds: $(FAST_TILE)/final/gds.sha
	klayout -zz -rd def_file=$(FAST_TILE)/final/xpc_tile.def -rd gds_file=$@ -r flow/gds.py > $(@D)/gds.log 2>&1 || { tail -n 20 $(@D)/gds.log; false; }

# views for the top, each corner in a run of its own, from the grade's
# constraints without the driving cell
FAST_TILE_VIEW_SDC = $(patsubst constraints/fast/%,$(FAST_TILE)/views/sdc/%,$(FAST_TILE_SDC))

$(FAST_TILE)/views/sdc/%.sdc: constraints/fast/%.sdc
	mkdir -p $(@D) && sed -e '/set_driving_cell/d' $< > $@

define fast_tile_view
$(FAST_TILE)/views/$(1).sha: FORCE $(FAST_TILE)/final/xpc_tile.odb $(FAST_TILE_VIEW_SDC)
	$$(call stamp,flow/views.tcl $(FAST_TILE_TIMING) $(FAST_TILE)/final/xpc_tile.odb $(FAST_TILE_VIEW_SDC),views $(1) $$(PNR_VERSION) threads $$(PNR_THREADS))

$(FAST_TILE)/views/xpc_tile_$(1).lib: $(FAST_TILE)/views/$(1).sha
	mkdir -p $$(@D) && CORNERS=$(1) LEVEL=fast/xpc_tile $$(PNR) flow/views.tcl > $$(@D)/xpc_tile_$(1).log 2>&1 || { tail -n 40 $$(@D)/xpc_tile_$(1).log; false; }
endef
$(foreach corner,slow typical fast,$(eval $(call fast_tile_view,$(corner))))

$(FAST_TILE)/views/xpc_tile.lef: $(FAST_TILE)/views/xpc_tile_slow.lib ;

FAST_TILE_VIEWS = $(foreach corner,slow typical fast,$(FAST_TILE)/views/xpc_tile_$(corner).lib) $(FAST_TILE)/views/xpc_tile.lef

# top, whose every stage reads the tile's final views
FAST_TOP_SOURCES = flow/setup.tcl flow/settings/xpc_top.tcl flow/settings/fast/xpc_top.tcl $(FAST_TILE_VIEWS)
FAST_TOP_TIMING = flow/corners.tcl flow/settings/xpc_top.tcl flow/settings/fast/xpc_top.tcl $(FAST_TOP_SDC) \
	$(wildcard constraints/xpc_top.*.sdc) /opt/signoff/sdc.tcl $(FAST_TILE_VIEWS)

$(eval $(call fast_stage,xpc_top,floorplan,flow/top/floorplan.tcl,$(FAST_TOP_SOURCES),$(FAST_TOP)/synth/xpc_top.v))
$(eval $(call fast_stage,xpc_top,pins,flow/top/pins.tcl,$(FAST_TOP_SOURCES),$(FAST_TOP)/floorplan/xpc_top.odb))
$(eval $(call fast_stage,xpc_top,grid,flow/top/grid.tcl,$(FAST_TOP_SOURCES),$(FAST_TOP)/pins/xpc_top.odb))
$(eval $(call fast_stage,xpc_top,scan,flow/scan.tcl,$(FAST_TOP_SOURCES),$(FAST_TOP)/grid/xpc_top.odb))
$(eval $(call fast_stage,xpc_top,registers,flow/top/registers.tcl,$(FAST_TOP_SOURCES) $(FAST_TOP_SDC) $(wildcard constraints/xpc_top.*.sdc) /opt/signoff/sdc.tcl,$(FAST_TOP)/scan/xpc_top.odb))
$(eval $(call fast_stage,xpc_top,place,flow/place.tcl,$(FAST_TOP_SOURCES) flow/stitch.tcl flow/top/stitch.tcl $(FAST_TOP_TIMING),$(FAST_TOP)/registers/xpc_top.odb))
$(eval $(call fast_stage,xpc_top,cts,flow/cts.tcl,$(FAST_TOP_TIMING),$(FAST_TOP)/place/xpc_top.odb))
$(eval $(call fast_stage,xpc_top,route,flow/route.tcl,$(FAST_TOP_TIMING),$(FAST_TOP)/cts/xpc_top.odb))
$(eval $(call fast_stage,xpc_top,eco,flow/eco.tcl,$(FAST_TOP_TIMING),$(FAST_TOP)/route/xpc_top.odb))
# The top's last ECO also swaps cells on the paths that still miss setup.
$(eval $(call fast_stage,xpc_top,last_eco,flow/fast/last_eco.tcl,flow/last_eco.tcl $(FAST_TOP_TIMING),$(FAST_TOP)/eco/xpc_top.odb))
$(eval $(call fast_stage,xpc_top,final,flow/finish.tcl,$(FAST_TOP_TIMING),$(FAST_TOP)/last_eco/xpc_top.odb))

$(foreach stage,floorplan pins grid scan registers place cts route eco last_eco final,$(FAST_TOP)/$(stage)/inputs.sha): $(FAST_TILE_VIEWS)
$(FAST_TOP)/synth/inputs.sha: $(FAST_TILE_VIEWS)

$(FAST_TOP)/final/gds.sha: FORCE $(FAST_TOP)/final/xpc_top.odb $(FAST_TILE)/final/xpc_tile.gds $(FAST_TILE_VIEWS)
	$(call stamp,flow/gds.py $(FAST_TOP)/final/xpc_top.def $(FAST_TILE)/final/xpc_tile.gds $(FAST_TILE)/views/xpc_tile.lef,gds)

$(FAST_TOP)/final/xpc_top.gds: $(FAST_TOP)/final/gds.sha
	$(call top_gds,$(FAST_TOP)/final,$(FAST_TILE))

# stage targets
.PHONY: synth-fast-tile synth-fast-top place-fast-tile gds-fast-tile views-fast-tile place-fast-top gds-fast-top gds-fast
synth-fast-tile: $(FAST_TILE)/synth/xpc_tile.v
synth-fast-top: $(FAST_TOP)/synth/xpc_top.v
place-fast-tile: $(FAST_TILE)/place/xpc_tile.odb
gds-fast-tile: $(FAST_TILE)/final/xpc_tile.gds
views-fast-tile: $(FAST_TILE_VIEWS)
place-fast-top: $(FAST_TOP)/place/xpc_top.odb
gds-fast-top: $(FAST_TOP)/final/xpc_top.gds
gds-fast: gds-fast-tile views-fast-tile gds-fast-top

$(foreach stage,floorplan pins grid scan place cts route eco last_eco final,$(eval .PHONY: $(subst _,-,$(stage))-fast-tile)$(eval $(subst _,-,$(stage))-fast-tile: $(FAST_TILE)/$(stage)/xpc_tile.odb))
$(foreach stage,floorplan pins grid scan registers place cts route eco last_eco final,$(eval .PHONY: $(subst _,-,$(stage))-fast-top)$(eval $(subst _,-,$(stage))-fast-top: $(FAST_TOP)/$(stage)/xpc_top.odb))

# The project's own checks run on the grade's folder, with the grade's
# constraints for the flat timing and release 1.1's RTL for the four-state
# run of the RTL.
.PHONY: checks-fast check-floorplan-fast
checks-fast: $(ECO_SOURCE)/patched
	$(MAKE) -k checks BUILD=$(FAST_ROOT) FLAT_SDC='constraints/fast/xpc_top.%.sdc' \
		FOURSTATE_RTL="$(addprefix $(ECO_SOURCE)/,$(FOURSTATE_RTL))"

check-floorplan-fast: $(FAST_TILE)/place/xpc_tile.odb $(FAST_TOP)/place/xpc_top.odb
	LEVEL=fast/xpc_tile $(FLOW_CHECK) scripts/check_floorplan.tcl
	LEVEL=fast/xpc_top $(FLOW_CHECK) scripts/check_floorplan.tcl

# hand-off views of the grade, with a manifest of their own, which make
# handoff also builds
FAST_HANDOFF = 1

.PHONY: handoff-fast
handoff-fast:
	$(MAKE) handoff handoff-compare BUILD=$(FAST_ROOT) HANDOFF_TOP_LEVEL=fast/xpc_top \
		HANDOFF_CONSTRAINTS=constraints/fast ECO_HANDOFF=0 FAST_HANDOFF=0 SPARE_HANDOFF=0 METAL_HANDOFF=0

ifeq ($(FAST_HANDOFF),1)
handoff: handoff-fast
endif

# drop maps of the grade's sign-off runs
.PHONY: ir-maps-fast
ir-maps-fast:
	$(MAKE) ir-maps IR_MAP_BUILD=$(FAST_ROOT)/ir_maps \
		IR_MAP_TILE_FUNC=$(BUILD)/signoff/xpc_tile_fast IR_MAP_TILE_SHIFT=$(BUILD)/signoff/xpc_tile_fast-shift \
		IR_MAP_TOP_FUNC=$(BUILD)/signoff/xpc_top_fast IR_MAP_TOP_SHIFT=$(BUILD)/signoff/xpc_top_fast-shift

# pictures of the grade's placed and routed top
.PHONY: image-fast
image-fast: $(FAST_TOP)/xpc_top_final.png

$(FAST_TOP)/xpc_top_final.png: $(FAST_TOP)/final/xpc_top.odb flow/image.tcl
	mkdir -p $(@D) && LEVEL=fast/xpc_top IMAGE_STAGE=final $(FLOW_IMAGE) flow/image.tcl > $(@D)/image_final.log 2>&1 || { tail -n 40 $(@D)/image_final.log; false; }

# scan and BIST on the grade's final netlists with the layout's delays
.PHONY: sdf-checks-fast
sdf-checks-fast:
	$(MAKE) -k check-sdf BUILD=$(FAST_ROOT) SDF_SETTINGS=fast/ SDF_CONSTRAINTS=constraints/fast BIST_CORE_PERIOD_NS=0.8
