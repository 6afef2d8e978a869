include tools/fourstate.mk

CHECK_BUILD = $(BUILD)/checks

# limits of the specification
SLVT_SHARE_MAX = 28
HOLD_AREA_MAX = 8
CHAIN_SPREAD_MAX = 5
xpc_tile_CHAINS = 4
xpc_top_CHAINS = 32

# kit views
CHECK_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(xpc_top_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
CHECK_LIBS = $(foreach vt,RVT LVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
	$(foreach macro,$(xpc_top_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Each level is checked at its latest stage that has the file, a netlist or a
# DEF, unless CHECK_STAGE_<level> names one. Any input can be given on the
# command line instead, such as a case under tests/cases.
latest_stage = $(or $(CHECK_STAGE_$(1)),$(firstword $(foreach stage,final eco route cts place,$(if $(wildcard $(BUILD)/$(1)/$(stage)/$(1).$(2)),$(stage))) place))
xpc_tile_CHECK_NETLIST = $(BUILD)/xpc_tile/$(call latest_stage,xpc_tile,v)/xpc_tile.v
xpc_top_CHECK_NETLIST = $(BUILD)/xpc_top/$(call latest_stage,xpc_top,v)/xpc_top.v
xpc_tile_CHECK_DEF = $(BUILD)/xpc_tile/$(call latest_stage,xpc_tile,def)/xpc_tile.def
xpc_top_CHECK_DEF = $(BUILD)/xpc_top/$(call latest_stage,xpc_top,def)/xpc_top.def

require = @for file in $(2); do test -f $$file || { echo "$(1): FAIL, $$file is missing"; exit 1; }; done

.PHONY: checks
checks: check-scan-tile check-scan-top check-bist-top check-flat-timing check-fourstate check-fourstate-netlist check-cells-tile check-cells-top check-chains-tile check-chains-top

# scan shift simulation
# $(1) level, $(2) netlists, $(3) defines
define scan_check
.PHONY: check-scan-$(1)
check-scan-$(1):
	$$(call require,$$@,$(2) $$(CHECK_LIBS))
	@mkdir -p $$(CHECK_BUILD)/scan_$(1)
	@python3 -B scripts/cell_models.py --output $$(CHECK_BUILD)/scan_$(1)/cells.v $$(addprefix --netlist ,$(2)) \
		$$(addprefix --liberty ,$$(CHECK_LIBS)) > $$(CHECK_BUILD)/scan_$(1)/models.log 2>&1 || \
		{ cat $$(CHECK_BUILD)/scan_$(1)/models.log; echo "$$@: FAIL, no cell models"; exit 1; }
	@printf '%s\n' $(3) $$(CHECK_BUILD)/scan_$(1)/cells.v $(2) scripts/scan_shift_tb.sv > $$(CHECK_BUILD)/scan_$(1)/files.f
	@scripts/verdict.sh $$@ scan $$(CHECK_BUILD)/scan_$(1)/simulation.log "from $(strip $(2))" \
		$$(call check_sim_gates,$$(CHECK_BUILD)/scan_$(1)/files.f,scan_shift_tb,1)
endef

$(eval $(call scan_check,tile,$$(xpc_tile_CHECK_NETLIST),))
# the top keeps its chain lengths for the runs with delays
SCAN_TOP_LENGTHS = $(CHECK_BUILD)/scan_top/chain_lengths.txt
$(eval $(call scan_check,top,$$(xpc_tile_CHECK_NETLIST) $$(xpc_top_CHECK_NETLIST),+define+XPC_TOP +record_lengths=$$(SCAN_TOP_LENGTHS)))

# four-state run from reset on the RTL
# FOURSTATE_PATCH names a patch that is applied to the copy of the RTL.
FOURSTATE_RTL = $(sort $(xpc_tile_RTL) $(xpc_top_RTL))
FOURSTATE_MODELS = tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeram7_2048x39.v tb/models/fakeram_256x64.v
FOURSTATE_PATCH =
FOURSTATE_SEED = 1

.PHONY: check-fourstate
check-fourstate:
	$(call require,$@,$(FOURSTATE_RTL) $(FOURSTATE_MODELS) $(FOURSTATE_PATCH))
	@rm -rf $(CHECK_BUILD)/fourstate
	@mkdir -p $(CHECK_BUILD)/fourstate
	@cp --parents $(FOURSTATE_RTL) $(CHECK_BUILD)/fourstate/
	@if [ -n "$(FOURSTATE_PATCH)" ]; then \
		patch -s -p1 -d $(CHECK_BUILD)/fourstate < "$(FOURSTATE_PATCH)" || \
		{ echo "$@: FAIL, $(FOURSTATE_PATCH) does not apply"; exit 1; }; fi
	@printf '%s\n' $(addprefix $(CHECK_BUILD)/fourstate/,$(FOURSTATE_RTL)) $(FOURSTATE_MODELS) scripts/fourstate_tb.sv \
		> $(CHECK_BUILD)/fourstate/files.f
	@scripts/verdict.sh $@ fourstate $(CHECK_BUILD)/fourstate/simulation.log "$(if $(FOURSTATE_PATCH),RTL with $(FOURSTATE_PATCH))" \
		$(call check_sim_rtl,$(CHECK_BUILD)/fourstate/files.f,fourstate_tb,$(FOURSTATE_SEED))

# four-state run from reset on the netlists, with the bench's SRAM models
FOURSTATE_NETLIST_DIR = $(CHECK_BUILD)/fourstate_netlist
FOURSTATE_NETLISTS = $(xpc_tile_CHECK_NETLIST) $(xpc_top_CHECK_NETLIST)
FOURSTATE_SRAMS = tb/models/fakeram7_2048x39.v tb/models/fakeram_256x64.v

.PHONY: check-fourstate-netlist
check-fourstate-netlist:
	$(call require,$@,$(FOURSTATE_NETLISTS) $(FOURSTATE_SRAMS) $(CHECK_LIBS))
	@mkdir -p $(FOURSTATE_NETLIST_DIR)
	@python3 -B scripts/cell_models.py --output $(FOURSTATE_NETLIST_DIR)/cells.v \
		$(addprefix --netlist ,$(FOURSTATE_NETLISTS) $(FOURSTATE_SRAMS)) $(addprefix --liberty ,$(CHECK_LIBS)) \
		> $(FOURSTATE_NETLIST_DIR)/models.log 2>&1 || \
		{ cat $(FOURSTATE_NETLIST_DIR)/models.log; echo "$@: FAIL, no cell models"; exit 1; }
	@printf '%s\n' $(FOURSTATE_NETLIST_DIR)/cells.v $(FOURSTATE_SRAMS) $(FOURSTATE_NETLISTS) scripts/fourstate_tb.sv \
		> $(FOURSTATE_NETLIST_DIR)/files.f
	@scripts/verdict.sh $@ fourstate $(FOURSTATE_NETLIST_DIR)/simulation.log "from $(strip $(FOURSTATE_NETLISTS))" \
		$(call check_sim_gates,$(FOURSTATE_NETLIST_DIR)/files.f,fourstate_tb,$(FOURSTATE_SEED))

# SLVT and hold buffer shares
.PHONY: check-cells-tile check-cells-top
check-cells-tile:
	$(call require,$@,$(xpc_tile_CHECK_DEF) $(CHECK_LEFS))
	@scripts/verdict.sh $@ $@ $(CHECK_BUILD)/cells_tile.log "" python3 -B scripts/check_cells.py --name $@ \
		--def $(xpc_tile_CHECK_DEF) $(addprefix --lef ,$(CHECK_LEFS)) \
		--slvt-max $(SLVT_SHARE_MAX) --hold-max $(HOLD_AREA_MAX)

# the top counts its own cells and those of its eight tiles
check-cells-top:
	$(call require,$@,$(xpc_top_CHECK_DEF) $(xpc_tile_CHECK_DEF) $(CHECK_LEFS))
	@scripts/verdict.sh $@ $@ $(CHECK_BUILD)/cells_top.log "" python3 -B scripts/check_cells.py --name $@ \
		--def $(xpc_top_CHECK_DEF) --block xpc_tile=$(xpc_tile_CHECK_DEF) $(addprefix --lef ,$(CHECK_LEFS)) \
		--slvt-max $(SLVT_SHARE_MAX) --hold-max $(HOLD_AREA_MAX)

# chain count and balance
.PHONY: check-chains-tile check-chains-top
check-chains-tile:
	$(call require,$@,$(xpc_tile_CHECK_DEF) $(CHECK_LEFS))
	@scripts/verdict.sh $@ $@ $(CHECK_BUILD)/chains_tile.log "" python3 -B scripts/check_chains.py --name $@ \
		--def $(xpc_tile_CHECK_DEF) $(addprefix --lef ,$(CHECK_LEFS)) \
		--chains $(xpc_tile_CHAINS) --spread-max $(CHAIN_SPREAD_MAX)

check-chains-top:
	$(call require,$@,$(xpc_top_CHECK_DEF) $(xpc_tile_CHECK_DEF) $(CHECK_LEFS))
	@scripts/verdict.sh $@ $@ $(CHECK_BUILD)/chains_top.log "" python3 -B scripts/check_chains.py --name $@ \
		--def $(xpc_top_CHECK_DEF) $(addprefix --lef ,$(CHECK_LEFS)) --block xpc_tile=$(xpc_tile_CHECK_DEF) \
		--chains $(xpc_top_CHAINS) --spread-max $(CHAIN_SPREAD_MAX)

include scripts/bist.mk
include scripts/sdf.mk
include scripts/flat_timing.mk
include scripts/ir_maps.mk
