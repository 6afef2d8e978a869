# delta input or output bit, base instance and pin, and "inverted" where the
# pin's net carries the complement of the bit
# A register output that the base routes above M4 is taken after an
# inverter or buffer that it drives, whose net stays on M1 to M4. Where none
# exists (clear_events[4] and is_ts) the change copies the register from its
# D net.
event_reset _25796_ Y inverted
dropped_last_n[0] u_counters.dropped_last[0]$_DFF_P_ QN
dropped_last_n[1] u_counters.dropped_last[1]$_DFF_P_ QN
dropped_last_n[2] u_counters.dropped_last[2]$_DFF_P_ QN
dropped_last_n[3] _27610_ Y inverted
dropped_last_n[4] u_counters.dropped_last[4]$_DFF_P_ QN
dropped_last_n[5] u_counters.dropped_last[5]$_DFF_P_ QN
dropped_last_n[6] _27621_ Y inverted
dropped_last_n[7] u_counters.dropped_last[7]$_DFF_P_ QN
overflow_last_n[0] u_counters.overflow_last[0]$_DFF_P_ QN
overflow_last_n[1] u_counters.overflow_last[1]$_DFF_P_ QN
overflow_last_n[2] u_counters.overflow_last[2]$_DFF_P_ QN
clear_event_next u_counters.clear_events[4]$_DFF_P_ D
host_reset _19857_ Y inverted
state_n[0] u_host.state[0]$_DFFE_PP_ QN
state_n[1] u_host.state[1]$_DFFE_PP_ QN
write_n u_host.write$_DFFE_PP_ QN
is_ts_next u_host.is_ts$_DFFE_PP_ D
is_log_n rebuffer31672 Y inverted
status_select_n _24984_ Y inverted
# The flags join the read data's next value at an OR input with time to
# spare rather than at the D pins, whose paths have 154 and 140 ps at SS in
# the base and would be led 25 um round to the spares. Bit 10 takes the B
# input of the AO21 that feeds the C input of its AO221. Bit 11 takes the
# A1 input of the AO32 before its D pin, whose A2 and A3 are a select that
# every STATUS read in the decode state sets.
read_next[0] _25095_ B
read_next[1] _25104_ A1
read_load[0] _25095_ B
read_load[1] _25104_ A1
