# Release 1.3, the base: the 1.25 GHz grade laid out afresh with spare cells
include = "signoff/xpc_top_fast.limits.toml"
design = "designs/xpc_top_fast.json"
patience = 4

[files]
synth = "build/fast/xpc_top/synth/xpc_top.v"
def = "build/spare/xpc_top/final/xpc_top.def"
gds = "build/spare/xpc_top/final/xpc_top.gds"

# cycle rebuild of slots and log records around steps of the emulated cycle
[[extra_bench]]
top = "xpc_cycle_rebuild_tb"
files = ["tb/xpc_cycle_rebuild_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

[[mode]]
name = "func"
sdc = ["constraints/fast/xpc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fast/xpc_top.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/fast/xpc_top.capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/fast/xpc_top.bist.sdc"]

[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "xpc_tile"
lef = "build/spare/xpc_tile/views/xpc_tile.lef"
gds = "build/spare/xpc_tile/final/xpc_tile.gds"
lib = { slow = "build/spare/xpc_tile/views/xpc_tile_slow.lib", typical = "build/spare/xpc_tile/views/xpc_tile_typical.lib", fast = "build/spare/xpc_tile/views/xpc_tile_fast.lib" }
report = "build/signoff/xpc_tile_spare/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched on the placed database"
[[timing.port]]
name = "instr_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "xalarm*"
modes = ["shift"]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# In capture the chains that end in the fabric domain reach no clocked
# register, and the scan outputs take the X-alarm outputs' budget.
[[timing.port]]
name = "scan_out*"
modes = ["capture"]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the slave takes a transfer on HTRANS[1] alone, since NONSEQ and SEQ are handled alike and IDLE and BUSY both mean no transfer, and CONTROL, its only writable register, has five bits"

# host crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request", "u_host.acknowledge"]
reason = "request and acknowledge of the host handshake, each through a two-stage synchronizer wrapper"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.write_data", "u_ahb.write", "u_ahb.register_select", "u_ahb.ts_region", "u_ahb.log_region", "u_ahb.address"]
reason = "the write data (bits 4 to 0, bit 4 added by release 1.1), write flag, register select, regions and address are held stable by the fabric side from the request until the acknowledge, and taken by the core side only on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_host.read_data", "u_host.read_error"]
reason = "held stable by the core side with the acknowledge, and taken by the fabric side only on its synchronized acknowledge"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.u_sync.stage1", "u_core_reset_host.u_sync.stage1"]
modes = ["func", "bist"]
reason = "asynchronous reset pin through the core and host-side synchronizer wrappers"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
to = ["u_fabric_reset.u_sync.stage1"]
modes = ["func", "bist"]
reason = "asynchronous reset pin through the fabric synchronizer wrapper"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["capture"]
reason = "in test mode the synchronizers are bypassed and the tester holds the core reset for the whole capture; the fabric reset has an input delay on fabric_clk in this mode and reaches only fabric-domain registers, whose clock stays gated off in capture"

# scan inputs outside shift
[[crossing]]
scheme = "static"
from = ["scan_in"]
reason = "scan_in carries data only in shift. In the other modes scan_en deselects every SI pin and the tester holds the pins."

