# Release 1.3: the base with spare cells. Both levels are laid out afresh
# from the grade's synthesis with the grade's scripts and settings, which
# their own settings (flow/settings/spare) extend by the spare stage after a
# first placement. The build folder holds both levels under their usual
# names, so that the checks and the hand-off run on it unchanged.
SPARE_ROOT = $(BUILD)/spare
SPARE_TILE = $(SPARE_ROOT)/xpc_tile
SPARE_TOP = $(SPARE_ROOT)/xpc_top

# $(1) level, $(2) stage, $(3) script, $(4) sources, $(5) earlier results
define spare_stage
$(SPARE_ROOT)/$(1)/$(2)/inputs.sha: FORCE $(5)
	$$(call stamp,$(3) $(4) $(5),$(3) $$(PNR_VERSION) threads $$(call pnr_threads,$(1)))

$(SPARE_ROOT)/$(1)/$(2)/$(1).odb: $(SPARE_ROOT)/$(1)/$(2)/inputs.sha
	mkdir -p $$(@D) && LEVEL=spare/$(1) $$(call pnr_command,$(1)) $(3) > $$(@D)/$(1).log 2>&1 || { tail -n 40 $$(@D)/$(1).log; false; }
endef

# tile
SPARE_TILE_SOURCES = $(FAST_TILE_SOURCES) flow/settings/spare/xpc_tile.tcl flow/settings/spare/groups.tcl
SPARE_TILE_TIMING = $(FAST_TILE_TIMING) flow/settings/spare/xpc_tile.tcl flow/settings/spare/groups.tcl
SPARE_TILE_STAGES = floorplan pins grid scan spares place cts route eco last_eco final
spare_tile_script_floorplan = flow/fast/tile_floorplan.tcl
spare_tile_script_pins = flow/tile/pins.tcl
spare_tile_script_grid = flow/tile/grid.tcl
spare_tile_script_scan = flow/scan.tcl
spare_tile_script_spares = flow/spares.tcl
spare_tile_script_place = flow/place.tcl
spare_tile_script_cts = flow/cts.tcl
spare_tile_script_route = flow/route.tcl
spare_tile_script_eco = flow/eco.tcl
spare_tile_script_last_eco = flow/last_eco.tcl
spare_tile_script_final = flow/finish.tcl
spare_tile_sources_place = flow/stitch.tcl flow/tile/stitch.tcl $(SPARE_TILE_TIMING)

# top, whose every stage reads the base's tile views
SPARE_TILE_VIEWS = $(foreach corner,slow typical fast,$(SPARE_TILE)/views/xpc_tile_$(corner).lib) $(SPARE_TILE)/views/xpc_tile.lef
SPARE_TOP_SOURCES = $(FAST_TOP_SOURCES) flow/settings/spare/xpc_top.tcl flow/settings/spare/groups.tcl $(SPARE_TILE_VIEWS)
SPARE_TOP_TIMING = $(filter-out $(FAST_TILE_VIEWS),$(FAST_TOP_TIMING)) flow/settings/spare/xpc_top.tcl flow/settings/spare/groups.tcl $(SPARE_TILE_VIEWS)
SPARE_TOP_STAGES = floorplan pins grid scan registers spares place cts route eco last_eco final
spare_top_script_floorplan = flow/top/floorplan.tcl
spare_top_script_pins = flow/top/pins.tcl
spare_top_script_grid = flow/top/grid.tcl
spare_top_script_scan = flow/scan.tcl
spare_top_script_registers = flow/top/registers.tcl
spare_top_script_spares = flow/spares.tcl
spare_top_script_place = flow/place.tcl
spare_top_script_cts = flow/cts.tcl
spare_top_script_route = flow/route.tcl
spare_top_script_eco = flow/eco.tcl
spare_top_script_last_eco = flow/spare/last_eco.tcl
spare_top_script_final = flow/finish.tcl
spare_top_sources_registers = $(FAST_TOP_SDC) $(wildcard constraints/xpc_top.*.sdc) /opt/signoff/sdc.tcl
spare_top_sources_place = flow/stitch.tcl flow/top/stitch.tcl $(SPARE_TOP_TIMING)
spare_top_sources_last_eco = flow/fast/last_eco.tcl flow/last_eco.tcl $(SPARE_TOP_TIMING)

# Each stage reads its script, the database of the stage before it, and
# the sources up to the placement or the timing files from there on.
# $(1) tile or top, $(2) level, $(3) stage:previous pairs, $(4) synthesized
# netlist, $(5) sources, $(6) timing files
spare_early = floorplan pins grid scan registers spares
spare_input = $(if $(filter synth,$(3)),$(2),$(SPARE_ROOT)/$(1)/$(3)/$(1).odb)
define spare_level
$(foreach pair,$(3),$(eval $(call spare_stage,$(2),$(word 1,$(subst :, ,$(pair))),$(spare_$(1)_script_$(word 1,$(subst :, ,$(pair)))),\
	$(or $(spare_$(1)_sources_$(word 1,$(subst :, ,$(pair)))),$(if $(filter $(spare_early),$(word 1,$(subst :, ,$(pair)))),$(5),$(6))),\
	$(call spare_input,$(2),$(4),$(word 2,$(subst :, ,$(pair)))))))
endef

$(eval $(call spare_level,tile,xpc_tile,floorplan:synth pins:floorplan grid:pins scan:grid spares:scan place:spares \
	cts:place route:cts eco:route last_eco:eco final:last_eco,$(FAST_TILE)/synth/xpc_tile.v,$(SPARE_TILE_SOURCES),$(SPARE_TILE_TIMING)))
$(eval $(call spare_level,top,xpc_top,floorplan:synth pins:floorplan grid:pins scan:grid registers:scan spares:registers \
	place:spares cts:place route:cts eco:route last_eco:eco final:last_eco,$(FAST_TOP)/synth/xpc_top.v,$(SPARE_TOP_SOURCES),$(SPARE_TOP_TIMING)))
$(foreach stage,floorplan pins grid scan registers spares place cts route eco last_eco final,$(SPARE_TOP)/$(stage)/inputs.sha): $(SPARE_TILE_VIEWS)

# tile GDS and views, each corner in a run of its own, from the grade's
# constraints without the driving cell
$(SPARE_TILE)/final/gds.sha: FORCE $(SPARE_TILE)/final/xpc_tile.odb
	$(call stamp,flow/gds.py $(SPARE_TILE)/final/xpc_tile.def,gds)

$(SPARE_TILE)/final/xpc_tile.gds: $(SPARE_TILE)/final/gds.sha
	klayout -zz -rd def_file=$(SPARE_TILE)/final/xpc_tile.def -rd gds_file=$@ -r flow/gds.py > $(@D)/gds.log 2>&1 || { tail -n 20 $(@D)/gds.log; false; }

SPARE_TILE_VIEW_SDC = $(patsubst constraints/fast/%,$(SPARE_TILE)/views/sdc/%,$(FAST_TILE_SDC))

$(SPARE_TILE)/views/sdc/%.sdc: constraints/fast/%.sdc
	mkdir -p $(@D) && sed -e '/set_driving_cell/d' $< > $@

define spare_tile_view
$(SPARE_TILE)/views/$(1).sha: FORCE $(SPARE_TILE)/final/xpc_tile.odb $(SPARE_TILE_VIEW_SDC)
	$$(call stamp,flow/views.tcl $(SPARE_TILE_TIMING) $(SPARE_TILE)/final/xpc_tile.odb $(SPARE_TILE_VIEW_SDC),views $(1) $$(PNR_VERSION) threads $$(PNR_THREADS))

$(SPARE_TILE)/views/xpc_tile_$(1).lib: $(SPARE_TILE)/views/$(1).sha
	mkdir -p $$(@D) && CORNERS=$(1) LEVEL=spare/xpc_tile $$(PNR) flow/views.tcl > $$(@D)/xpc_tile_$(1).log 2>&1 || { tail -n 40 $$(@D)/xpc_tile_$(1).log; false; }
endef
$(foreach corner,slow typical fast,$(eval $(call spare_tile_view,$(corner))))

$(SPARE_TILE)/views/xpc_tile.lef: $(SPARE_TILE)/views/xpc_tile_slow.lib ;

# top GDS with the base's tile
$(SPARE_TOP)/final/gds.sha: FORCE $(SPARE_TOP)/final/xpc_top.odb $(SPARE_TILE)/final/xpc_tile.gds $(SPARE_TILE_VIEWS)
	$(call stamp,flow/gds.py $(SPARE_TOP)/final/xpc_top.def $(SPARE_TILE)/final/xpc_tile.gds $(SPARE_TILE)/views/xpc_tile.lef,gds)

$(SPARE_TOP)/final/xpc_top.gds: $(SPARE_TOP)/final/gds.sha
	$(call top_gds,$(SPARE_TOP)/final,$(SPARE_TILE))

# stage targets
.PHONY: gds-spare-tile views-spare-tile gds-spare-top gds-spare
gds-spare-tile: $(SPARE_TILE)/final/xpc_tile.gds
views-spare-tile: $(SPARE_TILE_VIEWS)
gds-spare-top: $(SPARE_TOP)/final/xpc_top.gds
gds-spare: gds-spare-tile views-spare-tile gds-spare-top

$(foreach stage,floorplan pins grid scan spares place cts route eco last_eco final,$(eval .PHONY: $(subst _,-,$(stage))-spare-tile)$(eval $(subst _,-,$(stage))-spare-tile: $(SPARE_TILE)/$(stage)/xpc_tile.odb))
$(foreach stage,floorplan pins grid scan registers spares place cts route eco last_eco final,$(eval .PHONY: $(subst _,-,$(stage))-spare-top)$(eval $(subst _,-,$(stage))-spare-top: $(SPARE_TOP)/$(stage)/xpc_top.odb))

# spare groups, as the settings place them
SPARE_GATE_KINDS = $(shell sed -n 's/^ *\([A-Za-z0-9]*_ASAP7_75t_R\) [0-9]*$$/\1/p' flow/settings/spare/groups.tcl)
SPARE_KINDS = $(shell sed -n 's/^set spare_\(flop\|tie\) //p' flow/settings/spare/groups.tcl) $(SPARE_GATE_KINDS)
SPARE_GROUPS_xpc_tile = 16
SPARE_GROUPS_xpc_top = 40
SPARES_USED_xpc_tile = 0
SPARES_USED_xpc_top = 0

# The spare count checks each level's final DEF: every group is there, every
# spare is fixed and of its group's kinds, and as many are in use as the
# build expects.
define spare_check
.PHONY: check-spares-$(1)
check-spares-$(1):
	$$(call require,$$@,$$(xpc_$(1)_CHECK_DEF) $$(CHECK_LEFS))
	@scripts/verdict.sh $$@ $$@ $$(CHECK_BUILD)/spares_$(1).log "" python3 -B scripts/check_spares.py --name $$@ \
		--def $$(xpc_$(1)_CHECK_DEF) $$(addprefix --lef ,$$(CHECK_LEFS)) --groups $$(SPARE_GROUPS_xpc_$(1)) \
		--kinds $$(SPARE_KINDS) --used $$(SPARES_USED_xpc_$(1))
endef
$(eval $(call spare_check,tile))
$(eval $(call spare_check,top))

# The project's own checks run on the base's folder, with the grade's
# constraints for the flat timing and release 1.1's RTL for the four-state
# run of the RTL.
.PHONY: checks-spare check-floorplan-spare
checks-spare: $(ECO_SOURCE)/patched
	$(MAKE) -k checks check-spares-tile check-spares-top BUILD=$(SPARE_ROOT) FLAT_SDC='constraints/fast/xpc_top.%.sdc' \
		FOURSTATE_RTL="$(addprefix $(ECO_SOURCE)/,$(FOURSTATE_RTL))"

check-floorplan-spare: $(SPARE_TILE)/place/xpc_tile.odb $(SPARE_TOP)/place/xpc_top.odb
	LEVEL=spare/xpc_tile $(FLOW_CHECK) scripts/check_floorplan.tcl
	LEVEL=spare/xpc_top $(FLOW_CHECK) scripts/check_floorplan.tcl

# hand-off views of the base, with a manifest of their own, which make
# handoff also builds
SPARE_HANDOFF = 1

.PHONY: handoff-spare
handoff-spare:
	$(MAKE) handoff handoff-compare BUILD=$(SPARE_ROOT) HANDOFF_TOP_LEVEL=spare/xpc_top \
		HANDOFF_CONSTRAINTS=constraints/fast ECO_HANDOFF=0 FAST_HANDOFF=0 SPARE_HANDOFF=0 METAL_HANDOFF=0

ifeq ($(SPARE_HANDOFF),1)
handoff: handoff-spare
endif

# drop maps of the base's sign-off runs
.PHONY: ir-maps-spare
ir-maps-spare:
	$(MAKE) ir-maps IR_MAP_BUILD=$(SPARE_ROOT)/ir_maps \
		IR_MAP_TILE_FUNC=$(BUILD)/signoff/xpc_tile_spare IR_MAP_TILE_SHIFT=$(BUILD)/signoff/xpc_tile_spare-shift \
		IR_MAP_TOP_FUNC=$(BUILD)/signoff/xpc_top_spare IR_MAP_TOP_SHIFT=$(BUILD)/signoff/xpc_top_spare-shift

# scan and BIST on the base's final netlists with the layout's delays
.PHONY: sdf-checks-spare
sdf-checks-spare:
	$(MAKE) -k check-sdf BUILD=$(SPARE_ROOT) SDF_SETTINGS=spare/ SDF_CONSTRAINTS=constraints/fast BIST_CORE_PERIOD_NS=0.8

# picture of the base's routed top
.PHONY: image-spare
image-spare: $(SPARE_TOP)/xpc_top_final.png

$(SPARE_TOP)/xpc_top_final.png: $(SPARE_TOP)/final/xpc_top.odb flow/image.tcl
	mkdir -p $(@D) && LEVEL=spare/xpc_top IMAGE_STAGE=final $(FLOW_IMAGE) flow/image.tcl > $(@D)/image_final.log 2>&1 || { tail -n 40 $(@D)/image_final.log; false; }
