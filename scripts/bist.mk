# BIST on the top netlist and its tiles
# BIST_BANK_MODEL and BIST_LOG_MODEL name the SRAM models, such as a case
# under tests/cases. They are given to the cell model script as netlists, so
# that it writes no model of its own for the macros.
BIST_BANK_MODEL = tb/models/fakeram7_2048x39.v
BIST_LOG_MODEL = tb/models/fakeram_256x64.v
BIST_SEED = 1
BIST_DIR = $(CHECK_BUILD)/bist_top
BIST_NETLISTS = $(xpc_tile_CHECK_NETLIST) $(xpc_top_CHECK_NETLIST)
BIST_MODELS = $(BIST_BANK_MODEL) $(BIST_LOG_MODEL)
# BIST_CORE_PERIOD_NS sets the core clock of the testbench, which is the
# release's 0.888889 ns unless given, as for a faster grade.
BIST_CORE_PERIOD_NS =
BIST_DEFINES = $(if $(BIST_CORE_PERIOD_NS),+define+CORE_PERIOD_NS=$(BIST_CORE_PERIOD_NS))

.PHONY: check-bist-top
check-bist-top:
	$(call require,$@,$(BIST_NETLISTS) $(BIST_MODELS) $(CHECK_LIBS))
	@mkdir -p $(BIST_DIR)
	@python3 -B scripts/cell_models.py --output $(BIST_DIR)/cells.v $(addprefix --netlist ,$(BIST_NETLISTS) $(BIST_MODELS)) \
		$(addprefix --liberty ,$(CHECK_LIBS)) > $(BIST_DIR)/models.log 2>&1 || \
		{ cat $(BIST_DIR)/models.log; echo "$@: FAIL, no cell models"; exit 1; }
	@printf '%s\n' $(BIST_DEFINES) $(BIST_DIR)/cells.v $(BIST_MODELS) $(BIST_NETLISTS) scripts/bist_netlist_tb.sv > $(BIST_DIR)/files.f
	@scripts/verdict.sh $@ bist $(BIST_DIR)/simulation.log "from $(strip $(BIST_NETLISTS))$(if $(filter-out tb/models/%,$(BIST_MODELS)), with $(filter-out tb/models/%,$(BIST_MODELS)))" \
		$(call check_sim_gates,$(BIST_DIR)/files.f,bist_netlist_tb,$(BIST_SEED))
