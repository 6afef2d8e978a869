# simulator runs of the checks in scripts/checks.mk, on three threads at most
CHECK_SIM = poppy sim --threads 1 --build-threads 2

# RTL from unknown registers, with a time unit for the files that set none
check_sim_rtl = $(CHECK_SIM) --timescale 1ns/1ps --top $(2) --seed $(3) -f $(1)

# netlists on the generated cell models, without timing
check_sim_gates = $(CHECK_SIM) -nospecify --top $(2) --seed $(3) -f $(1)
