# Release 1.1: the counter clear, made as an ECO on the routed top of release
# 1.0. Release 1.0's sources and scripts stay as they are. The change to the
# RTL and the testbench is a patch that is applied to a copy, and the ECO
# builds in a folder of its own that holds the top under its usual name and
# a link to the release's tile, so that the checks run on it unchanged.
ECO_ROOT = $(BUILD)/eco
ECO_BUILD = $(ECO_ROOT)/xpc_top
ECO_SOURCE = $(ECO_ROOT)/src
ECO_TILE = $(ECO_ROOT)/xpc_tile
ECO_PATCH = eco/counter_clear.patch

# patched copy of the sources
ECO_ORIGINALS = $(sort $(wildcard rtl/*/*.v tb/*.sv tb/*.svh tb/models/*.v))

$(ECO_SOURCE)/inputs.sha: FORCE
	$(call stamp,$(ECO_ORIGINALS) $(ECO_PATCH),patch -p1)

$(ECO_SOURCE)/patched: $(ECO_SOURCE)/inputs.sha
	rm -rf $(@D)/rtl $(@D)/tb
	cp -r rtl tb $(@D)/
	patch -s -d $(@D) -p1 < $(ECO_PATCH)
	touch $@

$(ECO_TILE):
	mkdir -p $(@D) && ln -sfn ../xpc_tile $@

# synthesis of the changed RTL
eco/xpc_top_TOP = xpc_top
eco/xpc_top_RTL = $(addprefix $(ECO_SOURCE)/,$(xpc_top_RTL))
eco/xpc_top_SDC = $(xpc_top_SDC)
eco/xpc_top_BOXES = $(xpc_top_BOXES)
eco/xpc_top_MACROS = $(xpc_top_MACROS)
eco/xpc_top_INSTANCES = $(xpc_top_INSTANCES)
eco/xpc_top_BOX_LIBS = $(xpc_top_BOX_LIBS)
$(eval $(call synth_stage,eco/xpc_top))
$(ECO_BUILD)/synth/inputs.sha: $(ECO_SOURCE)/patched

# The cones of the changed and the new registers, taken from the new
# netlist and named for the released layout. The plan also gives the
# [frozen] table of the ECO's sign-off: what the layout keeps from its
# start, and the cells that the plan removes or adds to the clock tree.
ECO_KEEP = pins pin_order outline placement clock_tree
ECO_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CHECK_LEFS) $(TILE_BUILD)/views/xpc_tile.lef
ECO_CONE_INPUTS = eco/cones.py scripts/layout_files.py eco/changed_registers.txt $(ECO_BUILD)/synth/xpc_top.v \
	$(TOP_BUILD)/synth/xpc_top.v $(TOP_BUILD)/final/xpc_top.v $(ECO_LEFS)

$(ECO_BUILD)/cones/inputs.sha: FORCE $(ECO_BUILD)/synth/xpc_top.v $(TOP_BUILD)/final/xpc_top.odb
	$(call stamp,$(ECO_CONE_INPUTS),cones $(ECO_KEEP))

$(ECO_BUILD)/cones/edits.tcl: $(ECO_BUILD)/cones/inputs.sha
	python3 -B eco/cones.py --synth $(ECO_BUILD)/synth/xpc_top.v --released $(TOP_BUILD)/synth/xpc_top.v \
		--layout $(TOP_BUILD)/final/xpc_top.v --lef $(ECO_LEFS) --changed eco/changed_registers.txt \
		--tcl $@ --report $(@D)/cones.txt --frozen $(@D)/frozen.toml --start $(TOP_BUILD)/final/xpc_top.def \
		--keep $(ECO_KEEP) > $(@D)/cones.log 2>&1 || { cat $(@D)/cones.log; false; }

# layout
# The patch stage edits the released database, places and routes the new
# cells, and the top's own final stage fills, extracts and reports. The
# tile's files are named through the link, as the hand-off of the ECO's
# folder finds them.
ECO_TIMING = $(patsubst $(TILE_BUILD)/%,$(ECO_TILE)/%,$(TOP_TIMING)) flow/settings/eco/xpc_top.tcl

$(ECO_BUILD)/last_eco/inputs.sha: FORCE $(TOP_BUILD)/final/xpc_top.odb $(ECO_BUILD)/cones/edits.tcl $(ECO_TILE)
	$(call stamp,eco/patch.tcl $(ECO_TIMING) $(TOP_BUILD)/final/xpc_top.odb $(ECO_BUILD)/cones/edits.tcl,eco/patch.tcl $(PNR_VERSION) threads $(call pnr_threads,xpc_top))

$(ECO_BUILD)/last_eco/xpc_top.odb: $(ECO_BUILD)/last_eco/inputs.sha
	mkdir -p $(@D) && LEVEL=eco/xpc_top $(call pnr_command,xpc_top) eco/patch.tcl > $(@D)/xpc_top.log 2>&1 || { tail -n 40 $(@D)/xpc_top.log; false; }

$(ECO_BUILD)/final/inputs.sha: FORCE $(ECO_BUILD)/last_eco/xpc_top.odb
	$(call stamp,flow/finish.tcl $(ECO_TIMING) $(ECO_BUILD)/last_eco/xpc_top.odb,flow/finish.tcl $(PNR_VERSION) threads $(call pnr_threads,xpc_top))

$(ECO_BUILD)/final/xpc_top.odb: $(ECO_BUILD)/final/inputs.sha
	mkdir -p $(@D) && LEVEL=eco/xpc_top $(call pnr_command,xpc_top) flow/finish.tcl > $(@D)/xpc_top.log 2>&1 || { tail -n 40 $(@D)/xpc_top.log; false; }

$(ECO_BUILD)/final/gds.sha: FORCE $(ECO_BUILD)/final/xpc_top.odb $(TILE_BUILD)/final/xpc_tile.gds $(TILE_VIEWS)
	$(call stamp,flow/gds.py $(ECO_BUILD)/final/xpc_top.def $(ECO_TILE)/final/xpc_tile.gds $(ECO_TILE)/views/xpc_tile.lef,gds)

$(ECO_BUILD)/final/xpc_top.gds: $(ECO_BUILD)/final/gds.sha
	$(call top_gds,$(ECO_BUILD)/final)

.PHONY: eco-source synth-eco cones-eco last-eco-eco final-eco gds-eco
eco-source: $(ECO_SOURCE)/patched
synth-eco: $(ECO_BUILD)/synth/xpc_top.v
cones-eco: $(ECO_BUILD)/cones/edits.tcl
last-eco-eco: $(ECO_BUILD)/last_eco/xpc_top.odb
final-eco: $(ECO_BUILD)/final/xpc_top.odb
gds-eco: $(ECO_BUILD)/final/xpc_top.gds

# The project's own checks run on the ECO's folder, with the changed RTL for
# the four-state run of the RTL.
.PHONY: checks-eco
checks-eco: $(ECO_TILE) $(ECO_SOURCE)/patched
	$(MAKE) -k checks BUILD=$(ECO_ROOT) FOURSTATE_RTL="$(addprefix $(ECO_SOURCE)/,$(FOURSTATE_RTL))"

# hand-off views of the ECO, with a manifest of their own, which make handoff
# also builds
ECO_HANDOFF = 1

.PHONY: handoff-eco
handoff-eco: $(ECO_TILE)
	$(MAKE) handoff handoff-compare BUILD=$(ECO_ROOT) HANDOFF_TOP_LEVEL=eco/xpc_top ECO_HANDOFF=0 FAST_HANDOFF=0 SPARE_HANDOFF=0 METAL_HANDOFF=0

ifeq ($(ECO_HANDOFF),1)
handoff: handoff-eco
endif

# drop maps of the ECO's sign-off runs
.PHONY: ir-maps-eco
ir-maps-eco:
	$(MAKE) ir-map-top-func ir-map-top-shift IR_MAP_BUILD=$(ECO_ROOT)/ir_maps \
		IR_MAP_TOP_FUNC=$(BUILD)/signoff/xpc_top_eco IR_MAP_TOP_SHIFT=$(BUILD)/signoff/xpc_top_eco-shift

# picture of the cells that the ECO added and removed
ECO_PICTURE_LEFS = $(CHECK_LEFS) $(TILE_BUILD)/views/xpc_tile.lef

$(ECO_BUILD)/xpc_top_eco.png: $(ECO_BUILD)/final/xpc_top.odb eco/picture.py
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -rd start_def=$(TOP_BUILD)/final/xpc_top.def \
		-rd final_def=$(ECO_BUILD)/final/xpc_top.def -rd lef_files="$(ECO_PICTURE_LEFS)" -rd picture_file=$@ \
		-r eco/picture.py > $(ECO_BUILD)/picture.log 2>&1 || { tail -n 20 $(ECO_BUILD)/picture.log; false; }

.PHONY: image-eco
image-eco: $(ECO_BUILD)/xpc_top_eco.png
