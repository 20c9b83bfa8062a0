# ===========================================================================
# sim.mk  Four-state bench runs in the simulator
# ===========================================================================

SIMULATOR := poppy sim

SIM_DIR    ?= $(BUILD)/sim
SIM_TB_DIR ?= tb
SIM_DESIGN ?= design.json
SRAM_MODEL_DIR := $(KIT)/sg13g2_sram/verilog
SIM_FILES := $(SIM_TB_DIR)/sre_tb_pkg.sv $(SIM_TB_DIR)/tallapoosa_sre_tb.sv $(RTL_FILES) \
             $(SRAM_MODEL_DIR)/$(SRAM_MASTER).v \
             $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
             tests/models/sg13g2_slgcp_1.v

# A run that asks sign-off's bench for a random start of every register
# (+verilator+rand+reset+2) gets the same here, drawn from the run's seed
RANDOM_START_TOKEN := +verilator+rand+reset+2
RANDOM_START       := --two-state-module $(TOP) --two-state=random:

# Runs as design.json lists them
BENCH_RUNS = $(shell python3 -c "import json; print(' '.join(r.replace(' ', ',') for r in json.load(open('$(SIM_DESIGN)'))['bench']['plusargs']))")

.PHONY: sim

# Every bench run in four states; a run passes on its last line alone
sim:
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' -DFUNCTIONAL $(SIM_FILES) > $(SIM_DIR)/files.f
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  args=$$(echo $$run | tr ',' ' '); \
	  log=$(SIM_DIR)/$$(echo $$run | tr -c 'a-z0-9=\n' '_').log; \
	  start=; \
	  case " $$args " in *" $(RANDOM_START_TOKEN) "*) \
	    seed=$$(echo " $$args " | sed -n 's/.* +seed=\([0-9]*\) .*/\1/p'); \
	    start="$(RANDOM_START)$${seed:-1}";; \
	  esac; \
	  $(SIMULATOR) -f $(SIM_DIR)/files.f --top tallapoosa_sre_tb --seed 1 $$start $$args +period_ns=9.71 > $$log 2>&1; \
	  last=$$(tail -n 1 $$log); \
	  if [ "$$last" = "BENCH PASS" ]; then echo "pass  $$args"; else echo "FAIL  $$args ($$log)"; status=1; fi; \
	done; \
	exit $$status
