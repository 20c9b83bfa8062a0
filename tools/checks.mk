# ===========================================================================
# checks.mk  Simulator and equivalence checker commands of the checks
# ===========================================================================

SIMULATOR := poppy sim --timescale 1ns/1ps --seed 1

# $(call simulate,FOLDER,FILE_LIST,TOP,LOG)
simulate = cd $(1) && timeout $(CHECK_TIMEOUT) $(SIMULATOR) -f $(2) --top $(3) > $(4) 2>&1

# The same with the switching activity of the instance SCOPE written as SAIF
# to FILE, from time FROM to the end of the run, on at most SIM_THREADS
# threads. FROM counts the simulator's ticks, which are its precision (1 ps
# by --timescale above), not its time unit.
SIM_THREADS      ?= 4
SIM_TICKS_PER_NS := 1000

# $(call simulate_activity,FOLDER,FILE_LIST,TOP,LOG,FILE,SCOPE,FROM)
simulate_activity = cd $(1) && timeout $(CHECK_TIMEOUT) $(SIMULATOR) --threads $(SIM_THREADS) \
  --activity $(5) --activity-scope $(6) --activity-from $(7) -f $(2) --top $(3) > $(4) 2>&1

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------

EQUIV_WALL := 1800

# Reference from the RTL, without the scan outputs that the RTL ties low
# $(call equiv_reference,FILE)
equiv_reference = gatesyn ref --top $(TOP) --lib $(STDCELL_SLOW_LIB) --lib $(SRAM_SLOW_LIB) \
  --remove-port scan_out --findings $(1).findings -o $(1) $(RTL_FILES)

# Job in FOLDER, with the reference, netlist and synthesis stages in FOLDER/in.
# Unknowns of the RTL (findings x, undriven, full_case, parallel_case) may
# take any value in the netlist. The two clocks make the control rule fail
# on every crossing, so it is off.
# $(call equiv_job,FOLDER)
define equiv_job
{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(TOP)'"; \
  echo "verilog_design2_top: '$(TOP)'"; \
  echo "liberty_files: ['$(STDCELL_SLOW_LIB)', '$(SRAM_SLOW_LIB)']"; \
  echo "mode: replace"; \
  if grep -q -E '^(x|undriven|full_case|parallel_case) ' $(1)/in/ref.v.findings; \
    then echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
  echo "coarse_cells: true"; \
  echo "clock: [clk, axi_clk]"; \
  echo "control_rule: off"; \
  echo "constants: {scan_en: 0, test_mode: 0}"; \
  echo "hints: ['in/stages']"; \
  echo "budget_wall_s: $(EQUIV_WALL)"; \
  echo "report_json: report.json"; \
  echo "log_file: equiv.log"; \
} > $(1)/job.yaml
endef

# Run in the real folder, never through a link, which the checker refuses.
# Only exit 0 is a proof: 2 (no answer) can hide a real difference.
# $(call equiv_run,FOLDER,LOG)
equiv_run = cd $$(realpath $(1)) && timeout $$(( $(EQUIV_WALL) + 300 )) eqcheck --config job.yaml > $(2) 2>&1; \
  status=$$?; grep 'Verdict' $(2) || tail -5 $(2); exit $$status
