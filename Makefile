FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD = build
THREADS = 4

.DELETE_ON_ERROR:
.PHONY: default FORCE
default: all

# levels
xpc_tile_RTL = $(sort $(wildcard rtl/common/*.v rtl/tile/*.v))
xpc_tile_SDC = constraints/xpc_tile.func.sdc
xpc_tile_CLOCKS = clk

# The top reads the tile's ports alone and keeps each copy as an instance.
# Its timing comes from the tile's slow view written by the layout flow.
xpc_top_RTL = $(sort $(wildcard rtl/common/*.v rtl/top/*.v)) rtl/tile/xpc_tile.v
xpc_top_SDC = constraints/xpc_top.func.sdc
xpc_top_CLOCKS = core_clk fabric_clk scan_clk0 scan_clk1 scan_clk2 scan_clk3
xpc_top_BOXES = xpc_tile
xpc_top_MACROS = fakeram7_2048x39 fakeram_256x64
xpc_top_INSTANCES = $(foreach copy,0 1 2 3 4 5 6 7,u_tile$(copy) xpc_tile)
# the top times the tiles by their final slow view
xpc_top_BOX_LIBS = build/xpc_tile/views/xpc_tile_slow.lib

# Content stamps. A stage's stamp holds its command and the digests of its
# inputs and is rewritten only when these change, so that a stage runs again
# when the content of an input changes and never on its date alone. The new
# stamp is written under the shell's process id, because the sign-off run's
# makes side by side check the same stamps.
stamp = @mkdir -p $(@D) && { printf '%s\n' '$(subst ','\'',$(2))' && sha256sum $(1); } > $@.new.$$$$ && \
	if cmp -s $@.new.$$$$ $@; then rm -f $@.new.$$$$; else mv -f $@.new.$$$$ $@; fi

# synthesis and equivalence
include tools/tools.mk

.PHONY: synth synth-tile synth-top
synth-tile: $(BUILD)/xpc_tile/synth/xpc_tile.v
synth-top: $(BUILD)/xpc_top/synth/xpc_top.v
synth: synth-tile synth-top

# Layout stages come from flow/flow.mk, which adds its final targets to
# FLOW_TARGETS. Without it the stage targets fail.
FLOW_TARGETS = place-tile place-top
ifneq ($(wildcard flow/flow.mk),)
include flow/flow.mk
else
.PHONY: floorplan-tile floorplan-top place-tile place-top
floorplan-tile floorplan-top place-tile place-top:
	@echo "$@: flow/flow.mk is missing"
	@false
endif

.PHONY: all
all: synth equivalence $(FLOW_TARGETS)
include scripts/checks.mk
include eco/eco.mk
include flow/fast.mk
include flow/spare.mk
include eco/metal/metal.mk

# sign-off
# Every level is built to GDS and judged by the sign-off command, each in
# every mode, then the shift workload's power and drop and the project's own
# checks run. Release 1.3, the base with spare cells and the metal-only ECO
# on its top, is judged in full. The releases before it are rebuilt and, with
# SIGNOFF_RELEASED=digests, judged by their final DEF digests alone, which
# their release runs signed off; SIGNOFF_RELEASED=full judges them in full as
# well. The steps run in groups, each group side by side with its logs in
# SIGNOFF_LOGS, which are printed when the group has ended. The tiles go
# first, since the tops' runs read their verdicts and shift power, and the
# netlist runs with the layout's delays of release 1.3 run beside all the
# groups. Every step
# runs, and the target fails if any of them failed. SIGNOFF_FLAGS may add
# --record or --release to the full runs. The hand-off views and the drop
# maps are made from the same runs.
SIGNOFF_JOBS = 4
SIGNOFF_FLAGS =
SIGNOFF_RELEASED = digests
SIGNOFF_LOGS = $(BUILD)/signoff_logs
signoff_full = "signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)"
signoff_shift = "signoff run signoff/$(1).shift_power.toml --only power,ir -j $(SIGNOFF_JOBS)"
signoff_released = $(if $(filter full,$(SIGNOFF_RELEASED)),$(1))
signoff_tiles = \
	$(call signoff_released,$(call signoff_full,xpc_tile) $(call signoff_full,xpc_tile_fast)) \
	$(call signoff_full,xpc_tile_spare)
# the netlist runs with the layout's delays, beside all the groups
signoff_long = \
	"$(MAKE) -k sdf-checks-spare" \
	"$(MAKE) -k sdf-checks-metal"
signoff_tile_shift = \
	$(call signoff_released,$(call signoff_shift,xpc_tile) $(call signoff_shift,xpc_tile_fast)) \
	$(call signoff_shift,xpc_tile_spare)
signoff_tops = \
	$(call signoff_released,$(call signoff_full,xpc_top) $(call signoff_full,xpc_top_eco) $(call signoff_full,xpc_top_fast) \
		"$(MAKE) -k checks check-floorplan-tile check-floorplan-top" "$(MAKE) checks-eco" "$(MAKE) -k checks-fast check-floorplan-fast") \
	$(call signoff_full,xpc_top_spare) \
	$(call signoff_full,xpc_top_metal) \
	"$(MAKE) -k checks-spare check-floorplan-spare" \
	"$(MAKE) -k checks-metal"
signoff_after = \
	$(call signoff_released,$(call signoff_shift,xpc_top) $(call signoff_shift,xpc_top_eco) $(call signoff_shift,xpc_top_fast)) \
	$(call signoff_shift,xpc_top_spare) \
	$(call signoff_shift,xpc_top_metal) \
	"$(MAKE) check-release-digests"
signoff_views = \
	"$(MAKE) $(call signoff_released,ir-maps ir-maps-eco ir-maps-fast) ir-maps-spare ir-maps-metal" \
	"$(MAKE) handoff handoff-compare"

# A group's steps start side by side and the group ends when they have.
# $(1) group name, $(2) its steps
signoff_start = number=0; pids=""; for step in $(2); do number=$$((number + 1)); \
		{ sh -c "$$step" > $(SIGNOFF_LOGS)/$(1)_$$number.log 2>&1; echo $$? > $(SIGNOFF_LOGS)/$(1)_$$number.status; } & \
		pids="$$pids $$!"; done
signoff_end = wait $$pids; \
	number=0; for step in $(2); do number=$$((number + 1)); echo "=== $$step"; cat $(SIGNOFF_LOGS)/$(1)_$$number.log; \
		[ "$$(cat $(SIGNOFF_LOGS)/$(1)_$$number.status)" = 0 ] || failed=$$((failed + 1)); done
signoff_group = $(call signoff_start,$(1),$(2)); $(call signoff_end,$(1),$(2))

.PHONY: signoff
signoff: gds-tile views-tile gds-top gds-eco gds-fast gds-spare gds-metal
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS); failed=0; \
	$(call signoff_start,long,$(signoff_long)); long_pids=$$pids; \
	$(call signoff_group,tiles,$(signoff_tiles)); \
	$(call signoff_group,tile_shift,$(signoff_tile_shift)); \
	$(call signoff_group,tops,$(signoff_tops)); \
	$(call signoff_group,after,$(signoff_after)); \
	pids=$$long_pids; $(call signoff_end,long,$(signoff_long)); \
	for step in $(signoff_views); do echo "=== $$step"; sh -c "$$step" || failed=$$((failed + 1)); done; \
	if [ $$failed -gt 0 ]; then echo "signoff: $$failed step(s) failed"; exit 1; fi; echo "signoff: every step passed"

# The final DEFs of release 1.0's tile and top, of release 1.1's ECO and of
# release 1.2's tile and top, as their release runs made them
# (runs/release.rst, runs/release_1_1.rst, runs/release_1_2.rst).
RELEASE_DIGESTS = \
	$(BUILD)/xpc_tile/final/xpc_tile.def:c8162c1c4e20c5eb861060f69abc3992189a93d75f6d8b0e334c86d16c5f75be \
	$(BUILD)/xpc_top/final/xpc_top.def:f9e4381c656854abdbdf8dd58294b1daeb28c69aeb880aa4f58c63d26d4a5384 \
	$(BUILD)/eco/xpc_top/final/xpc_top.def:512bda39cf7e12b7ad1c81a77307abcd1354fd915c091ae48e041f5da2ff7fbc \
	$(BUILD)/fast/xpc_tile/final/xpc_tile.def:2f579889f2838fd8f3fdb79e446fc3142468056c6230be8e8001b135413a29cc \
	$(BUILD)/fast/xpc_top/final/xpc_top.def:e138e7a4621c904c1f9cdbb9cb8b67043f01d879952291c9d40dfa1c0d785b66

.PHONY: check-release-digests
check-release-digests:
	@failed=0; for pair in $(RELEASE_DIGESTS); do file=$${pair%%:*}; digest=$${pair##*:}; \
		found=$$(sha256sum < $$file 2>/dev/null | cut -c1-64); \
		if [ "$$found" = "$$digest" ]; then echo "$$file: $$digest"; \
		else echo "$$file: $${found:-missing}, release run $$digest"; failed=1; fi; done; \
	if [ $$failed = 1 ]; then echo "check-release-digests: FAIL"; exit 1; fi; echo "check-release-digests: PASS"
