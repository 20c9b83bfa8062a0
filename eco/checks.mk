# ===========================================================================
# checks.mk  Project checks, equivalence and power of the ECO level
# ===========================================================================

ECO_CHECKS := $(ECO)/checks

# The netlist checks judge the ECO's final layout with its extracted
# parasitics, and the shift check compares with the ECO's own chain view
ECO_CHECK_VARS := CHECK_NETLIST=$(ECO_PNR)/6_final.def \
                  CHECK_SPEF_SLOW=$(ECO_PNR)/6_final_slow.spef \
                  CHECK_SPEF_FAST=$(ECO_PNR)/6_final_fast.spef \
                  SCAN_CHAINS=$(ECO)/views/$(TOP)_scan.txt

ECO_OWN_CHECKS   := $(addprefix eco-,$(OWN_CHECKS))
ECO_PLAIN_CHECKS := $(filter-out eco-check-floorplan eco-check-congestion,$(ECO_OWN_CHECKS))

.PHONY: eco-own-checks $(ECO_OWN_CHECKS) eco-equiv eco-test-power eco-shift-power eco-density eco-route-diff eco-power-diff eco-congestion-start

# ---------------------------------------------------------------------------
# Project checks
# ---------------------------------------------------------------------------

eco-own-checks:
	@failed=; \
	  for check in $(ECO_OWN_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $${check#eco-}"; done; \
	  if [ -n "$$failed" ]; then echo "eco own checks failed:$$failed"; exit 1; fi; \
	  echo "eco own checks: pass"

$(ECO_PLAIN_CHECKS): eco-%:
	@$(ECO_MAKE) $* $(ECO_CHECK_VARS)

# The ECO has no placed DEF, so the floorplan check reads the final one.
# The placed DEF is marked old so that the ECO's folders never rebuild it.
eco-check-floorplan:
	@CHECK_DEF=$(abspath $(ECO_PNR)/6_final.def) $(ECO_MAKE) -o $(ECO_PNR)/3_place.def check-floorplan

# ---------------------------------------------------------------------------
# Congestion of the incremental global route
# ---------------------------------------------------------------------------

# The ECO's global route is the incremental one on the start's routed rows,
# so the ECO has no database before global routing. Its macros, grid, pins
# and keep-out are those of the start, and the blockage and reserve passes
# run on the start's database before global routing. The ECO's usage is
# nowhere below that of the reserve pass, and equals it in most gcells
# without a wire.
ECO_ROUTE_DB      := $(ECO_PNR)/eco_2_repair.odb
ECO_UNROUTED_DB   := $(PNR)/4_2_clock_repair.odb
ECO_CONGESTION    := $(ECO_CHECKS)/congestion
ECO_CROWDED_LIMIT := 0.010

ECO_CONGESTION_ENV = CONGESTION_BLOCKAGE=$(abspath $(ECO_CONGESTION))/gcell_blockage.txt \
                     CONGESTION_RESERVE=$(abspath $(ECO_CONGESTION))/gcell_reserve.txt \
                     CONGESTION_REPORT=$(abspath $(ECO_CONGESTION))/congestion.rpt

# The script's own bar on crowded gcells is that of the main level. The
# ECO's stricter bar is judged here on the counts of the report's table,
# since its percentage is rounded.
eco-check-congestion:
	@for database in $(ECO_ROUTE_DB) $(ECO_UNROUTED_DB); do \
	  test -f $$database || { echo "eco congestion: no $$database"; exit 1; }; \
	done
	@rm -rf $(ECO_CONGESTION) && mkdir -p $(ECO_CONGESTION)
	@for pass in blockage reserve; do \
	  CONGESTION_PASS=$$pass CONGESTION_DB=$(abspath $(ECO_UNROUTED_DB)) $(ECO_CONGESTION_ENV) \
	    $(call route,scripts/check_congestion.tcl,$(ECO_CONGESTION)/$$pass.log) || \
	    { tail -3 $(ECO_CONGESTION)/$$pass.log; exit 1; }; \
	done
	@CONGESTION_DB=$(abspath $(ECO_ROUTE_DB)) $(ECO_CONGESTION_ENV) \
	  $(call route,scripts/check_congestion.tcl,$(ECO_CONGESTION)/judge.log); status=$$?; \
	  sed -n '/^layer/,/^check_congestion/p' $(ECO_CONGESTION)/judge.log; \
	  awk -v limit=$(ECO_CROWDED_LIMIT) \
	    '/^Metal[234] / { cells += $$2; crowded += $$3; rows++ } \
	     END { if (rows != 3 || cells == 0) { print "eco congestion: no Metal2 to Metal4 rows in the report"; exit 1 } \
	           share = 100 * crowded / cells; passed = share <= limit; \
	           printf "%s crowded_gcells  %d of %d, %.4f%% of Metal2-Metal4 gcells over 90%% usage (ECO limit %.3f%%)\n", \
	             passed ? "PASS" : "FAIL", crowded, cells, share, limit; exit !passed }' \
	    $(ECO_CONGESTION)/congestion.rpt || status=1; \
	  exit $$status

# The same check on the start's routed rows after the ECO's incremental
# global route with no edit: the part of the ECO's figures that the start's
# own wires give by this method. It fails where the start alone is over the
# ECO's bars.
eco-congestion-start: $(ECO_PNR)/eco_0_start.odb eco/start_route.tcl
	@echo "eco: incremental global route of the start with no edit"
	@$(ECO_ENV) $(call route,eco/start_route.tcl,$(ECO_PNR)/eco_start_route.log) || \
	  { tail -5 $(ECO_PNR)/eco_start_route.log; exit 1; }
	@$(MAKE) --no-print-directory eco-check-congestion ECO_ROUTE_DB=$(ECO_PNR)/eco_start_route.odb \
	  ECO_CONGESTION=$(ECO_CHECKS)/congestion_start

# ---------------------------------------------------------------------------
# Equivalence with the patched RTL
# ---------------------------------------------------------------------------

# The layout keeps the start's gates wherever the patch changed nothing, so
# it is proved through the netlist of the ECO's own synthesis
eco-equiv:
	@$(ECO_MAKE) equiv CHECK_NETLIST=$(ECO_PNR)/6_final.def EQUIV_STAGES=$(ECO_SYNTH)/stages \
	  EQUIV_SYNTHESIS=$(ECO_SYNTH)/$(TOP).v

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

ECO_TEST_POWER_CONFIG := signoff/$(ECO_LEVEL)_test_power.toml
ECO_TEST_POWER        := $(ECO)/test_power
ECO_POWER_CORES       ?= 4

eco-test-power: $(ECO_PNR)/6_final.def $(ECO_TEST_POWER_CONFIG)
	signoff run $(ECO_TEST_POWER_CONFIG) --only power,ir -j $(ECO_POWER_CORES) --out $(ECO_TEST_POWER)

# The typical parasitics of the ECO's own sign-off where a run left them,
# else the flow's slow extraction of the ECO
ECO_SHIFT_TYP_SPEF := $(BUILD)/signoff/$(ECO_LEVEL)/parasitics/typ_1p20V_25C.spef

eco-shift-power:
	@$(ECO_MAKE) shift-power SHIFT_SPEF=$(firstword $(wildcard $(ECO_SHIFT_TYP_SPEF)) $(ECO_PNR)/6_final_slow.spef)

# The workload power of the two levels' sign-offs split by cell: removed,
# added and kept cells, each by role. An analysis that judges nothing; it
# reads the sign-off outputs and builds nothing.
ECO_POWER_DIFF_FILES := $(BUILD)/signoff/$(TOP)/power/instances.tsv \
                        $(BUILD)/signoff/$(ECO_LEVEL)/power/instances.tsv

eco-power-diff:
	@for file in $(ECO_POWER_DIFF_FILES); do test -f $$file || { echo "eco power diff: no $$file"; exit 1; }; done
	@mkdir -p $(ECO)
	@python3 scripts/eco_power_diff.py $(ECO_POWER_DIFF_FILES) --output $(ECO)/power_diff.txt

# ---------------------------------------------------------------------------
# Density
# ---------------------------------------------------------------------------

# The kit's DRC with its density rules on the ECO's GDS, in a folder of its
# own, since a run empties its folder
ECO_DENSITY_CONFIG := signoff/$(ECO_LEVEL)_density.toml

eco-density: $(ECO_DENSITY_CONFIG)
	@test -f $(ECO)/gds/$(TOP).gds || { echo "eco density: no $(ECO)/gds/$(TOP).gds"; exit 1; }
	signoff run $(ECO_DENSITY_CONFIG) --only drc -j $(THREADS) --out $(ECO)/density

# ---------------------------------------------------------------------------
# Wires that the router changed on its own
# ---------------------------------------------------------------------------

# Start nets whose wires differ in the final DEF, split into those that the
# ECO gave to the router and those that the router changed on its own. It
# reads the built files and builds nothing.
ECO_ROUTE_DIFF_FILES := $(ECO_START)/$(TOP).def $(ECO_PNR)/6_final.def $(ECO_PNR)/eco_2_nets.txt

eco-route-diff:
	@for file in $(ECO_ROUTE_DIFF_FILES); do test -f $$file || { echo "eco route diff: no $$file"; exit 1; }; done
	@mkdir -p $(ECO_CHECKS)
	@python3 scripts/eco_route_diff.py $(ECO_ROUTE_DIFF_FILES) --output $(ECO_CHECKS)/route_diff.txt

# ---------------------------------------------------------------------------
# Four-state bench runs
# ---------------------------------------------------------------------------

# Every bench run of the ECO level on its patched RTL and bench in four
# states, as make sim runs release 1.3's. The sign-off's bench and mutant
# checks run in two states, which cannot show a register left unknown.
.PHONY: eco-sim

eco-sim: $(ECO_SRC)/patched.stamp
	@$(MAKE) --no-print-directory sim RTL_DIR=$(ECO_SRC)/rtl SIM_TB_DIR=$(ECO_SRC)/tb \
	  SIM_DESIGN=$(ECO_DESIGN) SIM_DIR=$(ECO)/sim
