# ===========================================================================
# checks.mk  Netlist simulations, clock report and equivalence check
# ===========================================================================

include tools/checks.mk

CHECKS        ?= $(BUILD)/checks
CHECK_NETLIST ?= $(PNR)/3_place.def
CHECK_TIMEOUT ?= 900

# Parasitics of the routed layout at each corner; without them the wires
# are estimated from the placement
CHECK_SPEF_SLOW ?=
CHECK_SPEF_FAST ?=

SRAM_MODELS := $(addprefix $(KIT)/sg13g2_sram/verilog/,RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SRAM_MASTER).v)

NETLIST_DIR := $(abspath $(CHECKS))/netlist
SCAN_DIR    := $(abspath $(CHECKS))/scan
RESET_DIR   := $(abspath $(CHECKS))/reset
CLOCKS_DIR  := $(abspath $(CHECKS))/clocks
EQUIV_DIR   := $(abspath $(CHECKS))/equiv

.PHONY: check-netlist check-scan check-reset check-clocks equiv

# ---------------------------------------------------------------------------
# Netlist and cell models
# ---------------------------------------------------------------------------

# A layout is written out as Verilog, a netlist is copied. The cells are
# modelled from their Liberty functions. Their flops update as nonblocking
# assignments, so registers behind clock gates and tree buffers cannot race
# in any simulator, as the kit's zero-delay primitives can in some. Liberty
# gives no function for the clock gate, which has a model of its own.
check-netlist: $(CHECK_NETLIST)
	@rm -rf $(NETLIST_DIR) && mkdir -p $(NETLIST_DIR)
	@echo "netlist: $(CHECK_NETLIST)"
ifneq ($(filter %.v,$(CHECK_NETLIST)),)
	@cp $(CHECK_NETLIST) $(NETLIST_DIR)/netlist.v
else
	@CHECK_LAYOUT=$(abspath $(CHECK_NETLIST)) CHECK_VERILOG=$(NETLIST_DIR)/netlist.v \
	  timeout $(CHECK_TIMEOUT) $(call route,tests/netlist/write_netlist.tcl,$(NETLIST_DIR)/netlist.log) || \
	  { tail -5 $(NETLIST_DIR)/netlist.log; exit 1; }
endif
	@yosys -q -l $(NETLIST_DIR)/cells.log \
	  -p "read_liberty -ignore_miss_func $(STDCELL_SLOW_LIB); write_verilog -noattr $(NETLIST_DIR)/cells.v"

# $(call file_list,FOLDER,BENCH)
define file_list
{ echo "+define+FUNCTIONAL"; \
  echo "+incdir+$(1)"; \
  echo "$(NETLIST_DIR)/cells.v"; \
  echo "$(abspath tests/models/sg13g2_slgcp_1.v)"; \
  for model in $(SRAM_MODELS); do echo $$model; done; \
  echo "$(NETLIST_DIR)/netlist.v"; \
  echo "$(abspath $(2))"; \
} > $(1)/files.f
endef

# ---------------------------------------------------------------------------
# Scan shift
# ---------------------------------------------------------------------------

# The chains of a layout, traced by the router from its database or DEF
# $(call scan_chains,LAYOUT,FILE,LOG)
scan_chains = SCAN_LAYOUT=$(abspath $(1)) SCAN_CHAINS_FILE=$(abspath $(2)) \
  timeout $(CHECK_TIMEOUT) $(call route,scripts/scan_chains.tcl,$(3)) || \
  { grep -E '^scan_chains: FAIL|Error' $(3) || tail -5 $(3); rm -f $(2); exit 1; }

# Hand-off view of the chains, for the chip's pattern generation
SCAN_VIEW := $(VIEWS)/$(TOP)_scan.txt

$(SCAN_VIEW): $(PNR)/6_final.odb scripts/scan_chains.tcl flow/settings.tcl
	@mkdir -p $(VIEWS)
	@echo "views: scan chains"
	@$(call scan_chains,$<,$@,$(VIEWS)/$(TOP)_scan.log)
	@grep '^scan_chains:' $(VIEWS)/$(TOP)_scan.log | tail -1

# The chain list that the shift check compares its own trace with: the
# hand-off view for the final layout, else the same script's list of the
# layout checked. A netlist that is no layout needs SCAN_CHAINS given.
FINAL_NETLISTS := $(PNR)/6_final.def $(PNR)/6_final.odb $(PNR)/6_final.v $(VIEWS)/$(TOP).v
ifneq ($(filter $(FINAL_NETLISTS),$(CHECK_NETLIST)),)
SCAN_CHAINS ?= $(SCAN_VIEW)
else
SCAN_CHAINS ?= $(CHECKS)/scan_chains.txt
endif

$(CHECKS)/scan_chains.txt: $(CHECK_NETLIST) scripts/scan_chains.tcl flow/settings.tcl
	@mkdir -p $(CHECKS)
	@$(call scan_chains,$<,$@,$(CHECKS)/scan_chains.log)

check-scan: check-netlist $(SCAN_CHAINS)
	@rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	@python3 scripts/check_scan_shift.py --chains $(SCAN_CHAINS) --model tests/models/sg13g2_slgcp_1.v \
	  $(NETLIST_DIR)/netlist.v $(NETLIST_DIR)/cells.v \
	  $(SCAN_DIR)/chains.svh > $(SCAN_DIR)/chains.rpt; status=$$?; \
	  cat $(SCAN_DIR)/chains.rpt; exit $$status
	@$(call file_list,$(SCAN_DIR),tests/netlist/scan_shift_tb.sv)
	@$(call simulate,$(SCAN_DIR),files.f,scan_shift_tb,shift.log); status=$$?; \
	  grep -v -i warning $(SCAN_DIR)/shift.log | tail -12; \
	  test $$status -ne 124 || echo "simulation: no end after $(CHECK_TIMEOUT) s"; \
	  test $$status -eq 0 && grep -q '^PASS' $(SCAN_DIR)/shift.log

# ---------------------------------------------------------------------------
# Reset from an unknown state
# ---------------------------------------------------------------------------

check-reset: check-netlist
	@rm -rf $(RESET_DIR) && mkdir -p $(RESET_DIR)
	@python3 scripts/check_reset_state.py $(NETLIST_DIR)/netlist.v $(RESET_DIR)/registers.svh
	@$(call file_list,$(RESET_DIR),tests/netlist/reset_state_tb.sv)
	@$(call simulate,$(RESET_DIR),files.f,reset_state_tb,reset.log); status=$$?; \
	  grep -v -i warning $(RESET_DIR)/reset.log | tail -48; \
	  test $$status -ne 124 || echo "simulation: no end after $(CHECK_TIMEOUT) s"; \
	  test $$status -eq 0 && grep -q '^PASS' $(RESET_DIR)/reset.log

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------

# $(call clock_report,CORNER,LIBRARIES,SPEF)
clock_report = CLOCK_CORNER=$(1) CLOCK_LIBS="$(2)" CLOCK_SPEF="$(3)" CHECK_LAYOUT=$(abspath $(CHECK_NETLIST)) \
  timeout $(CHECK_TIMEOUT) $(call route,scripts/check_clocks.tcl,$(CLOCKS_DIR)/$(1).log)

check-clocks: $(CHECK_NETLIST)
	@rm -rf $(CLOCKS_DIR) && mkdir -p $(CLOCKS_DIR)
	@$(call clock_report,slow,$(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIB),$(CHECK_SPEF_SLOW)); slow=$$?; \
	  $(call clock_report,fast,$(STDCELL_FAST_LIB) $(SRAM_FAST_LIB),$(CHECK_SPEF_FAST)); fast=$$?; \
	  for corner in slow fast; do \
	    grep -E '^(corner|clock|clk|axi_clk|alignment|PASS|FAIL)' $(CLOCKS_DIR)/$$corner.log || \
	      tail -3 $(CLOCKS_DIR)/$$corner.log; \
	  done; \
	  test $$slow -eq 0 && test $$fast -eq 0

# ---------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ---------------------------------------------------------------------------

# The scan outputs are taken off the netlist as off the reference, and the
# hints come from the synthesis run that made the netlist
EQUIV_STAGES ?= $(SYNTH)/stages

equiv: check-netlist
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	@$(call equiv_reference,$(EQUIV_DIR)/in/ref.v) > $(EQUIV_DIR)/reference.log 2>&1 || \
	  { tail -5 $(EQUIV_DIR)/reference.log; exit 1; }
	@sed -z -e 's/\n *scan_out,\n/\n/; s/,\n *scan_out);/);/' \
	  -e 's/\n\( *\)output \[7:0\] scan_out;/\n\1wire [7:0] scan_out;/' \
	  $(NETLIST_DIR)/netlist.v > $(EQUIV_DIR)/in/net.v
	@! grep -q -E 'output .*scan_out|^ *scan_out[,)]' $(EQUIV_DIR)/in/net.v
	@cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/in/stages
	@$(call equiv_job,$(EQUIV_DIR))
	@start=$$(date +%s); ( $(call equiv_run,$(EQUIV_DIR),run.log) ); status=$$?; \
	  echo "equivalence: exit $$status after $$(( $$(date +%s) - start )) s"; \
	  exit $$status

# ---------------------------------------------------------------------------
# Hold slack of the flow against sign-off
# ---------------------------------------------------------------------------

# Compares, endpoint by endpoint, the hold slack that the flow's repairs see
# on one routed database with the sign-off's on the same database. The
# sign-off's timing folder must be from a run on that database.
HOLD_DIR     := $(abspath $(CHECKS))/hold
HOLD_SIGNOFF ?= $(BUILD)/signoff/$(TOP)/timing

.PHONY: hold-margin

hold-margin: $(PNR)/6_final.odb
	@rm -rf $(HOLD_DIR) && mkdir -p $(HOLD_DIR)
	@HOLD_STAGE=6_final HOLD_OUT=$(HOLD_DIR)/flow.tsv \
	  $(call route,scripts/hold_slack.tcl,$(HOLD_DIR)/flow.log) || { tail -5 $(HOLD_DIR)/flow.log; exit 1; }
	@python3 scripts/hold_margin.py $(HOLD_DIR)/flow.tsv $(HOLD_SIGNOFF) > $(HOLD_DIR)/margin.rpt; status=$$?; \
	  cat $(HOLD_DIR)/margin.rpt; exit $$status


# ---------------------------------------------------------------------------
# Scan enable in shift mode
# ---------------------------------------------------------------------------

.PHONY: scan-enable

scan-enable: $(PNR)/6_final.odb
	@mkdir -p $(CHECKS)
	@SHIFT_SDC=$(abspath constraints/shift.sdc) \
	  $(call route,scripts/scan_enable.tcl,$(CHECKS)/scan_enable.log) || { tail -5 $(CHECKS)/scan_enable.log; exit 1; }
	@grep '^scan_enable:' $(CHECKS)/scan_enable.log

# ---------------------------------------------------------------------------
# Pins of the abstract against release 1.1
# ---------------------------------------------------------------------------

# A re-implementation at the frozen outline must keep every pin shape of
# release 1.1, supplies included. The antenna figures may change.
PINS_LEF       ?= $(VIEWS)/$(TOP).lef
PINS_REFERENCE ?= flow/frozen_pins.txt

.PHONY: check-pins

check-pins: $(PINS_LEF) $(PINS_REFERENCE) scripts/lef_pins.py
	@mkdir -p $(CHECKS)
	@python3 scripts/lef_pins.py compare $(PINS_LEF) $(PINS_REFERENCE) > $(CHECKS)/pins.rpt; status=$$?; \
	  cat $(CHECKS)/pins.rpt; exit $$status

# ---------------------------------------------------------------------------
# Memory test against injected SRAM faults
# ---------------------------------------------------------------------------

# Every run of the case table takes the RTL of design.json with the faulty
# SRAM model in place of the kit's. A run passes on exit 0 with its own PASS
# line, and a table that yields no run fails. The simulator sizes its thread
# pool by the CPUs that it may use, so the runs are held to four of them.
MBIST_DIR   := $(abspath $(CHECKS))/mbist
MBIST_CASES ?= tests/mbist/cases.txt
MBIST_DESIGN ?= design.json
MBIST_RTL    = $(shell python3 -c "import json; print(' '.join(json.load(open('$(MBIST_DESIGN)'))['files']))")
MBIST_FILES  = $(MBIST_RTL) tests/models/sg13g2_slgcp_1.v tests/models/sre_sram_faulty.sv \
               tests/mbist/mbist_fault_tb.sv

.PHONY: mbist-faults

mbist-faults: $(MBIST_CASES) tests/mbist/bit_cases.py
	@rm -rf $(MBIST_DIR) && mkdir -p $(MBIST_DIR)
	@test -n "$(strip $(MBIST_RTL))" || { echo "mbist: no RTL files in design.json"; exit 1; }
	@printf '%s\n' $(abspath $(MBIST_FILES)) > $(MBIST_DIR)/files.f
	@python3 tests/mbist/bit_cases.py > $(MBIST_DIR)/bit_cases.txt
	@awk '!/^#/ && NF { \
	    if (NF != 9) { print "mbist: " $$1 " has " NF " columns, not 9" > "/dev/stderr"; exit 1 } \
	    split("fault fault_instance fault_address fault_bit expect_macro expect_address expect_bit", field, " "); \
	    line = $$1 " +case=" $$1; \
	    for (i = 2; i <= 8; i++) if ($$i != "-") line = line " +" field[i - 1] "=" $$i; \
	    if ($$9 != "-") { count = split($$9, option, ","); for (i = 1; i <= count; i++) line = line " +" option[i] } \
	    print line }' $(MBIST_CASES) $(MBIST_DIR)/bit_cases.txt > $(MBIST_DIR)/runs.txt
	@taskset -c -p 0-3 $$$$ > /dev/null || exit 1; \
	runs=0; failed=0; \
	while read -r name args; do \
	  { echo "-f files.f"; printf '%s\n' $$args; } > $(MBIST_DIR)/$$name.f; \
	  ( $(call simulate,$(MBIST_DIR),$$name.f,mbist_fault_tb,$$name.log) ); code=$$?; \
	  result=$$(grep -E "^(PASS|FAIL) $$name:" $(MBIST_DIR)/$$name.log | tail -1); \
	  if [ $$code -eq 0 ] && [ "$${result%% *}" = PASS ]; then \
	    echo "pass  $${result#PASS }"; \
	  else \
	    test $$code -ne 124 || result="no end after $(CHECK_TIMEOUT) s"; \
	    echo "FAIL  $$name: exit $$code, $${result:-no result} ($(MBIST_DIR)/$$name.log)"; \
	    failed=$$((failed + 1)); \
	  fi; \
	  runs=$$((runs + 1)); \
	done < $(MBIST_DIR)/runs.txt; \
	echo "mbist: $$runs runs, $$failed failed"; \
	test $$runs -gt 0 && test $$failed -eq 0

# ---------------------------------------------------------------------------
# Equivalence proofs of surviving mutants
# ---------------------------------------------------------------------------

# Each mutant is cut from the current RTL and proved equal to it at the
# ports by k-induction. Only a completed proof passes: a counterexample is
# FAILED, and an unknown, a time-out or an error is UNDECIDED.
PROOFS        ?= $(CHECKS)/proofs
PROOF_MUTANTS ?= read_address request_data pair_age
PROOF_TIMEOUT ?= 300
PROOF_SBY     ?= sby

PROOF_DIR := $(abspath $(PROOFS))

.PHONY: proof-mutants

proof-mutants:
	@rm -rf $(PROOF_DIR) && mkdir -p $(PROOF_DIR)
	@status=0; \
	for mutant in $(PROOF_MUTANTS); do \
	  start=$$(date +%s); \
	  folder=$(PROOF_DIR)/$$mutant; \
	  log=$$folder.log; \
	  python3 tests/proofs/make_miter.py $$mutant $(RTL_DIR) $$folder COEFF_SETS=$(COEFF_SETS) \
	    --timeout $(PROOF_TIMEOUT) > $$log 2>&1 && \
	  ( cd $$folder && timeout $$(( $(PROOF_TIMEOUT) + 60 )) $(PROOF_SBY) -f -j 3 proof.sby >> $$log 2>&1 ); \
	  code=$$?; \
	  if [ -f $$folder/proof_prove/FAIL ]; then \
	    result=FAILED; \
	  elif [ $$code -eq 0 ] && [ -f $$folder/proof_prove/PASS ] && [ -f $$folder/proof_cover/PASS ]; then \
	    result=PROVED; \
	  else \
	    result=UNDECIDED; \
	  fi; \
	  echo "proof: $$mutant $$result after $$(( $$(date +%s) - start )) s"; \
	  if [ $$result != PROVED ]; then \
	    { grep -E '^FAIL|failed assertion|counterexample|unreached|DONE' $$log || tail -3 $$log; } | head -6; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# ---------------------------------------------------------------------------
# Power of the scan shift
# ---------------------------------------------------------------------------

# Random data through every chain of the final netlist at 25 MHz, as the
# tester shifts: the activity of the whole netlist from the end of the first
# fill to the end of the run, then power at the typical corner with the
# final parasitics and the shift constraints, the charge of a shift cycle,
# and the static drop of both rails with that power, fed at the TopMetal1
# pins. The sign-off's typical parasitics are taken where a sign-off run
# left them, else the flow's slow extraction. Fails where a step cannot
# run, where the activity covers less than SHIFT_MIN_ANNOTATED percent of
# the pins, or where the report lacks a figure.
SHIFT_DIR           := $(abspath $(CHECKS))/shift_power
SHIFT_NETLIST       ?= $(PNR)/6_final.v
SHIFT_FILLS         ?= 4
SHIFT_SDC           ?= constraints/shift.sdc
SHIFT_TYP_SPEF      := $(BUILD)/signoff/$(TOP)/parasitics/typ_1p20V_25C.spef
SHIFT_SPEF          ?= $(firstword $(wildcard $(SHIFT_TYP_SPEF)) $(PNR)/6_final_slow.spef)
SHIFT_MIN_ANNOTATED ?= 95
SHIFT_TIMEOUT       ?= 3600

shift-power: $(SHIFT_NETLIST) $(PNR)/6_final.odb $(SCAN_VIEW) $(SHIFT_SPEF) $(SHIFT_SDC) \
             scripts/shift_power.tcl scripts/shift_power.py scripts/check_scan_shift.py \
             tests/netlist/shift_power_tb.sv
	@rm -rf $(SHIFT_DIR) && mkdir -p $(SHIFT_DIR)
	@echo "shift power: $(SHIFT_NETLIST), chains of $(SCAN_VIEW)"
	@cp $(SHIFT_NETLIST) $(SHIFT_DIR)/netlist.v
	@yosys -q -l $(SHIFT_DIR)/cells.log \
	  -p "read_liberty -ignore_miss_func $(STDCELL_SLOW_LIB); write_verilog -noattr $(SHIFT_DIR)/cells.v"
	@python3 scripts/check_scan_shift.py --chains $(SCAN_VIEW) --model tests/models/sg13g2_slgcp_1.v \
	  $(SHIFT_DIR)/netlist.v $(SHIFT_DIR)/cells.v $(SHIFT_DIR)/chains.svh > $(SHIFT_DIR)/chains.rpt; status=$$?; \
	  if [ $$status -ne 0 ]; then cat $(SHIFT_DIR)/chains.rpt; exit 1; fi; tail -2 $(SHIFT_DIR)/chains.rpt
	@{ echo "+define+FUNCTIONAL"; echo "+define+SHIFT_FILLS=$(SHIFT_FILLS)"; echo "+incdir+$(SHIFT_DIR)"; \
	   echo "$(SHIFT_DIR)/cells.v"; echo "$(abspath tests/models/sg13g2_slgcp_1.v)"; \
	   for model in $(SRAM_MODELS); do echo $$model; done; \
	   echo "$(SHIFT_DIR)/netlist.v"; echo "$(abspath tests/netlist/shift_power_tb.sv)"; } > $(SHIFT_DIR)/files.f
	@longest=$$(sed -n 's/^localparam int LONGEST = \([0-9]*\);/\1/p' $(SHIFT_DIR)/chains.svh); \
	  test -n "$$longest" || { echo "shift power: no chain length"; exit 1; }; \
	  from=$$(( (longest + 1) * 40 )); echo "$$from" > $(SHIFT_DIR)/window_from_ns; \
	  echo "+window_from_ns=$$from" >> $(SHIFT_DIR)/files.f; \
	  start=$$(date +%s); \
	  ( $(call simulate_activity,$(SHIFT_DIR),files.f,shift_power_tb,shift.log,activity.saif,shift_power_tb.dut,$$(( from * $(SIM_TICKS_PER_NS) ))) ); \
	  status=$$?; \
	  grep -E '^(shift_power|PASS|FAIL|chain|Error|error)' $(SHIFT_DIR)/shift.log | grep -v -E '^chain |macro' | tail -4; \
	  echo "simulation: exit $$status after $$(( $$(date +%s) - start )) s, activity from $$from ns"; \
	  test $$status -ne 124 || echo "simulation: no end after $(CHECK_TIMEOUT) s"; \
	  test $$status -eq 0 && grep -q '^PASS' $(SHIFT_DIR)/shift.log && test -s $(SHIFT_DIR)/activity.saif
	@start=$$(date +%s); \
	  SHIFT_SAIF=$(SHIFT_DIR)/activity.saif SHIFT_SCOPE=shift_power_tb/dut SHIFT_SPEF=$(abspath $(SHIFT_SPEF)) \
	  SHIFT_SDC=$(abspath $(SHIFT_SDC)) SHIFT_OUT=$(SHIFT_DIR) \
	  timeout $(SHIFT_TIMEOUT) $(call route,scripts/shift_power.tcl,$(SHIFT_DIR)/power.log); status=$$?; \
	  echo "power and drop: exit $$status after $$(( $$(date +%s) - start )) s"; \
	  if [ $$status -ne 0 ]; then grep -E 'shift_power: FAIL|Error' $(SHIFT_DIR)/power.log || tail -5 $(SHIFT_DIR)/power.log; exit 1; fi
	@python3 scripts/shift_power.py $(SHIFT_DIR) --spef $(SHIFT_SPEF) --chains $(SCAN_VIEW) \
	  --min-annotated $(SHIFT_MIN_ANNOTATED) --decap $(SHIFT_DIR)/decap.txt > $(SHIFT_DIR)/shift_power.rpt; status=$$?; \
	  cat $(SHIFT_DIR)/shift_power.rpt; exit $$status

# ---------------------------------------------------------------------------
# Line-store reads against the lines in use
# ---------------------------------------------------------------------------

# The bench runs of design.json named below, each with the read checker bound
# into the line store and the delays that the run must exercise. A run passes
# on exit 0 with both the bench's and the checker's PASS lines. The RTL is
# that of design.json, taken from RTL_DIR so that a copy can stand in.
READ_USE_DIR   := $(abspath $(CHECKS))/read_use
READ_USE_RUNS  ?= geometry:012 workload:2
READ_USE_BENCH  = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
READ_USE_RTL    = $(addprefix $(RTL_DIR)/,$(notdir $(MBIST_RTL)))
READ_USE_FILES  = $(READ_USE_BENCH) $(READ_USE_RTL) tests/models/sg13g2_slgcp_1.v tests/reads/read_use_check.sv

.PHONY: read-use

read-use: CHECK_TIMEOUT = 300
read-use: tests/reads/read_use_check.sv
	@rm -rf $(READ_USE_DIR) && mkdir -p $(READ_USE_DIR)
	@test -n "$(strip $(READ_USE_BENCH))" && test -n "$(strip $(MBIST_RTL))" || \
	  { echo "read use: no bench or RTL files in design.json"; exit 1; }
	@echo "read use: RTL of $(RTL_DIR)"
	@{ echo "+define+FUNCTIONAL"; printf '%s\n' $(abspath $(READ_USE_FILES)) $(SRAM_MODELS); } > $(READ_USE_DIR)/files.f
	@python3 -c "import json, sys; \
	  runs = json.load(open('design.json'))['bench']['plusargs']; \
	  [print(name, delays, next(r for r in runs if r.split()[0] == '+test=' + name)) \
	   for name, delays in (run.split(':') for run in sys.argv[1:])]" $(READ_USE_RUNS) > $(READ_USE_DIR)/runs.txt || \
	  { echo "read use: runs '$(READ_USE_RUNS)' are not NAME:DELAYS of design.json"; exit 1; }
	@taskset -c -p 0-3 $$$$ > /dev/null || exit 1; \
	runs=0; failed=0; \
	while read -r name delays args; do \
	  { echo "-f files.f"; printf '%s\n' $$args "+read_use_delays=$$delays"; } > $(READ_USE_DIR)/$$name.f; \
	  ( $(call simulate,$(READ_USE_DIR),$$name.f,tallapoosa_sre_tb,$$name.log) ); code=$$?; \
	  bench=$$(grep -E '^BENCH (PASS|FAIL)' $(READ_USE_DIR)/$$name.log | tail -1); \
	  result=$$(grep -E '^read_use: (PASS|FAIL)' $(READ_USE_DIR)/$$name.log | tail -1); \
	  echo "$$name: $$args"; \
	  grep -E '^read_use: ' $(READ_USE_DIR)/$$name.log | grep -v -E '^read_use: (PASS|FAIL)'; \
	  if [ $$code -eq 0 ] && [ "$$bench" = "BENCH PASS" ] && [ "$${result#read_use: PASS }" != "$$result" ]; then \
	    echo "pass  $$name: $${result#read_use: PASS }"; \
	  else \
	    test $$code -ne 124 || result="no end after $(CHECK_TIMEOUT) s"; \
	    echo "FAIL  $$name: exit $$code, $${bench:-no bench result}, $${result:-no read result} ($(READ_USE_DIR)/$$name.log)"; \
	    failed=$$((failed + 1)); \
	  fi; \
	  runs=$$((runs + 1)); \
	done < $(READ_USE_DIR)/runs.txt; \
	echo "read use: $$runs runs, $$failed failed"; \
	test $$runs -gt 0 && test $$failed -eq 0
