# The metal-only ECO of release 1.3 keeps the base's tile.
source flow/settings/spare/xpc_tile.tcl
