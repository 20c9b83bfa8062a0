# ===========================================================================
# sim.mk  Four-state bench runs in the simulator
# ===========================================================================

SIMULATOR := poppy sim

SIM_DIR   := $(BUILD)/sim
SRAM_MODEL_DIR := $(KIT)/sg13g2_sram/verilog
SIM_FILES := tb/sre_tb_pkg.sv tb/tallapoosa_sre_tb.sv $(RTL_FILES) \
             $(SRAM_MODEL_DIR)/$(SRAM_MASTER).v \
             $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
             tests/models/sg13g2_slgcp_1.v

# Runs as design.json lists them
BENCH_RUNS = $(shell python3 -c "import json; print(' '.join(r.replace(' ', ',') for r in json.load(open('design.json'))['bench']['plusargs']))")

.PHONY: sim

# Every bench run in four states; a run passes on its last line alone
sim:
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' -DFUNCTIONAL $(SIM_FILES) > $(SIM_DIR)/files.f
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  args=$$(echo $$run | tr ',' ' '); \
	  log=$(SIM_DIR)/$$(echo $$run | tr -c 'a-z0-9=\n' '_').log; \
	  $(SIMULATOR) -f $(SIM_DIR)/files.f --top tallapoosa_sre_tb --seed 1 $$args +period_ns=9.71 > $$log 2>&1; \
	  last=$$(tail -n 1 $$log); \
	  if [ "$$last" = "BENCH PASS" ]; then echo "pass  $$args"; else echo "FAIL  $$args ($$log)"; status=1; fi; \
	done; \
	exit $$status
