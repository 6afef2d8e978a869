# hand-off views
# The flow's files are digested in the stamps but are no prerequisites, so
# that the hand-off works from the final databases as they stand and never
# starts a layout stage.
HANDOFF = $(BUILD)/handoff
HANDOFF_WORK = $(BUILD)/handoff_work
HANDOFF_LEVELS = xpc_tile xpc_top
HANDOFF_CORNERS = slow typical fast
# the level whose settings the top's sessions load, and the folder of its
# constraints
HANDOFF_TOP_LEVEL = xpc_top
HANDOFF_CONSTRAINTS = constraints

# The constraints keep their source line for the sign-off command's port
# budget helper, which is installed with that command and not handed over.
handoff_sdc = $(notdir $(wildcard $(HANDOFF_CONSTRAINTS)/$(1).*.sdc))
handoff_files = $(1).gds $(1).lef $(1).v $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) $(call handoff_sdc,$(1))
HANDOFF_FILES = $(addprefix $(HANDOFF)/,$(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level))))

handoff_plain = cat

# A copy runs again when its source changes. A view that another stage wrote
# must come from the current content of its own inputs, so each STAMP:FILE
# pair names a stage's stamp that must hold the current digest of the file.
# The digest alone is compared, because a folder that reaches a stage through
# a link, as the ECO's does, names the file by another path.
# $(1) file in the hand-off folder, $(2) its source, $(3) the variable that
# names the command that writes it, $(4) STAMP:FILE pairs
define handoff_copy
$(HANDOFF_WORK)/$(1).sha: FORCE
	@$(foreach pair,$(4),grep -q "^$$$$(sha256sum < $(lastword $(subst :, ,$(pair))) | cut -c1-64)  " $(firstword $(subst :, ,$(pair))) || \
		{ echo "$(1): $(firstword $(subst :, ,$(pair))) does not hold the current $(lastword $(subst :, ,$(pair))), so that stage must run again"; false; } && ) true
	$$(call stamp,$(2),$$($(3)))

$(HANDOFF)/$(1): $(HANDOFF_WORK)/$(1).sha
	mkdir -p $$(@D) && $$($(3)) $(2) > $$@
endef

# tile, whose views stage writes the abstract and the timing views
TILE_VIEW_INPUTS = $(TILE_BUILD)/final/xpc_tile.odb $(wildcard $(HANDOFF_CONSTRAINTS)/xpc_tile.*.sdc)
$(eval $(call handoff_copy,xpc_tile.gds,$(TILE_BUILD)/final/xpc_tile.gds,handoff_plain,$(TILE_BUILD)/final/gds.sha:$(TILE_BUILD)/final/xpc_tile.def))
$(eval $(call handoff_copy,xpc_tile.lef,$(TILE_BUILD)/views/xpc_tile.lef,handoff_plain,$(addprefix $(TILE_BUILD)/views/slow.sha:,$(TILE_VIEW_INPUTS))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_copy,xpc_tile_$(corner).lib,$(TILE_BUILD)/views/xpc_tile_$(corner).lib,handoff_plain,$(addprefix $(TILE_BUILD)/views/$(corner).sha:,$(TILE_VIEW_INPUTS)))))

# top, whose GDS has the tiles merged
$(eval $(call handoff_copy,xpc_top.gds,$(TOP_BUILD)/final/xpc_top.gds,handoff_plain,$(addprefix $(TOP_BUILD)/final/gds.sha:,$(TOP_BUILD)/final/xpc_top.def $(TILE_BUILD)/final/xpc_tile.gds $(TILE_BUILD)/views/xpc_tile.lef)))

# netlists and constraints of both levels
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_copy,$(level).v,$(BUILD)/$(level)/final/$(level).v,handoff_plain)))
$(foreach level,$(HANDOFF_LEVELS),$(foreach file,$(call handoff_sdc,$(level)),$(eval $(call handoff_copy,$(file),$(HANDOFF_CONSTRAINTS)/$(file),handoff_plain))))

# parasitics
# A final stage run on a dirty route writes no SPEF, so a corner without one
# is extracted here from the final database. HANDOFF_EXTRACT may name more
# (LEVEL_CORNER) to extract again.
HANDOFF_EXTRACT =
handoff_extracted = $(sort $(HANDOFF_EXTRACT) $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS), \
	$(if $(wildcard $(BUILD)/$(level)/final/$(level)_$(corner).spef),,$(level)_$(corner)))))

define handoff_extract
$(HANDOFF_WORK)/$(1)_$(2).spef.sha: FORCE
	$$(call stamp,flow/handoff_extract.tcl flow/setup.tcl flow/settings/$(1).tcl $(BUILD)/$(1)/final/$(1).odb,extract $$(PNR_VERSION) threads $$(PNR_THREADS))

$(HANDOFF)/$(1)_$(2).spef: $(HANDOFF_WORK)/$(1)_$(2).spef.sha
	mkdir -p $$(@D) && SPEF=$$@ LEVEL=$(1) $$(PNR) flow/handoff_extract.tcl > $(HANDOFF_WORK)/$(1)_$(2).spef.log 2>&1 || { tail -n 40 $(HANDOFF_WORK)/$(1)_$(2).spef.log; false; }
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(if $(filter $(level)_$(corner),$(handoff_extracted)), \
	$(eval $(call handoff_extract,$(level),$(corner))), \
	$(eval $(call handoff_copy,$(level)_$(corner).spef,$(BUILD)/$(level)/final/$(level)_$(corner).spef,handoff_plain)))))

# the top's abstract and timing views, each corner in a session of its own,
# from constraints without the driving cell
# The top's final database must have been built on the tile's views that
# these sessions read.
HANDOFF_VIEW_SDC = $(patsubst $(HANDOFF_CONSTRAINTS)/%,$(HANDOFF_WORK)/sdc/%,$(wildcard $(HANDOFF_CONSTRAINTS)/xpc_top.*.sdc))

$(HANDOFF_WORK)/sdc/%.sdc: $(HANDOFF_CONSTRAINTS)/%.sdc
	mkdir -p $(@D) && sed -e '/set_driving_cell/d' $< > $@

define handoff_view
$(HANDOFF_WORK)/xpc_top_$(1).lib.sha: FORCE $(HANDOFF_VIEW_SDC) $(HANDOFF)/xpc_top_$(1).spef
	@$(foreach view,$(TILE_VIEWS),grep -q "^$$$$(sha256sum < $(view) | cut -c1-64)  " $(TOP_BUILD)/final/inputs.sha || \
		{ echo "xpc_top_$(1).lib: the top's final database was built on another $(view)"; false; } && ) true
	$$(call stamp,flow/handoff.tcl $(TOP_TIMING) $(TOP_BUILD)/final/xpc_top.odb $(HANDOFF_VIEW_SDC) $(HANDOFF)/xpc_top_$(1).spef,handoff views $(1) $$(PNR_VERSION) threads $$(PNR_THREADS))

$(HANDOFF)/xpc_top_$(1).lib: $(HANDOFF_WORK)/xpc_top_$(1).lib.sha
	mkdir -p $$(@D) && CORNERS=$(1) LEVEL=$(HANDOFF_TOP_LEVEL) HANDOFF=$(HANDOFF) VIEW_SDC=$(HANDOFF_WORK)/sdc SPEF=$(HANDOFF)/xpc_top_$(1).spef \
		$$(PNR) flow/handoff.tcl > $(HANDOFF_WORK)/xpc_top_$(1).log 2>&1 || { tail -n 40 $(HANDOFF_WORK)/xpc_top_$(1).log; false; }
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view,$(corner))))

# the abstract comes from the run of the slow view
$(HANDOFF)/xpc_top.lef: $(HANDOFF)/xpc_top_slow.lib ;

# manifest
$(HANDOFF)/MANIFEST.sha256: $(HANDOFF_FILES)
	cd $(HANDOFF) && { echo "# sha256 of the hand-off views, generated by make handoff (flow/handoff.mk)"; \
		sha256sum $(notdir $(HANDOFF_FILES)); } > MANIFEST.sha256.new && mv -f MANIFEST.sha256.new MANIFEST.sha256

.PHONY: handoff
handoff: $(HANDOFF)/MANIFEST.sha256

# the top's timing views against its own timing, a session for each corner
# and mode
HANDOFF_COMPARE = $(HANDOFF_WORK)/compare
HANDOFF_COMPARE_MODES = func shift

define handoff_compare
$(HANDOFF_COMPARE)/$(1)_$(2).sha: FORCE $(HANDOFF_VIEW_SDC) $(HANDOFF)/xpc_top_$(1).lib $(HANDOFF)/xpc_top_$(1).spef
	$$(call stamp,flow/handoff_compare.tcl $(TOP_TIMING) $(TOP_BUILD)/final/xpc_top.odb $(HANDOFF_VIEW_SDC) \
		$(HANDOFF)/xpc_top_$(1).lib $(HANDOFF)/xpc_top_$(1).spef,compare $(1) $(2) $$(PNR_VERSION) threads $$(PNR_THREADS))

$(HANDOFF_COMPARE)/$(1)_$(2).txt: $(HANDOFF_COMPARE)/$(1)_$(2).sha
	CORNERS=$(1) MODE=$(2) LEVEL=$(HANDOFF_TOP_LEVEL) LIBRARY=$(HANDOFF)/xpc_top_$(1).lib SPEF=$(HANDOFF)/xpc_top_$(1).spef \
		VIEW_SDC=$(HANDOFF_WORK)/sdc REPORTS=$(HANDOFF_COMPARE)/$(1)_$(2).rpt TABLE=$$@ \
		$$(PNR) flow/handoff_compare.tcl > $(HANDOFF_COMPARE)/$(1)_$(2).log 2>&1 || { tail -n 40 $(HANDOFF_COMPARE)/$(1)_$(2).log; false; }
endef
$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_COMPARE_MODES),$(eval $(call handoff_compare,$(corner),$(mode)))))

HANDOFF_TABLES = $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_COMPARE_MODES),$(HANDOFF_COMPARE)/$(corner)_$(mode).txt))

.PHONY: handoff-compare
handoff-compare: $(HANDOFF_TABLES)
	@for table in $(HANDOFF_TABLES); do echo "== $$table"; cat $$table; done
