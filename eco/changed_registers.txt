# registers of the released design whose next state the counter clear changes
u_counters.u_core_cycles.*
u_counters.u_bundles.*
u_counters.taken_count*
u_counters.dropped_count*
u_counters.overflow_count*
u_counters.taken_carry
u_counters.dropped_carry
u_counters.overflow_carry
