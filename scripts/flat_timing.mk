include tools/flat_timing.mk

FLAT_BUILD = $(CHECK_BUILD)/flat_timing
FLAT_MODES = func shift capture bist
FLAT_CORNERS = slow fast
FLAT_RUNS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)-$(corner)))

# Each level is read at its latest stage that has a slow SPEF, or at the one
# that CHECK_STAGE_<level> names, and its netlist comes from the same stage.
# In the names below % stands for the mode or the corner. FLAT_TOP_SPEF= (empty) times the top without its parasitics, and the
# verdict then says that the figures are an estimate.
spef_stage = $(or $(CHECK_STAGE_$(1)),$(firstword $(foreach stage,final eco route cts,$(if $(wildcard $(BUILD)/$(1)/$(stage)/$(1)_slow.spef),$(stage))) final))
FLAT_TILE_NETLIST = $(BUILD)/xpc_tile/$(call spef_stage,xpc_tile)/xpc_tile.v
FLAT_TILE_SPEF = $(BUILD)/xpc_tile/$(call spef_stage,xpc_tile)/xpc_tile_%.spef
FLAT_TOP_NETLIST = $(BUILD)/xpc_top/$(call spef_stage,xpc_top)/xpc_top.v
FLAT_TOP_SPEF = $(BUILD)/xpc_top/$(call spef_stage,xpc_top)/xpc_top_%.spef
FLAT_SDC = constraints/xpc_top.%.sdc

# One session runs at a time, under a lock, to keep to FLAT_THREADS also under
# make -j. A session that fails leaves its verdict and lets the others run, so
# that the aggregate target shows all eight before it fails.
define flat_session
.PHONY: flat-timing-session-$(1)-$(2) check-flat-timing-$(1)-$(2)
flat-timing-session-$(1)-$(2):
	@mkdir -p $$(FLAT_BUILD)
	@rm -f $$(FLAT_BUILD)/$(1)_$(2).verdict $$(FLAT_BUILD)/$(1)_$(2).paths.rpt
	@scripts/verdict.sh check-flat-timing-$(1)-$(2) flat_timing $$(FLAT_BUILD)/$(1)_$(2).log "" \
		env FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$$(subst %,$(1),$$(FLAT_SDC)) \
		FLAT_TILE_NETLIST=$$(FLAT_TILE_NETLIST) FLAT_TILE_SPEF=$$(subst %,$(2),$$(FLAT_TILE_SPEF)) \
		FLAT_TOP_NETLIST=$$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$$(subst %,$(2),$$(FLAT_TOP_SPEF)) \
		FLAT_PATHS_REPORT=$$(FLAT_BUILD)/$(1)_$(2).paths.rpt FLOW_HOME=$$(FLOW_HOME) \
		flock $$(FLAT_BUILD)/session.lock $$(STA) scripts/flat_timing.tcl > $$(FLAT_BUILD)/$(1)_$(2).verdict || true
	@cat $$(FLAT_BUILD)/$(1)_$(2).verdict

check-flat-timing-$(1)-$(2): flat-timing-session-$(1)-$(2)
	@tail -n 1 $$(FLAT_BUILD)/$(1)_$(2).verdict | grep -q ': PASS'
endef

$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_session,$(mode),$(corner)))))

.PHONY: check-flat-timing
check-flat-timing: $(addprefix flat-timing-session-,$(FLAT_RUNS))
	@failed=0; for run in $(subst -,_,$(FLAT_RUNS)); do \
		tail -n 1 $(FLAT_BUILD)/$$run.verdict | grep -q ': PASS' || failed=$$((failed + 1)); done; \
	if [ $$failed -gt 0 ]; then echo "check-flat-timing: FAIL, $$failed of $(words $(FLAT_RUNS)) sessions"; exit 1; fi; \
	echo "check-flat-timing: PASS, $(words $(FLAT_RUNS)) sessions"
