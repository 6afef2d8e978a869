include tools/pnr.mk

FLOW_IMAGE = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit
FLOW_CHECK = openroad -no_splash -exit
TILE_BUILD = build/xpc_tile
TOP_BUILD = build/xpc_top
FLOW_TARGETS += abstract-tile image-tile image-top

# A stage runs one script for one level and keeps its log beside its database.
flow_run = mkdir -p $(@D) && LEVEL=$(1) $(2) $(3) > $(@D)/$(1).log 2>&1 || { tail -n 40 $(@D)/$(1).log; false; }

# tile
$(TILE_BUILD)/floorplan/xpc_tile.odb: $(TILE_BUILD)/synth/xpc_tile.v flow/setup.tcl flow/settings/xpc_tile.tcl flow/tile/floorplan.tcl
	$(call flow_run,xpc_tile,$(PNR),flow/tile/floorplan.tcl)

$(TILE_BUILD)/pins/xpc_tile.odb: $(TILE_BUILD)/floorplan/xpc_tile.odb flow/tile/pins.tcl
	$(call flow_run,xpc_tile,$(PNR),flow/tile/pins.tcl)

$(TILE_BUILD)/grid/xpc_tile.odb: $(TILE_BUILD)/pins/xpc_tile.odb flow/tile/grid.tcl
	$(call flow_run,xpc_tile,$(PNR),flow/tile/grid.tcl)

$(TILE_BUILD)/scan/xpc_tile.odb: $(TILE_BUILD)/grid/xpc_tile.odb flow/scan.tcl
	$(call flow_run,xpc_tile,$(PNR),flow/scan.tcl)

$(TILE_BUILD)/place/xpc_tile.odb: $(TILE_BUILD)/scan/xpc_tile.odb flow/place.tcl flow/stitch.tcl flow/tile/stitch.tcl constraints/xpc_tile.func.sdc
	$(call flow_run,xpc_tile,$(PNR),flow/place.tcl)

$(TILE_BUILD)/abstract/xpc_tile.lef: $(TILE_BUILD)/place/xpc_tile.odb flow/abstract.tcl
	$(call flow_run,xpc_tile,$(PNR),flow/abstract.tcl)

# the slow view comes from the same session as the abstract
$(TILE_BUILD)/abstract/xpc_tile_slow.lib: $(TILE_BUILD)/abstract/xpc_tile.lef ;

$(TILE_BUILD)/xpc_tile.png: $(TILE_BUILD)/place/xpc_tile.odb flow/image.tcl
	$(call flow_run,xpc_tile,$(FLOW_IMAGE),flow/image.tcl)

# top
$(TOP_BUILD)/floorplan/xpc_top.odb: $(TOP_BUILD)/synth/xpc_top.v $(TILE_BUILD)/abstract/xpc_tile.lef flow/setup.tcl flow/settings/xpc_top.tcl flow/top/floorplan.tcl
	$(call flow_run,xpc_top,$(PNR),flow/top/floorplan.tcl)

$(TOP_BUILD)/pins/xpc_top.odb: $(TOP_BUILD)/floorplan/xpc_top.odb flow/top/pins.tcl
	$(call flow_run,xpc_top,$(PNR),flow/top/pins.tcl)

$(TOP_BUILD)/grid/xpc_top.odb: $(TOP_BUILD)/pins/xpc_top.odb flow/top/grid.tcl
	$(call flow_run,xpc_top,$(PNR),flow/top/grid.tcl)

$(TOP_BUILD)/scan/xpc_top.odb: $(TOP_BUILD)/grid/xpc_top.odb flow/scan.tcl
	$(call flow_run,xpc_top,$(PNR),flow/scan.tcl)

$(TOP_BUILD)/registers/xpc_top.odb: $(TOP_BUILD)/scan/xpc_top.odb flow/top/registers.tcl
	$(call flow_run,xpc_top,$(PNR),flow/top/registers.tcl)

$(TOP_BUILD)/place/xpc_top.odb: $(TOP_BUILD)/registers/xpc_top.odb flow/place.tcl flow/stitch.tcl flow/top/stitch.tcl constraints/xpc_top.func.sdc
	$(call flow_run,xpc_top,$(PNR),flow/place.tcl)

$(TOP_BUILD)/xpc_top.png: $(TOP_BUILD)/place/xpc_top.odb flow/image.tcl
	$(call flow_run,xpc_top,$(FLOW_IMAGE),flow/image.tcl)

# stage targets
.PHONY: floorplan-tile pins-tile grid-tile scan-tile place-tile abstract-tile image-tile
floorplan-tile: $(TILE_BUILD)/floorplan/xpc_tile.odb
pins-tile: $(TILE_BUILD)/pins/xpc_tile.odb
grid-tile: $(TILE_BUILD)/grid/xpc_tile.odb
scan-tile: $(TILE_BUILD)/scan/xpc_tile.odb
place-tile: $(TILE_BUILD)/place/xpc_tile.odb
abstract-tile: $(TILE_BUILD)/abstract/xpc_tile.lef
image-tile: $(TILE_BUILD)/xpc_tile.png

.PHONY: floorplan-top pins-top grid-top scan-top registers-top place-top image-top
floorplan-top: $(TOP_BUILD)/floorplan/xpc_top.odb
pins-top: $(TOP_BUILD)/pins/xpc_top.odb
grid-top: $(TOP_BUILD)/grid/xpc_top.odb
scan-top: $(TOP_BUILD)/scan/xpc_top.odb
registers-top: $(TOP_BUILD)/registers/xpc_top.odb
place-top: $(TOP_BUILD)/place/xpc_top.odb
image-top: $(TOP_BUILD)/xpc_top.png

# floorplan and scan targets of the placed levels
.PHONY: check-floorplan-tile check-floorplan-top
check-floorplan-tile: $(TILE_BUILD)/place/xpc_tile.odb
	LEVEL=xpc_tile $(FLOW_CHECK) scripts/check_floorplan.tcl

# The top's chains continue the tile's quarters, whose lengths the tile's
# check records.
check-floorplan-top: $(TOP_BUILD)/place/xpc_top.odb check-floorplan-tile
	LEVEL=xpc_top $(FLOW_CHECK) scripts/check_floorplan.tcl

# tile back end
# Every stage from the clock tree on times the functional and the shift mode.
FLOW_TARGETS += gds-tile views-tile
TILE_TIMING = flow/corners.tcl flow/settings/xpc_tile.tcl $(wildcard constraints/xpc_tile.*.sdc)

$(TILE_BUILD)/cts/xpc_tile.odb: $(TILE_BUILD)/place/xpc_tile.odb flow/cts.tcl $(TILE_TIMING)
	$(call flow_run,xpc_tile,$(PNR),flow/cts.tcl)

$(TILE_BUILD)/route/xpc_tile.odb: $(TILE_BUILD)/cts/xpc_tile.odb flow/route.tcl $(TILE_TIMING)
	$(call flow_run,xpc_tile,$(PNR),flow/route.tcl)

$(TILE_BUILD)/eco/xpc_tile.odb: $(TILE_BUILD)/route/xpc_tile.odb flow/eco.tcl $(TILE_TIMING)
	$(call flow_run,xpc_tile,$(PNR),flow/eco.tcl)

# final database, DEF, netlist and SPEF
$(TILE_BUILD)/final/xpc_tile.odb: $(TILE_BUILD)/eco/xpc_tile.odb flow/finish.tcl $(TILE_TIMING)
	$(call flow_run,xpc_tile,$(PNR),flow/finish.tcl)

$(TILE_BUILD)/final/xpc_tile.gds: $(TILE_BUILD)/final/xpc_tile.odb flow/gds.py
	klayout -zz -rd def_file=$(TILE_BUILD)/final/xpc_tile.def -rd gds_file=$@ -r flow/gds.py > $(@D)/gds.log 2>&1 || { tail -n 20 $(@D)/gds.log; false; }

# views for the top, each corner in a run of its own, from constraints
# without the driving cell
TILE_VIEW_SDC = $(patsubst constraints/%,$(TILE_BUILD)/views/sdc/%,$(wildcard constraints/xpc_tile.*.sdc))

$(TILE_BUILD)/views/sdc/%.sdc: constraints/%.sdc
	mkdir -p $(@D) && sed -e '/set_driving_cell/d' $< > $@

$(TILE_BUILD)/views/xpc_tile_%.lib: $(TILE_BUILD)/final/xpc_tile.odb flow/views.tcl $(TILE_VIEW_SDC) $(TILE_TIMING)
	mkdir -p $(@D) && CORNERS=$* LEVEL=xpc_tile $(PNR) flow/views.tcl > $(@D)/xpc_tile_$*.log 2>&1 || { tail -n 40 $(@D)/xpc_tile_$*.log; false; }

# the abstract comes from the run of the slow view
$(TILE_BUILD)/views/xpc_tile.lef: $(TILE_BUILD)/views/xpc_tile_slow.lib ;

.PHONY: cts-tile route-tile eco-tile final-tile gds-tile views-tile
cts-tile: $(TILE_BUILD)/cts/xpc_tile.odb
route-tile: $(TILE_BUILD)/route/xpc_tile.odb
eco-tile: $(TILE_BUILD)/eco/xpc_tile.odb
final-tile: $(TILE_BUILD)/final/xpc_tile.odb
gds-tile: $(TILE_BUILD)/final/xpc_tile.gds
views-tile: $(foreach corner,slow typical fast,$(TILE_BUILD)/views/xpc_tile_$(corner).lib) $(TILE_BUILD)/views/xpc_tile.lef
