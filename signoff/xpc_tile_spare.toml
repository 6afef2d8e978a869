# Release 1.3, the base: the 1.25 GHz grade laid out afresh with spare cells
include = "signoff/xpc_tile_fast.limits.toml"
design = "designs/xpc_tile_fast.json"
patience = 2

[files]
synth = "build/fast/xpc_tile/synth/xpc_tile.v"
def = "build/spare/xpc_tile/final/xpc_tile.def"
gds = "build/spare/xpc_tile/final/xpc_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/fast/xpc_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fast/xpc_tile.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/fast/xpc_tile.capture.sdc"]

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile keeps the test-mode pin of the common scan interface; its clock selection and the SRAM bounds sit at the top, so no tile register reads it"

# the top's bench, which tests the tile where it stands, uses these macros
[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched on the placed database"

# tile budgets: the top keeps 400 ps of the period ahead of each input, 340 ps
# ahead of the reset pin and 444.4 ps behind each output
# (constraints/fast/xpc_tile.common.sdc)
[[timing.port]]
name = "in_*"
input_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.340]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "out_*"
output_ns = [0.0, 0.4444]
load_ff = 4

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 1.66667]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.91667]
load_ff = 4

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
