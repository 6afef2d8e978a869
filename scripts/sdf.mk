# scan shift and BIST on the final netlists with the delays of the layout
SDF_BUILD = $(CHECK_BUILD)/sdf
SDF_CORNERS = slow fast
# late delays at the slow corner, early ones at the fast corner
SDF_DELAYS_slow = max
SDF_DELAYS_fast = min
SDF_LEVELS = xpc_tile xpc_top
SDF_NETLISTS = $(xpc_tile_CHECK_NETLIST) $(xpc_top_CHECK_NETLIST)
SDF_LOCK = $(SDF_BUILD)/simulation.lock

# The first stage of each two-stage synchronizer samples the other clock at
# any phase, which static timing cuts, so its violations are waived. Each run
# lists them by instance and check in waivers.rpt beside violations.rpt.
SDF_ASYNC_STAGES = sync[.]stage1[$$]
SDF_ASYNC_REASON = first stage of a two-stage synchronizer that samples an asynchronous or other-clock input at any phase; \
	static timing cuts the crossing and the second stage resolves it

# SDF_EXTRA names an SDF file that is read after the layout's, such as a case
# under tests/cases.
SDF_EXTRA =

# Each level and corner is written in a session of its own from the final
# database and the SPEF of that corner. The layout's files are digested in
# the stamp but are no prerequisites, so that no layout stage is started.
# SDF_SETTINGS names the folder of another build's settings under
# flow/settings, and SDF_CONSTRAINTS that of its constraints.
SDF_SETTINGS =
SDF_CONSTRAINTS = constraints
sdf_inputs = $(BUILD)/$(1)/final/$(1).odb $(BUILD)/$(1)/final/$(1)_$(2).spef scripts/write_sdf.tcl flow/corners.tcl \
	flow/settings/$(SDF_SETTINGS)$(1).tcl $(wildcard $(SDF_CONSTRAINTS)/$(1).*.sdc) /opt/signoff/sdc.tcl \
	$(if $(filter xpc_top,$(1)),$(BUILD)/xpc_tile/views/xpc_tile_$(2).lib)

define sdf_file
$(SDF_BUILD)/$(1)_$(2).sha: FORCE
	$$(call require,$$@,$$(call sdf_inputs,$(1),$(2)))
	$$(call stamp,$$(call sdf_inputs,$(1),$(2)),sdf $(1) $(2) $$(PNR_VERSION))

$(SDF_BUILD)/$(1)_$(2).sdf: $(SDF_BUILD)/$(1)_$(2).sha
	@test -n "$$(PNR)" || { echo "$$@: FAIL, no router command without flow/flow.mk"; exit 1; }
	LEVEL=$(SDF_SETTINGS)$(1) CORNERS=$(2) SDF_DATABASE=$(BUILD)/$(1)/final/$(1).odb SDF_SPEF=$(BUILD)/$(1)/final/$(1)_$(2).spef \
		SDF_OUTPUT=$$@ $$(PNR) scripts/write_sdf.tcl > $(SDF_BUILD)/$(1)_$(2).log 2>&1 || \
		{ tail -n 20 $(SDF_BUILD)/$(1)_$(2).log; false; }
endef

$(foreach level,$(SDF_LEVELS),$(foreach corner,$(SDF_CORNERS),$(eval $(call sdf_file,$(level),$(corner)))))

# The top's file gets the tile's rows under each copy, and each wire that
# meets a tile pin is joined to the tile's wire behind that pin.
$(SDF_BUILD)/xpc_top_joined_%.sdf: $(SDF_BUILD)/xpc_top_%.sdf $(SDF_BUILD)/xpc_tile_%.sdf scripts/join_sdf.py
	python3 -B scripts/join_sdf.py --top $< --block xpc_tile=$(word 2,$^) --output $@ > $(@:.sdf=.log) 2>&1 || \
		{ cat $(@:.sdf=.log); false; }

.PHONY: sdf-top
sdf-top: $(foreach corner,$(SDF_CORNERS),$(SDF_BUILD)/xpc_top_joined_$(corner).sdf)

# One simulation runs at a time, under a lock, also under make -j.
# $(1) check, $(2) verdict word, $(3) folder, $(4) testbench, $(5) seed, $(6) corner
sdf_scopes = $(1).dut=$(SDF_BUILD)/xpc_top_joined_$(2).sdf $(if $(SDF_EXTRA),$(1).dut=$(SDF_EXTRA))

define sdf_simulation
@rm -f $(3)/annotation.log $(3)/waivers.rpt
@scripts/verdict.sh $(1) $(2) $(3)/simulation.log "$(6) corner, from $(strip $(SDF_NETLISTS))$(if $(SDF_EXTRA), with $(SDF_EXTRA))" \
	flock $(SDF_LOCK) $(call check_sim_sdf,$(3)/files.f,$(4),$(5),$(SDF_DELAYS_$(6)),$(call sdf_scopes,$(4),$(6)),$(3)/violations.rpt,$(xpc_top_MACROS))
@scripts/verdict.sh $(1) sdf $(3)/annotation.log "" $(call sdf_summary,$(3)/simulation.log,$(3)/violations.rpt,$(SDF_ASYNC_STAGES),$(3)/waivers.rpt,$(SDF_ASYNC_REASON))
endef

# The scan run repeats check-scan-top, whose chain lengths it must find, and
# the BIST run repeats check-bist-top.
define sdf_checks
.PHONY: check-scan-top-sdf-$(1) check-bist-top-sdf-$(1)
check-scan-top-sdf-$(1): check-scan-top $(SDF_BUILD)/xpc_top_joined_$(1).sdf
	$$(call require,$$@,$$(SDF_NETLISTS) $$(SCAN_TOP_LENGTHS) $$(CHECK_LIBS) $$(SDF_EXTRA))
	@mkdir -p $(SDF_BUILD)/scan_$(1)
	@python3 -B scripts/cell_models.py --output $(SDF_BUILD)/scan_$(1)/cells.v $$(addprefix --netlist ,$$(SDF_NETLISTS)) \
		$$(addprefix --liberty ,$$(CHECK_LIBS)) > $(SDF_BUILD)/scan_$(1)/models.log 2>&1 || \
		{ cat $(SDF_BUILD)/scan_$(1)/models.log; echo "$$@: FAIL, no cell models"; exit 1; }
	@printf '%s\n' +define+XPC_TOP +expect_lengths=$$(SCAN_TOP_LENGTHS) $(SDF_BUILD)/scan_$(1)/cells.v $$(SDF_NETLISTS) \
		scripts/scan_shift_tb.sv > $(SDF_BUILD)/scan_$(1)/files.f
	$$(call sdf_simulation,$$@,scan,$(SDF_BUILD)/scan_$(1),scan_shift_tb,1,$(1))

check-bist-top-sdf-$(1): $(SDF_BUILD)/xpc_top_joined_$(1).sdf
	$$(call require,$$@,$$(SDF_NETLISTS) $$(BIST_MODELS) $$(CHECK_LIBS) $$(SDF_EXTRA))
	@mkdir -p $(SDF_BUILD)/bist_$(1)
	@python3 -B scripts/cell_models.py --output $(SDF_BUILD)/bist_$(1)/cells.v \
		$$(addprefix --netlist ,$$(SDF_NETLISTS) $$(BIST_MODELS)) $$(addprefix --liberty ,$$(CHECK_LIBS)) \
		> $(SDF_BUILD)/bist_$(1)/models.log 2>&1 || \
		{ cat $(SDF_BUILD)/bist_$(1)/models.log; echo "$$@: FAIL, no cell models"; exit 1; }
	@printf '%s\n' $$(BIST_DEFINES) $(SDF_BUILD)/bist_$(1)/cells.v $$(BIST_MODELS) $$(SDF_NETLISTS) scripts/bist_netlist_tb.sv \
		> $(SDF_BUILD)/bist_$(1)/files.f
	$$(call sdf_simulation,$$@,bist,$(SDF_BUILD)/bist_$(1),bist_netlist_tb,$$(BIST_SEED),$(1))
endef

$(foreach corner,$(SDF_CORNERS),$(eval $(call sdf_checks,$(corner))))

.PHONY: check-sdf
check-sdf: $(foreach corner,$(SDF_CORNERS),check-scan-top-sdf-$(corner) check-bist-top-sdf-$(corner))
