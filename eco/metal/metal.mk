# Release 1.3: the status flags, made as a metal-only ECO on the routed top
# of the base. The change to the RTL and the testbench is a patch applied
# after release 1.1's to a copy of the sources. The ECO maps the change onto
# the base's spare cells and routes the changed nets alone, in a folder of
# its own that holds the top under its usual name and a link to the base's
# tile, so that the checks run on it unchanged.
METAL_ROOT = $(BUILD)/metal
METAL_BUILD = $(METAL_ROOT)/xpc_top
METAL_SOURCE = $(METAL_ROOT)/src
METAL_TILE = $(METAL_ROOT)/xpc_tile
METAL_PATCHES = $(ECO_PATCH) eco/status_flags.patch

# patched copy of the sources
$(METAL_SOURCE)/inputs.sha: FORCE
	$(call stamp,$(ECO_ORIGINALS) $(METAL_PATCHES),patch -p1 each)

$(METAL_SOURCE)/patched: $(METAL_SOURCE)/inputs.sha
	rm -rf $(@D)/rtl $(@D)/tb
	cp -r rtl tb $(@D)/
	for file in $(METAL_PATCHES); do patch -s -d $(@D) -p1 < $$file || exit 1; done
	touch $@

$(METAL_TILE):
	mkdir -p $(@D) && ln -sfn ../spare/xpc_tile $@

# synthesis of the changed RTL at the grade's period, for the equivalence of
# the final netlist
metal/xpc_top_TOP = xpc_top
metal/xpc_top_RTL = $(addprefix $(METAL_SOURCE)/,$(xpc_top_RTL))
metal/xpc_top_SDC = constraints/fast/xpc_top.func.sdc
metal/xpc_top_BOXES = $(xpc_top_BOXES)
metal/xpc_top_MACROS = $(xpc_top_MACROS)
metal/xpc_top_INSTANCES = $(xpc_top_INSTANCES)
metal/xpc_top_BOX_LIBS = $(SPARE_TILE)/views/xpc_tile_slow.lib
$(eval $(call synth_stage,metal/xpc_top))
$(METAL_BUILD)/synth/inputs.sha: $(METAL_SOURCE)/patched

# the change at the base's registers, synthesized onto the spares' kinds
METAL_DELTA = eco/metal/status_flags_delta.v
METAL_DELTA_SDC = eco/metal/status_flags_delta.sdc
# the spare flop's plain twin stands for it
METAL_KINDS = $(SPARE_GATE_KINDS) DFFHQNx1_ASAP7_75t_R

# at the base's nets that the connection table names
METAL_DELTA_RTL = $(METAL_BUILD)/delta/wrapper.v $(METAL_DELTA)

$(METAL_BUILD)/delta/inputs.sha: FORCE
	$(call stamp,$(METAL_DELTA) $(METAL_DELTA_SDC) scripts/check_delta_sdc.py eco/metal/taps.py eco/metal/connections.txt tools/eco_delta.tcl $(SYNTH_LIBS),$(call eco_delta_command,status_flags_taps,$(METAL_DELTA_RTL),$(METAL_BUILD)/delta,$(METAL_KINDS),$(METAL_DELTA_SDC)) $(SYNTH_VERSION))

# The synthesis takes times in the library's unit, so the delta's
# constraints must give the grade's core period and every delay in ps.
$(METAL_BUILD)/delta/status_flags_taps.v: $(METAL_BUILD)/delta/inputs.sha
	python3 -B scripts/check_delta_sdc.py --sdc $(METAL_DELTA_SDC) --reference constraints/fast/xpc_top.at_speed.sdc
	python3 -B eco/metal/taps.py --delta $(METAL_DELTA) --connections eco/metal/connections.txt --top status_flags_taps --out $(@D)/wrapper.v
	$(call eco_delta_command,status_flags_taps,$(METAL_DELTA_RTL),$(@D),$(METAL_KINDS),$(METAL_DELTA_SDC)) > $(@D)/delta.log 2>&1 || { tail -n 20 $(@D)/delta.log; false; }

# The plan maps each cell of the change onto a spare and writes the edits,
# the changed nets and the [frozen] table of the ECO's sign-off. The held
# layers are M7 and above with the vias to M7, above the change's layers
# (eco_layers in flow/settings/metal).
METAL_KEEP = base_layers placement pins pin_order outline clock_tree
METAL_HELD = V6 M7 V7 M8 V8 M9
METAL_PLAN_INPUTS = eco/metal/map_spares.py scripts/layout_files.py eco/metal/connections.txt \
	$(METAL_BUILD)/delta/status_flags_taps.v $(SPARE_TOP)/final/xpc_top.def

$(METAL_BUILD)/plan/inputs.sha: FORCE $(METAL_BUILD)/delta/status_flags_taps.v $(SPARE_TOP)/final/xpc_top.odb
	$(call stamp,$(METAL_PLAN_INPUTS),plan $(METAL_KEEP) held $(METAL_HELD))

$(METAL_BUILD)/plan/edits.tcl: $(METAL_BUILD)/plan/inputs.sha
	python3 -B eco/metal/map_spares.py --delta $(METAL_BUILD)/delta/status_flags_taps.v --connections eco/metal/connections.txt \
		--layout $(SPARE_TOP)/final/xpc_top.def --tcl $@ --report $(@D)/mapping.txt --frozen $(@D)/frozen.toml \
		--nets $(@D)/nets.txt --tapped $(@D)/tapped.txt --keep $(METAL_KEEP) --held $(METAL_HELD) > $(@D)/plan.log 2>&1 || { cat $(@D)/plan.log; false; }

# layout
# The patch stage rewires the spares on the base's database and takes up
# the changed nets' wires, the route stage routes them in a session of its
# own with every other net held, the splice takes their routes into the
# patched layout, and the top's own final stage extracts and reports.
METAL_TIMING = $(patsubst $(SPARE_TILE)/%,$(METAL_TILE)/%,$(SPARE_TOP_TIMING)) flow/settings/metal/xpc_top.tcl
METAL_LAYOUT_SOURCES = flow/setup.tcl flow/settings/xpc_top.tcl flow/settings/fast/xpc_top.tcl flow/settings/spare/xpc_top.tcl \
	flow/settings/spare/groups.tcl \
	flow/settings/metal/xpc_top.tcl $(SPARE_TILE_VIEWS)

$(METAL_BUILD)/patch/inputs.sha: FORCE $(SPARE_TOP)/final/xpc_top.odb $(METAL_BUILD)/plan/edits.tcl $(METAL_TILE)
	$(call stamp,eco/metal/patch.tcl $(METAL_LAYOUT_SOURCES) $(SPARE_TOP)/final/xpc_top.odb $(METAL_BUILD)/plan/edits.tcl $(METAL_BUILD)/plan/nets.txt $(METAL_BUILD)/plan/tapped.txt,eco/metal/patch.tcl $(PNR_VERSION) threads $(call pnr_threads,xpc_top))

$(METAL_BUILD)/patch/xpc_top.def: $(METAL_BUILD)/patch/inputs.sha
	mkdir -p $(@D) && LEVEL=metal/xpc_top $(call pnr_command,xpc_top) eco/metal/patch.tcl > $(@D)/xpc_top.log 2>&1 || { tail -n 40 $(@D)/xpc_top.log; false; }

$(METAL_BUILD)/route/inputs.sha: FORCE $(METAL_BUILD)/patch/xpc_top.def
	$(call stamp,eco/metal/route.tcl eco/metal/splice.py $(METAL_LAYOUT_SOURCES) $(METAL_BUILD)/patch/xpc_top.def $(METAL_BUILD)/plan/nets.txt,eco/metal/route.tcl $(PNR_VERSION) threads $(call pnr_threads,xpc_top))

$(METAL_BUILD)/route/spliced.def: $(METAL_BUILD)/route/inputs.sha
	mkdir -p $(@D) && LEVEL=metal/xpc_top $(call pnr_command,xpc_top) eco/metal/route.tcl > $(@D)/xpc_top.log 2>&1 || { tail -n 40 $(@D)/xpc_top.log; false; }
	python3 -B eco/metal/splice.py --patched $(METAL_BUILD)/patch/xpc_top.def --routed $(@D)/routed.def \
		--nets $(METAL_BUILD)/plan/nets.txt --out $@

$(METAL_BUILD)/last_eco/inputs.sha: FORCE $(METAL_BUILD)/route/spliced.def
	$(call stamp,eco/metal/import.tcl $(METAL_LAYOUT_SOURCES) $(METAL_BUILD)/route/spliced.def,eco/metal/import.tcl $(PNR_VERSION) threads $(call pnr_threads,xpc_top))

$(METAL_BUILD)/last_eco/xpc_top.odb: $(METAL_BUILD)/last_eco/inputs.sha
	mkdir -p $(@D) && LEVEL=metal/xpc_top $(call pnr_command,xpc_top) eco/metal/import.tcl > $(@D)/xpc_top.log 2>&1 || { tail -n 40 $(@D)/xpc_top.log; false; }

$(METAL_BUILD)/final/inputs.sha: FORCE $(METAL_BUILD)/last_eco/xpc_top.odb
	$(call stamp,flow/finish.tcl $(METAL_TIMING) $(METAL_BUILD)/last_eco/xpc_top.odb,flow/finish.tcl $(PNR_VERSION) threads $(call pnr_threads,xpc_top))

$(METAL_BUILD)/final/xpc_top.odb: $(METAL_BUILD)/final/inputs.sha
	mkdir -p $(@D) && LEVEL=metal/xpc_top $(call pnr_command,xpc_top) flow/finish.tcl > $(@D)/xpc_top.log 2>&1 || { tail -n 40 $(@D)/xpc_top.log; false; }

$(METAL_BUILD)/final/gds.sha: FORCE $(METAL_BUILD)/final/xpc_top.odb $(SPARE_TILE)/final/xpc_tile.gds $(SPARE_TILE_VIEWS)
	$(call stamp,flow/gds.py $(METAL_BUILD)/final/xpc_top.def $(METAL_TILE)/final/xpc_tile.gds $(METAL_TILE)/views/xpc_tile.lef,gds)

$(METAL_BUILD)/final/xpc_top.gds: $(METAL_BUILD)/final/gds.sha
	$(call top_gds,$(METAL_BUILD)/final,$(METAL_TILE))

.PHONY: metal-source synth-metal delta-metal plan-metal route-metal final-metal gds-metal
metal-source: $(METAL_SOURCE)/patched
synth-metal: $(METAL_BUILD)/synth/xpc_top.v
delta-metal: $(METAL_BUILD)/delta/status_flags_taps.v
plan-metal: $(METAL_BUILD)/plan/edits.tcl
route-metal: $(METAL_BUILD)/route/spliced.def
final-metal: $(METAL_BUILD)/final/xpc_top.odb
gds-metal: $(METAL_BUILD)/final/xpc_top.gds $(METAL_BUILD)/synth/xpc_top.v

# The project's own checks run on the ECO's folder, with the grade's
# constraints for the flat timing and the patched RTL for the four-state run
# of the RTL. The spare count expects the cells that the plan maps.
METAL_SPARES_USED = $(shell sed -n 's/^cells \([0-9]*\),.*/\1/p' $(METAL_BUILD)/plan/mapping.txt 2>/dev/null)

.PHONY: checks-metal
checks-metal: $(METAL_TILE) $(METAL_SOURCE)/patched
	$(MAKE) -k checks check-spares-tile check-spares-top BUILD=$(METAL_ROOT) FLAT_SDC='constraints/fast/xpc_top.%.sdc' \
		FOURSTATE_RTL="$(addprefix $(METAL_SOURCE)/,$(FOURSTATE_RTL))" SPARES_USED_xpc_top=$(or $(METAL_SPARES_USED),unknown)

# hand-off views of the ECO, with a manifest of their own, which make
# handoff also builds
METAL_HANDOFF = 1

.PHONY: handoff-metal
handoff-metal: $(METAL_TILE)
	$(MAKE) handoff handoff-compare BUILD=$(METAL_ROOT) HANDOFF_TOP_LEVEL=metal/xpc_top \
		HANDOFF_CONSTRAINTS=constraints/fast ECO_HANDOFF=0 FAST_HANDOFF=0 SPARE_HANDOFF=0 METAL_HANDOFF=0

ifeq ($(METAL_HANDOFF),1)
handoff: handoff-metal
endif

# drop maps of the ECO's sign-off runs
.PHONY: ir-maps-metal
ir-maps-metal:
	$(MAKE) ir-map-top-func ir-map-top-shift IR_MAP_BUILD=$(METAL_ROOT)/ir_maps \
		IR_MAP_TOP_FUNC=$(BUILD)/signoff/xpc_top_metal IR_MAP_TOP_SHIFT=$(BUILD)/signoff/xpc_top_metal-shift

# scan and BIST on the ECO's final netlists with the layout's delays
.PHONY: sdf-checks-metal
sdf-checks-metal: $(METAL_TILE)
	$(MAKE) -k check-sdf BUILD=$(METAL_ROOT) SDF_SETTINGS=metal/ SDF_CONSTRAINTS=constraints/fast BIST_CORE_PERIOD_NS=0.8

# picture of the ECO's top with the used spares marked
$(METAL_BUILD)/xpc_top_metal.png: $(METAL_BUILD)/final/xpc_top.odb eco/picture.py
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -rd start_def=$(SPARE_TOP)/final/xpc_top.def \
		-rd final_def=$(METAL_BUILD)/final/xpc_top.def -rd mapping=$(METAL_BUILD)/plan/mapping.txt \
		-rd lef_files="$(CHECK_LEFS) $(SPARE_TILE)/views/xpc_tile.lef" \
		-rd picture_file=$@ -r eco/picture.py > $(METAL_BUILD)/picture.log 2>&1 || { tail -n 20 $(METAL_BUILD)/picture.log; false; }

.PHONY: image-metal
image-metal: $(METAL_BUILD)/xpc_top_metal.png
