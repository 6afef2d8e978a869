include tools/pnr.mk

FLOW_IMAGE = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit
FLOW_PICTURE = QT_QPA_PLATFORM=offscreen klayout -z -nc -rx
FLOW_CHECK = openroad -no_splash -exit
TILE_BUILD = $(BUILD)/xpc_tile
TOP_BUILD = $(BUILD)/xpc_top
FLOW_TARGETS += abstract-tile image-tile image-top

# A stage runs one script for one level and keeps its log beside its database.
flow_run = mkdir -p $(@D) && LEVEL=$(1) $(2) $(3) > $(@D)/$(1).log 2>&1 || { tail -n 40 $(@D)/$(1).log; false; }

# A stage's stamp holds the digests of its script, its sources and the
# databases and views before it, so it runs again when one of them changes.
# $(1) level, $(2) stage, $(3) script, $(4) sources, $(5) earlier results,
# $(6) the result if it is not the stage's database
define flow_stage
$(BUILD)/$(1)/$(2)/inputs.sha: FORCE $(5)
	$$(call stamp,$(3) $(4) $(5),$(3) $$(PNR_VERSION) threads $$(call pnr_threads,$(1)))

$(or $(6),$(BUILD)/$(1)/$(2)/$(1).odb): $(BUILD)/$(1)/$(2)/inputs.sha
	$$(call flow_run,$(1),$$(call pnr_command,$(1)),$(3))
endef

TILE_SOURCES = flow/setup.tcl flow/settings/xpc_tile.tcl
TILE_TIMING = flow/corners.tcl flow/settings/xpc_tile.tcl $(wildcard constraints/xpc_tile.*.sdc) /opt/signoff/sdc.tcl

# tile
$(eval $(call flow_stage,xpc_tile,floorplan,flow/tile/floorplan.tcl,$(TILE_SOURCES),$(TILE_BUILD)/synth/xpc_tile.v))
$(eval $(call flow_stage,xpc_tile,pins,flow/tile/pins.tcl,$(TILE_SOURCES),$(TILE_BUILD)/floorplan/xpc_tile.odb))
$(eval $(call flow_stage,xpc_tile,grid,flow/tile/grid.tcl,$(TILE_SOURCES),$(TILE_BUILD)/pins/xpc_tile.odb))
$(eval $(call flow_stage,xpc_tile,scan,flow/scan.tcl,$(TILE_SOURCES),$(TILE_BUILD)/grid/xpc_tile.odb))
$(eval $(call flow_stage,xpc_tile,place,flow/place.tcl,$(TILE_SOURCES) flow/stitch.tcl flow/tile/stitch.tcl $(TILE_TIMING),$(TILE_BUILD)/scan/xpc_tile.odb))

# trial views from the placed tile
$(eval $(call flow_stage,xpc_tile,abstract,flow/abstract.tcl,$(TILE_SOURCES) $(TILE_TIMING),$(TILE_BUILD)/place/xpc_tile.odb,$(TILE_BUILD)/abstract/xpc_tile.lef))

$(TILE_BUILD)/abstract/xpc_tile_slow.lib: $(TILE_BUILD)/abstract/xpc_tile.lef ;

# tile back end
# Every stage from the clock tree on times the functional and the shift mode.
FLOW_TARGETS += gds-tile views-tile

$(eval $(call flow_stage,xpc_tile,cts,flow/cts.tcl,$(TILE_TIMING),$(TILE_BUILD)/place/xpc_tile.odb))
$(eval $(call flow_stage,xpc_tile,route,flow/route.tcl,$(TILE_TIMING),$(TILE_BUILD)/cts/xpc_tile.odb))
$(eval $(call flow_stage,xpc_tile,eco,flow/eco.tcl,$(TILE_TIMING),$(TILE_BUILD)/route/xpc_tile.odb))

# final database, DEF, netlist and SPEF
$(eval $(call flow_stage,xpc_tile,last_eco,flow/last_eco.tcl,$(TILE_TIMING),$(TILE_BUILD)/eco/xpc_tile.odb))
$(eval $(call flow_stage,xpc_tile,final,flow/finish.tcl,$(TILE_TIMING),$(TILE_BUILD)/last_eco/xpc_tile.odb))

$(TILE_BUILD)/final/gds.sha: FORCE $(TILE_BUILD)/final/xpc_tile.odb
	$(call stamp,flow/gds.py $(TILE_BUILD)/final/xpc_tile.def,gds)

$(TILE_BUILD)/final/xpc_tile.gds: $(TILE_BUILD)/final/gds.sha
	klayout -zz -rd def_file=$(TILE_BUILD)/final/xpc_tile.def -rd gds_file=$@ -r flow/gds.py > $(@D)/gds.log 2>&1 || { tail -n 20 $(@D)/gds.log; false; }

# views for the top, each corner in a run of its own, from constraints
# without the driving cell
TILE_VIEW_SDC = $(patsubst constraints/%,$(TILE_BUILD)/views/sdc/%,$(wildcard constraints/xpc_tile.*.sdc))

$(TILE_BUILD)/views/sdc/%.sdc: constraints/%.sdc
	mkdir -p $(@D) && sed -e '/set_driving_cell/d' $< > $@

define tile_view
$(TILE_BUILD)/views/$(1).sha: FORCE $(TILE_BUILD)/final/xpc_tile.odb $(TILE_VIEW_SDC)
	$$(call stamp,flow/views.tcl $(TILE_TIMING) $(TILE_BUILD)/final/xpc_tile.odb $(TILE_VIEW_SDC),views $(1) $$(PNR_VERSION) threads $$(PNR_THREADS))

$(TILE_BUILD)/views/xpc_tile_$(1).lib: $(TILE_BUILD)/views/$(1).sha
	mkdir -p $$(@D) && CORNERS=$(1) LEVEL=xpc_tile $$(PNR) flow/views.tcl > $$(@D)/xpc_tile_$(1).log 2>&1 || { tail -n 40 $$(@D)/xpc_tile_$(1).log; false; }
endef
$(foreach corner,slow typical fast,$(eval $(call tile_view,$(corner))))

# the abstract comes from the run of the slow view
$(TILE_BUILD)/views/xpc_tile.lef: $(TILE_BUILD)/views/xpc_tile_slow.lib ;

TILE_VIEWS = $(foreach corner,slow typical fast,$(TILE_BUILD)/views/xpc_tile_$(corner).lib) $(TILE_BUILD)/views/xpc_tile.lef

$(TILE_BUILD)/xpc_tile.png: $(TILE_BUILD)/place/xpc_tile.odb flow/image.tcl
	$(call flow_run,xpc_tile,$(FLOW_IMAGE),flow/image.tcl)

# The routed tile is drawn in flat colors, which keep the picture small
# where the GUI's blended layers do not.
$(TILE_BUILD)/xpc_tile_routed.png: $(TILE_BUILD)/final/xpc_tile.odb flow/image.py
	mkdir -p $(@D) && $(FLOW_PICTURE) -rd def_file=$(TILE_BUILD)/final/xpc_tile.def -rd picture_file=$@ \
		-r flow/image.py > $(@D)/image_routed.log 2>&1 || { tail -n 20 $(@D)/image_routed.log; false; }

# top
# Every stage reads the tile's final views.
TOP_SOURCES = flow/setup.tcl flow/settings/xpc_top.tcl $(TILE_VIEWS)
TOP_TIMING = flow/corners.tcl flow/settings/xpc_top.tcl $(wildcard constraints/xpc_top.*.sdc) /opt/signoff/sdc.tcl $(TILE_VIEWS)

$(eval $(call flow_stage,xpc_top,floorplan,flow/top/floorplan.tcl,$(TOP_SOURCES),$(TOP_BUILD)/synth/xpc_top.v))
$(eval $(call flow_stage,xpc_top,pins,flow/top/pins.tcl,$(TOP_SOURCES),$(TOP_BUILD)/floorplan/xpc_top.odb))
$(eval $(call flow_stage,xpc_top,grid,flow/top/grid.tcl,$(TOP_SOURCES),$(TOP_BUILD)/pins/xpc_top.odb))
$(eval $(call flow_stage,xpc_top,scan,flow/scan.tcl,$(TOP_SOURCES),$(TOP_BUILD)/grid/xpc_top.odb))
$(eval $(call flow_stage,xpc_top,registers,flow/top/registers.tcl,$(TOP_SOURCES) $(wildcard constraints/xpc_top.*.sdc) /opt/signoff/sdc.tcl,$(TOP_BUILD)/scan/xpc_top.odb))
$(eval $(call flow_stage,xpc_top,place,flow/place.tcl,$(TOP_SOURCES) flow/stitch.tcl flow/top/stitch.tcl $(TOP_TIMING),$(TOP_BUILD)/registers/xpc_top.odb))

# Every stage of the top reads the tile's views, so they are built first.
$(foreach stage,floorplan pins grid scan registers place cts route eco last_eco final,$(TOP_BUILD)/$(stage)/inputs.sha): $(TILE_VIEWS)

# top back end
FLOW_TARGETS += gds-top

$(eval $(call flow_stage,xpc_top,cts,flow/cts.tcl,$(TOP_TIMING),$(TOP_BUILD)/place/xpc_top.odb))
$(eval $(call flow_stage,xpc_top,route,flow/route.tcl,$(TOP_TIMING),$(TOP_BUILD)/cts/xpc_top.odb))
$(eval $(call flow_stage,xpc_top,eco,flow/eco.tcl,$(TOP_TIMING),$(TOP_BUILD)/route/xpc_top.odb))
$(eval $(call flow_stage,xpc_top,last_eco,flow/last_eco.tcl,$(TOP_TIMING),$(TOP_BUILD)/eco/xpc_top.odb))
$(eval $(call flow_stage,xpc_top,final,flow/finish.tcl,$(TOP_TIMING),$(TOP_BUILD)/last_eco/xpc_top.odb))

# The tiles come from the tile's GDS. The SRAMs have no layout in the kit
# and keep their abstract.
$(TOP_BUILD)/final/gds.sha: FORCE $(TOP_BUILD)/final/xpc_top.odb $(TILE_BUILD)/final/xpc_tile.gds $(TILE_VIEWS)
	$(call stamp,flow/gds.py $(TOP_BUILD)/final/xpc_top.def $(TILE_BUILD)/final/xpc_tile.gds $(TILE_BUILD)/views/xpc_tile.lef,gds)

# $(1) folder of the final database, $(2) the tile's folder if not the release's
top_gds = klayout -zz -rd def_file=$(1)/xpc_top.def -rd gds_file=$(1)/xpc_top.gds \
	-rd block_gds=$(or $(2),$(TILE_BUILD))/final/xpc_tile.gds -rd abstract_cells="fakeram7_2048x39 fakeram_256x64" \
	-rd macro_lefs="$(or $(2),$(TILE_BUILD))/views/xpc_tile.lef $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef" \
	-r flow/gds.py > $(1)/gds.log 2>&1 || { tail -n 20 $(1)/gds.log; false; }

$(TOP_BUILD)/final/xpc_top.gds: $(TOP_BUILD)/final/gds.sha
	$(call top_gds,$(TOP_BUILD)/final)

$(TOP_BUILD)/xpc_top.png: $(TOP_BUILD)/place/xpc_top.odb flow/image.tcl
	$(call flow_run,xpc_top,$(FLOW_IMAGE),flow/image.tcl)

$(TOP_BUILD)/xpc_top_final.png: $(TOP_BUILD)/final/xpc_top.odb flow/image.tcl
	mkdir -p $(@D) && LEVEL=xpc_top IMAGE_STAGE=final $(FLOW_IMAGE) flow/image.tcl > $(@D)/image_final.log 2>&1 || { tail -n 40 $(@D)/image_final.log; false; }

# the placed top with its blocks labelled from the DEF
$(TOP_BUILD)/xpc_top_floorplan.png: $(TOP_BUILD)/place/xpc_top.odb $(TILE_BUILD)/views/xpc_tile.lef flow/image.py
	mkdir -p $(@D) && $(FLOW_PICTURE) -rd def_file=$(TOP_BUILD)/place/xpc_top.def -rd picture_file=$@ \
		-rd macro_lefs="$(TILE_BUILD)/views/xpc_tile.lef $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef" \
		-r flow/image.py > $(@D)/image_floorplan.log 2>&1 || { tail -n 20 $(@D)/image_floorplan.log; false; }

# stage targets
.PHONY: floorplan-tile pins-tile grid-tile scan-tile place-tile abstract-tile image-tile
floorplan-tile: $(TILE_BUILD)/floorplan/xpc_tile.odb
pins-tile: $(TILE_BUILD)/pins/xpc_tile.odb
grid-tile: $(TILE_BUILD)/grid/xpc_tile.odb
scan-tile: $(TILE_BUILD)/scan/xpc_tile.odb
place-tile: $(TILE_BUILD)/place/xpc_tile.odb
abstract-tile: $(TILE_BUILD)/abstract/xpc_tile.lef
image-tile: $(TILE_BUILD)/xpc_tile.png $(TILE_BUILD)/xpc_tile_routed.png

.PHONY: cts-tile route-tile eco-tile last-eco-tile final-tile gds-tile views-tile
cts-tile: $(TILE_BUILD)/cts/xpc_tile.odb
route-tile: $(TILE_BUILD)/route/xpc_tile.odb
eco-tile: $(TILE_BUILD)/eco/xpc_tile.odb
last-eco-tile: $(TILE_BUILD)/last_eco/xpc_tile.odb
final-tile: $(TILE_BUILD)/final/xpc_tile.odb
gds-tile: $(TILE_BUILD)/final/xpc_tile.gds
views-tile: $(TILE_VIEWS)

.PHONY: floorplan-top pins-top grid-top scan-top registers-top place-top image-top
floorplan-top: $(TOP_BUILD)/floorplan/xpc_top.odb
pins-top: $(TOP_BUILD)/pins/xpc_top.odb
grid-top: $(TOP_BUILD)/grid/xpc_top.odb
scan-top: $(TOP_BUILD)/scan/xpc_top.odb
registers-top: $(TOP_BUILD)/registers/xpc_top.odb
place-top: $(TOP_BUILD)/place/xpc_top.odb
image-top: $(TOP_BUILD)/xpc_top.png $(TOP_BUILD)/xpc_top_final.png $(TOP_BUILD)/xpc_top_floorplan.png

.PHONY: cts-top route-top eco-top last-eco-top final-top gds-top
cts-top: $(TOP_BUILD)/cts/xpc_top.odb
route-top: $(TOP_BUILD)/route/xpc_top.odb
eco-top: $(TOP_BUILD)/eco/xpc_top.odb
last-eco-top: $(TOP_BUILD)/last_eco/xpc_top.odb
final-top: $(TOP_BUILD)/final/xpc_top.odb
gds-top: $(TOP_BUILD)/final/xpc_top.gds

# floorplan and scan targets of the placed levels
.PHONY: check-floorplan-tile check-floorplan-top
check-floorplan-tile: $(TILE_BUILD)/place/xpc_tile.odb
	LEVEL=xpc_tile $(FLOW_CHECK) scripts/check_floorplan.tcl

# The top's chains continue the tile's quarters, whose lengths the tile's
# check records.
check-floorplan-top: $(TOP_BUILD)/place/xpc_top.odb check-floorplan-tile
	LEVEL=xpc_top $(FLOW_CHECK) scripts/check_floorplan.tcl
include flow/handoff.mk
