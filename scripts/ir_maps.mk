IR_MAP_BUILD = $(BUILD)/ir_maps

# sign-off folders of the power and drop runs of make signoff
IR_MAP_TILE_FUNC = $(BUILD)/signoff/xpc_tile
IR_MAP_TILE_SHIFT = $(BUILD)/signoff/xpc_tile-shift
IR_MAP_TOP_FUNC = $(BUILD)/signoff/xpc_top
IR_MAP_TOP_SHIFT = $(BUILD)/signoff/xpc_top-shift

IR_MAP_WORKLOAD_func = functional workload
IR_MAP_WORKLOAD_shift = shift workload at 300 MHz with random fill

# drop maps of one run, one for each supply net
# $(1) tile or top, $(2) func or shift, $(3) sign-off folder
define ir_map
.PHONY: ir-map-$(1)-$(2)
ir-map-$(1)-$(2):
	@test -d "$(3)" || { echo "$$@: FAIL, the sign-off folder $(3) is missing"; exit 1; }
	@mkdir -p $$(IR_MAP_BUILD)
	@rm -f $$(IR_MAP_BUILD)/xpc_$(1)_$(2)_*.png
	@python3 -B scripts/ir_map.py --signoff $(3) --workload "$$(IR_MAP_WORKLOAD_$(2))" \
		--output $$(IR_MAP_BUILD)/xpc_$(1)_$(2) || { echo "$$@: FAIL, no map from $(3)"; exit 1; }
endef

$(eval $(call ir_map,tile,func,$$(IR_MAP_TILE_FUNC)))
$(eval $(call ir_map,tile,shift,$$(IR_MAP_TILE_SHIFT)))
$(eval $(call ir_map,top,func,$$(IR_MAP_TOP_FUNC)))
$(eval $(call ir_map,top,shift,$$(IR_MAP_TOP_SHIFT)))

.PHONY: ir-maps
ir-maps: ir-map-tile-func ir-map-tile-shift ir-map-top-func ir-map-top-shift
