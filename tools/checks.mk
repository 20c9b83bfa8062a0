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

EQUIV_WALL    := 1800
EQUIV_THREADS ?= 4

# Reference from the RTL, without the scan outputs that the RTL ties low
# $(call equiv_reference,FILE)
equiv_reference = gatesyn ref --top $(TOP) --lib $(STDCELL_SLOW_LIB) --lib $(SRAM_SLOW_LIB) \
  --remove-port scan_out --findings $(1).findings -o $(1) $(RTL_FILES)

# A patched layout keeps the older synthesis's gates in the cones that the
# patch left alone, and the stages of the new synthesis do not lead the
# checker to them. EQUIV_SYNTHESIS names the netlist of the run that wrote
# the stages. The reference is then proved against that netlist, and that
# netlist against the layout register by register in the folder layout.
EQUIV_SYNTHESIS ?=

# Job keys shared by both proofs
define equiv_keys
  echo "verilog_design1_top: '$(TOP)'"; \
  echo "verilog_design2_top: '$(TOP)'"; \
  echo "liberty_files: ['$(STDCELL_SLOW_LIB)', '$(SRAM_SLOW_LIB)']";
endef

define equiv_clocks
  echo "clock: [clk, axi_clk]"; \
  echo "control_rule: off"; \
  echo "constants: {scan_en: 0, test_mode: 0}";
endef

define equiv_outputs
  echo "budget_wall_s: $(EQUIV_WALL)"; \
  echo "threads: $(EQUIV_THREADS)"; \
  echo "report_json: report.json"; \
  echo "log_file: equiv.log";
endef

# Job in FOLDER, with the reference, netlist and synthesis stages in FOLDER/in.
# Unknowns of the RTL (findings x, undriven, full_case, parallel_case) may
# take any value in the netlist. The two clocks make the control rule fail
# on every crossing, so it is off.
# $(call equiv_job,FOLDER)
define equiv_job
$(if $(EQUIV_SYNTHESIS),$(call equiv_synthesis_copy,$(1)) &&) \
{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/$(if $(EQUIV_SYNTHESIS),synthesis,net).v', 'in/ref.v.boxes']"; \
  $(equiv_keys) \
  echo "mode: replace"; \
  if grep -q -E '^(x|undriven|full_case|parallel_case) ' $(1)/in/ref.v.findings; \
    then echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
  echo "coarse_cells: true"; \
  $(equiv_clocks) \
  echo "hints: ['in/stages']"; \
  $(equiv_outputs) \
} > $(1)/job.yaml $(if $(EQUIV_SYNTHESIS),&& $(call equiv_layout_job,$(1)))
endef

# Synthesis netlist without the scan outputs, as the reference and layout
# $(call equiv_synthesis_copy,FOLDER)
define equiv_synthesis_copy
sed -z -E -e 's/,\s*scan_out\s*([,)])/\1/' -e 's/\(\s*scan_out\s*,\s*/(/' \
  -e 's/\n(\s*)output (\[7:0\] )?scan_out;/\n\1wire \2scan_out;/' \
  $(EQUIV_SYNTHESIS) > $(1)/in/synthesis.v && \
! grep -q -E 'output .*scan_out|[(,]\s*scan_out\s*[,)]' $(1)/in/synthesis.v
endef

# Synthesis netlist against the layout from power-up, with the registers
# free (mode settled). The sign-off's own equivalence compares the layout's
# registers one by one with its synthesis. The ECO clocks new registers
# from copies of their clock gates, which the registers of the synthesis
# netlist may take.
# $(call equiv_layout_job,FOLDER)
define equiv_layout_job
mkdir -p $(1)/layout/in && cp $(1)/in/synthesis.v $(1)/in/net.v $(1)/layout/in/ && \
{ echo "input_paths:"; \
  echo "  - ['in/synthesis.v']"; \
  echo "  - ['in/net.v']"; \
  $(equiv_keys) \
  echo "mode: settled"; \
  echo "cloned_gates: allow"; \
  echo "golden_x: free"; \
  $(equiv_clocks) \
  $(equiv_outputs) \
} > $(1)/layout/job.yaml
endef

# Run in the real folder, never through a link, which the checker refuses.
# Only exit 0 is a proof: 2 (no answer) can hide a real difference.
# $(call equiv_check,LOG)
equiv_check = timeout $$(( $(EQUIV_WALL) + 300 )) eqcheck --config job.yaml > $(1) 2>&1

# $(call equiv_run,FOLDER,LOG)
equiv_run = cd $$(realpath $(1)) || exit 1; $(if $(EQUIV_SYNTHESIS),echo "reference against synthesis netlist";) \
  $(call equiv_check,$(2)); status=$$?; grep 'Verdict' $(2) || tail -5 $(2); \
  $(if $(EQUIV_SYNTHESIS),echo "synthesis netlist against layout"; cd layout && $(call equiv_check,$(2)); \
    layout=$$?; grep 'Verdict' $(2) || tail -5 $(2); test $$status -ne 0 || status=$$layout;) \
  exit $$status
