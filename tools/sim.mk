# four-state runs of the top-level testbench in Poppy, with the bench's own SRAM and clock-gate models
BUILD ?= build
BENCH_SIM = poppy sim --threads 2 --build-threads 4 --timescale 1ns/1ps
BENCH_DIR = $(BUILD)/bench_fourstate
BENCH_FILES = $(wildcard rtl/common/*.v rtl/tile/*.v rtl/top/*.v tb/models/*.v) tb/xpc_model.sv tb/xpc_top_tb.sv
BENCH_TESTS = review rearm host bist random workload saturation resets shift

# a run passes on its own BENCH PASS line, since the simulator's exit code covers $error only
define bench_fourstate_run
mkdir -p $(BENCH_DIR)
printf '%s\n' $(BENCH_FILES) >$(BENCH_DIR)/files$(4).f
$(BENCH_SIM) +incdir+tb -f $(BENCH_DIR)/files$(4).f --top xpc_top_tb --seed $(2) $(3) +test=$(1) \
	>$(BENCH_DIR)/$(1)$(4).log 2>&1; grep -q '^BENCH PASS' $(BENCH_DIR)/$(1)$(4).log || { tail -20 $(BENCH_DIR)/$(1)$(4).log; exit 1; }
endef

.PHONY: bench-fourstate bench-fourstate-random-start
bench-fourstate: $(addprefix bench-fourstate-,$(BENCH_TESTS)) bench-fourstate-random-start

bench-fourstate-%:
	$(call bench_fourstate_run,$*,1,,)

# registers of the design from random two-state values, in both reset orders
bench-fourstate-random-start:
	$(call bench_fourstate_run,resets,3,--two-state=random:7 --two-state-module xpc_top +first=core,_core)
	$(call bench_fourstate_run,resets,5,--two-state=random:9 --two-state-module xpc_top +first=both,_both)
