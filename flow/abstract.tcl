source flow/setup.tcl
load_stage place
load_timing

# trial views for the top, from the placed tile at the slow corner
# Every layer that the tile uses is closed over its whole area, so the top
# routes only M7 over it.
file mkdir $build/abstract
write_abstract_lef -bloat_occupied_layers $build/abstract/$level.lef
write_timing_model -library_name ${level}_slow $build/abstract/${level}_slow.lib
