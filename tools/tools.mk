# synthesis and equivalence checking; see README.rst
SYNTH = gatesyn
EQUIV = eqcheck
SYNTH_VERSION = $(shell $(SYNTH) --version 2>&1)
EQUIV_VERSION = $(shell $(EQUIV) --version 2>&1)

# slow corner of the three flavours, each tried by timing and leakage
SYNTH_VTS = RVT LVT SLVT
SYNTH_LIBS = $(foreach vt,$(SYNTH_VTS),$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))
SYNTH_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(patsubst %VT,%,$(SYNTH_VTS)),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
macro_libs = $(foreach macro,$($(1)_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
macro_lefs = $(foreach macro,$($(1)_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# The thin cells are barred as the platform bars them. DFFHQx4, DFFLQx4 and the
# flop with asynchronous controls have no scan twin, and the scan flops come
# from the swap on the layout.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* SDF*

# The runs take seconds, so the higher effort is always worth it.
SYNTH_EFFORT = high

# A build of another level's design names that design's top in <level>_TOP.
synth_top = $(or $($(1)_TOP),$(1))
synth_command = $(SYNTH) tools/synth.tcl top $(call synth_top,$(1)) out $(BUILD)/$(1)/synth sdc $($(1)_SDC) \
	cell_libs "$(SYNTH_LIBS)" macro_libs "$(call macro_libs,$(1)) $($(1)_BOX_LIBS)" dont_use "$(SYNTH_DONT_USE)" \
	lefs "$(SYNTH_LEFS) $(call macro_lefs,$(1))" wire_rc $(PLATFORM_DIR)/setRC.tcl \
	rtl "$($(1)_RTL)" blackboxes "$($(1)_BOXES)" instances "$($(1)_INSTANCES)" \
	threads $(THREADS) effort $(SYNTH_EFFORT)

define synth_stage
$(BUILD)/$(1)/synth/inputs.sha: FORCE $$($(1)_BOX_LIBS)
	$$(call stamp,$$($(1)_RTL) $$(wildcard $(dir $($(1)_SDC))$(call synth_top,$(1)).*.sdc) /opt/signoff/sdc.tcl tools/synth.tcl $$(SYNTH_LIBS) $$(SYNTH_LEFS) $$(call macro_libs,$(1)) $$(call macro_lefs,$(1)) $$($(1)_BOX_LIBS),$$(call synth_command,$(1)) $$(SYNTH_VERSION))

$(BUILD)/$(1)/synth/$(call synth_top,$(1)).v: $(BUILD)/$(1)/synth/inputs.sha $$($(1)_BOX_LIBS)
	rm -rf $$(@D)/stages
	$$(call synth_command,$(1)) > $$(@D)/synth.log 2>&1 || { tail -n 40 $$(@D)/synth.log; exit 1; }
	@cat $$(@D)/figures.txt
endef

$(eval $(call synth_stage,xpc_tile))
$(eval $(call synth_stage,xpc_top))

# Equivalence of a netlist with the RTL, from the folder of its level: the
# checker refuses a path through the build link and inputs beside its job.
# Scan is compared in functional mode. A stitched netlist loses its scan
# outputs, in a copy, as the reference does.
EQUIV_WALL = 3600

equiv_reference = $(SYNTH) ref --top $(1) --threads $(THREADS) $(foreach lib,$(SYNTH_LIBS) $(call macro_libs,$(1)),--lib $(lib)) \
	$(foreach box,$($(1)_BOXES),--blackbox $(box)) $(if $(3),--remove-port scan_out) \
	--findings $(BUILD)/$(1)/$(2)/reference.findings -o $(BUILD)/$(1)/$(2)/reference.v $($(1)_RTL)

define equiv_stage
$(BUILD)/$(1)/$(2)/inputs.sha: FORCE $(BUILD)/$(1)/$(3) $(BUILD)/$(1)/synth/$(1).v
	$$(call stamp,$$($(1)_RTL) $(BUILD)/$(1)/$(3) $(BUILD)/$(1)/synth/stages/hints.lec tools/tools.mk $$(SYNTH_LIBS) $$(call macro_libs,$(1)),$$(call equiv_reference,$(1),$(2),$(4)) $(EQUIV_WALL) $$(SYNTH_VERSION) $$(EQUIV_VERSION))

$(BUILD)/$(1)/$(2)/pass: $(BUILD)/$(1)/$(2)/inputs.sha
	rm -f $$@ $$(@D)/netlist.v
	$$(call equiv_reference,$(1),$(2),$(4)) > $$(@D)/reference.log 2>&1 || { tail -n 20 $$(@D)/reference.log; exit 1; }
	$(if $(4),perl -0p $$(scan_port_edits),cat) $(BUILD)/$(1)/$(3) > $$(@D)/netlist.v
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['$(2)/reference.v', '$(2)/reference.v.boxes']" \
	  "  - ['$(2)/netlist.v', '$(2)/reference.v.boxes']" \
	  "verilog_design1_top: '$(1)'" \
	  "verilog_design2_top: '$(1)'" \
	  "liberty_files: [$$(subst $$(space),$$(comma) ,$$(foreach lib,$$(SYNTH_LIBS) $$(call macro_libs,$(1)),'$$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [$$(subst $$(space),$$(comma) ,$$(foreach clock,$$($(1)_CLOCKS),'$$(clock)'))]" \
	  "$(if $(word 2,$($(1)_CLOCKS)),control_rule: off)" \
	  "constants: {scan_en: 0}" \
	  "$(if $(4),ignored_cells: ['TAPCELL*'$$(comma) 'FILLER*'$$(comma) 'DECAP*'])" \
	  "hints: ['synth/stages']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: $(EQUIV_WALL)" \
	  "report_json: '$(2)/report.json'" > $$(@D)/job.yaml
	cd $$(realpath $(BUILD)/$(1)) && $(EQUIV) --config $(2)/job.yaml > $(2)/equivalence.log 2>&1 || { tail -n 20 $(2)/equivalence.log; exit 1; }
	@tail -n 1 $$(@D)/equivalence.log
	touch $$@
endef

comma = ,
space = $(empty) $(empty)
# the port may stand anywhere in the header, also last with its comma on the line above
scan_port_edits = -e 's/^(module\s+\w+\s*\([^;]*?)\bscan_out\s*,\s*/$$1/s; s/^(module\s+\w+\s*\([^;]*?),\s*scan_out\s*\)/$$1)/s; s/^(\s*)output(\s*\[[0-9:]*\])?\s*scan_out;/$$1wire$$2 scan_out;/m'

$(eval $(call equiv_stage,xpc_tile,equiv,synth/xpc_tile.v,))
$(eval $(call equiv_stage,xpc_top,equiv,synth/xpc_top.v,))
$(eval $(call equiv_stage,xpc_tile,equiv_placed,place/xpc_tile.v,scan))

.PHONY: equivalence eqcheck-tile eqcheck-top eqcheck-tile-placed
equivalence: eqcheck-tile eqcheck-top
eqcheck-tile: $(BUILD)/xpc_tile/equiv/pass
eqcheck-top: $(BUILD)/xpc_top/equiv/pass
eqcheck-tile-placed: $(BUILD)/xpc_tile/equiv_placed/pass

# tool-neutral name for CI
.PHONY: equivalence-tile-placed
equivalence-tile-placed: eqcheck-tile-placed

# A change for the spares of a routed layout, synthesized onto their kinds.
# $(1) top module, $(2) source, $(3) output folder, $(4) cell kinds, $(5)
# constraints
eco_delta_command = $(SYNTH) tools/eco_delta.tcl top $(1) rtl "$(2)" out $(3) sdc $(5) \
	cell_libs "$(foreach lib,$(SYNTH_LIBS),$(if $(findstring _RVT_SS_,$(lib)),$(lib)))" kinds "$(4)"
