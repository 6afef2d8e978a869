PLATFORM = asap7
DESIGN_NAME = xpc_top
TILE_NAME = xpc_tile
TOP_SDC = constraints/xpc_top.func.sdc constraints/xpc_top.shift.sdc constraints/xpc_top.capture.sdc constraints/xpc_top.bist.sdc
TILE_SDC = constraints/xpc_tile.func.sdc constraints/xpc_tile.shift.sdc constraints/xpc_tile.capture.sdc
