include = "signoff/xpc_top_fast.limits.toml"
name = "xpc_top_metal-shift"
design = "designs/xpc_top_metal.json"
patience = 4

[files]
def = "build/metal/xpc_top/final/xpc_top.def"

[[mode]]
name = "shift"
sdc = ["constraints/fast/xpc_top.shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram_256x64"

# each tile counts with the power of the tile's own shift run
[[macro]]
name = "xpc_tile"
lef = "build/spare/xpc_tile/views/xpc_tile.lef"
gds = "build/spare/xpc_tile/final/xpc_tile.gds"
lib = { slow = "build/spare/xpc_tile/views/xpc_tile_slow.lib", typical = "build/spare/xpc_tile/views/xpc_tile_typical.lib", fast = "build/spare/xpc_tile/views/xpc_tile_fast.lib" }
report = "build/signoff/xpc_tile_spare-shift/report.json"

# Power is taken over the shift run once every chain holds random fill. The
# core clock runs at the shift period there too, because the power check
# takes the clock period of the whole run.
# Here the power check took the tile's power from its Liberty view alone, so
# each tile counts with the 6.2673 mW that the tile's own shift run measured
# (signoff/xpc_tile_spare.shift_power.toml).
[power]
mode = "shift"
macro_mw.xpc_tile = 6.2673
workload = "test=shift +period_ns=3.33334"
from_ns = "shift_filled_ns"
to_ns = "shift_end_ns"
