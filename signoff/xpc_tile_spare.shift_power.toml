include = "signoff/xpc_tile_fast.limits.toml"
name = "xpc_tile_spare-shift"
design = "designs/xpc_tile_fast.json"
patience = 2

[files]
def = "build/spare/xpc_tile/final/xpc_tile.def"

[[mode]]
name = "shift"
sdc = ["constraints/fast/xpc_tile.shift.sdc"]

# the top's bench, which tests the tile where it stands, uses these macros
[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram_256x64"

# Power is taken over the shift run once every chain holds random fill. The
# core clock runs at the shift period there too, because the power check
# takes the clock period of the whole run.
[power]
mode = "shift"
workload = "test=shift +period_ns=3.33334"
from_ns = "shift_filled_ns"
to_ns = "shift_end_ns"
