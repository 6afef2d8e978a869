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
