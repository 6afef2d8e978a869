# The metal-only ECO of release 1.3 works on the routed top of the base, whose
# settings it keeps, in a build folder of its own.
source flow/settings/spare/xpc_top.tcl

# the base's final database, and the layers on which the change is routed
set base_build build/spare/xpc_top
set eco_layers M2-M6
set eco_top_layer M6
