# ===========================================================================
# Makefile  Synthesis and layout of Tallapoosa-SRE
# ===========================================================================

TOP        := tallapoosa_sre
COEFF_SETS ?= 4
THREADS    := 8
CORNERS    := slow fast

BUILD := build
SYNTH := $(BUILD)/synth
PNR   := $(BUILD)/pnr
GDS   := $(BUILD)/gds
VIEWS := $(BUILD)/views

RTL_DIR   ?= rtl
RTL_FILES := $(sort $(wildcard $(RTL_DIR)/*.sv))

SDC ?= constraints/func.sdc

SIGNOFF_CONFIG := signoff/$(TOP).toml

# Project checks that sign-off does not make, run by make signoff. Each is a
# make target that exits with an error on a miss.
OWN_CHECKS := check-floorplan check-congestion check-scan check-reset check-clocks check-fill check-fill-timing check-pins

# The netlist checks judge the final layout with its extracted parasitics
FINAL_CHECK_VARS := CHECK_NETLIST=$(PNR)/6_final.def \
                    CHECK_SPEF_SLOW=$(PNR)/6_final_slow.spef \
                    CHECK_SPEF_FAST=$(PNR)/6_final_fast.spef

# ---------------------------------------------------------------------------
# Kit
# ---------------------------------------------------------------------------

KIT         := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MASTER := RM_IHPSG13_1P_1024x64_c2_bm_bist

export STDCELL_SLOW_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export SRAM_SLOW_LIB    := $(KIT)/sg13g2_sram/lib/$(SRAM_MASTER)_slow_1p08V_125C.lib
export STDCELL_FAST_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export SRAM_FAST_LIB    := $(KIT)/sg13g2_sram/lib/$(SRAM_MASTER)_fast_1p32V_m55C.lib
export TECH_LEF         := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
export STDCELL_LEF      := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
export SRAM_LEF         := $(KIT)/sg13g2_sram/lef/$(SRAM_MASTER).lef

STDCELL_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
SRAM_GDS    := $(KIT)/sg13g2_sram/gds/$(SRAM_MASTER).gds
LAYER_MAP   := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map

export THREADS
export PNR_DIR          := $(abspath $(PNR))
export SYNTH_NETLIST    := $(abspath $(SYNTH)/$(TOP).v)
export FLOW_SDC         := $(abspath $(SDC))

include tools/tools.mk

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------

FLOW_COMMON := flow/settings.tcl flow/open.tcl flow/frozen_pins.txt tools/tools.mk $(wildcard tools/hooks/*.tcl)
FLOW_VIEWS  := $(SDC) $(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIB) $(STDCELL_FAST_LIB) $(SRAM_FAST_LIB) \
               $(TECH_LEF) $(STDCELL_LEF) $(SRAM_LEF)

# Input of each stage: the database of the one before it
stage_input = $(if $(filter 2_1_floorplan,$(1)),$(SYNTH)/$(TOP).v,$(PNR)/$(2).odb)

.PHONY: all synth floorplan place clock global-route route final gds views picture \
        check-floorplan check-congestion early signoff own-checks $(OWN_CHECKS) clean FORCE \
        shift-power
.DELETE_ON_ERROR:

all: place

synth: $(SYNTH)/$(TOP).v
floorplan: $(PNR)/2_5_grid.odb
place: $(PNR)/3_place.def $(PNR)/3_place_timing.rpt
clock: $(PNR)/4_2_clock_repair.odb
global-route: $(PNR)/5_1_congestion.rpt
route: $(PNR)/5_4_fill.odb
final: $(PNR)/6_final.def $(PNR)/6_final.v $(PNR)/6_final_timing.rpt
gds: $(GDS)/$(TOP).gds
views: $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).sdc $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_scan.txt \
       $(foreach corner,$(CORNERS),$(VIEWS)/$(TOP)_$(corner).lib $(VIEWS)/$(TOP)_$(corner).spef)

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

$(SYNTH)/inputs.stamp: $(RTL_FILES) FORCE
	@STAMP_TEXT="$(TOP) COEFF_SETS=$(COEFF_SETS) $(RTL_FILES) $(SDC) $(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIB) $(TECH_LEF)" \
	  scripts/stamp $@ $(RTL_FILES) $(SDC) tools/synth.tcl tools/tools.mk

$(SYNTH)/$(TOP).v: $(SYNTH)/inputs.stamp
	@mkdir -p $(SYNTH)
	@echo "synthesis: $(TOP), COEFF_SETS=$(COEFF_SETS)"
	$(call synthesize,$(SYNTH)/synth.log)
	@cat $(SYNTH)/area.rpt

# ---------------------------------------------------------------------------
# Layout stages
# ---------------------------------------------------------------------------

# Each stage reruns only when the sum of its script, the common settings
# and its input database changes
define layout_stage
$(PNR)/$(1).stamp: $(call stage_input,$(1),$(2)) FORCE
	@mkdir -p $(PNR)
	@STAMP_TEXT="$(FLOW_VIEWS)" scripts/stamp $$@ flow/$(3).tcl $(FLOW_COMMON) $(SDC) $$<

$(PNR)/$(1).odb: $(PNR)/$(1).stamp
	@echo "layout: $(1)"
	$$(call route,flow/$(3).tcl,$(PNR)/$(1).log)
endef

$(eval $(call layout_stage,2_1_floorplan,,floorplan))
$(eval $(call layout_stage,2_2_macros,2_1_floorplan,macros))
$(eval $(call layout_stage,2_3_pins,2_2_macros,pins))
$(eval $(call layout_stage,2_4_scan_swap,2_3_pins,scan_swap))
$(eval $(call layout_stage,2_5_grid,2_4_scan_swap,grid))
$(eval $(call layout_stage,3_1_global_place,2_5_grid,global_place))
$(eval $(call layout_stage,3_2_scan_stitch,3_1_global_place,scan_stitch))
$(eval $(call layout_stage,3_3_repair,3_2_scan_stitch,repair))
$(eval $(call layout_stage,3_4_detail_place,3_3_repair,detail_place))
$(eval $(call layout_stage,4_1_clock_tree,3_4_detail_place,clock_tree))
$(eval $(call layout_stage,4_2_clock_repair,4_1_clock_tree,clock_repair))
$(eval $(call layout_stage,5_1_global_route,4_2_clock_repair,global_route))
$(eval $(call layout_stage,5_2_decap,5_1_global_route,decap))
$(eval $(call layout_stage,5_3_detail_route,5_2_decap,detail_route))
$(eval $(call layout_stage,5_4_fill,5_3_detail_route,fill))
$(eval $(call layout_stage,6_final,5_5_metal_fill,final))

# Detailed routing starts only from a global route that passes the
# congestion check
$(PNR)/5_2_decap.stamp: $(PNR)/5_1_congestion.rpt

$(PNR)/6_final.def $(PNR)/6_final.v $(PNR)/6_final_timing.rpt: $(PNR)/6_final.odb
	@test -f $@

$(PNR)/3_place.def: $(PNR)/3_4_detail_place.odb
	@test -f $@

# Metal fill. The fill script lays its squares out on the GDS of the
# routed and filled rows, and the next stage places them in the database.
$(PNR)/5_4_fill.def: $(PNR)/5_4_fill.odb
	@test -f $@

# The GDS files are stamped by the DEF that they are made from, since
# KLayout writes the date into each
$(GDS)/5_4_fill.stamp: $(PNR)/5_4_fill.def FORCE
	@scripts/stamp $@ flow/gds.py $<

$(GDS)/5_4_fill.gds: $(GDS)/5_4_fill.stamp
	@mkdir -p $(GDS)
	@echo "layout: GDS of the filled rows"
	@$(call gds_from_def,$(PNR)/5_4_fill.def,$@,$(GDS)/5_4_fill_gds.log)

# FILL_EXTRA names a script that adds squares to the fill's own, with the
# same inputs and the first squares as its base; the main level sets none.
FILL_EXTRA ?=

$(GDS)/metal_fill.stamp: $(GDS)/5_4_fill.gds FORCE
	@scripts/stamp $@ flow/fill.py flow/gds.py $(FILL_EXTRA) $(PNR)/5_4_fill.def

$(GDS)/metal_fill.txt: $(GDS)/metal_fill.stamp
	@echo "layout: metal fill squares"
	@klayout -zz -r flow/fill.py -rd gds=$(abspath $(GDS)/5_4_fill.gds) -rd rects=$(abspath $@)$(if $(FILL_EXTRA),.base) \
	  -rd def=$(abspath $(PNR)/5_4_fill.def) -rd top=$(TOP) -rd macros=$(SRAM_MASTER) \
	  > $(GDS)/fill.log 2>&1 || { tail -5 $(GDS)/fill.log; rm -f $@; exit 1; }
	@sed -n '/^layer/,$$p' $(GDS)/fill.log
ifneq ($(FILL_EXTRA),)
	@echo "layout: metal fill squares added by $(FILL_EXTRA)"
	@klayout -zz -r $(FILL_EXTRA) -rd gds=$(abspath $(GDS)/5_4_fill.gds) -rd base=$(abspath $@).base \
	  -rd rects=$(abspath $@) -rd def=$(abspath $(PNR)/5_4_fill.def) -rd top=$(TOP) -rd macros=$(SRAM_MASTER) \
	  > $(GDS)/fill_extra.log 2>&1 || { tail -5 $(GDS)/fill_extra.log; rm -f $@; exit 1; }
	@grep '^fill' $(GDS)/fill_extra.log
	@rm -f $@.base
endif

$(PNR)/5_5_metal_fill.stamp: $(PNR)/5_4_fill.odb $(GDS)/metal_fill.txt FORCE
	@STAMP_TEXT="$(FLOW_VIEWS)" scripts/stamp $@ flow/metal_fill.tcl $(FLOW_COMMON) $(SDC) \
	  $(PNR)/5_4_fill.odb $(GDS)/metal_fill.txt

$(PNR)/5_5_metal_fill.odb: $(PNR)/5_5_metal_fill.stamp
	@echo "layout: 5_5_metal_fill"
	METAL_FILL_RECTS=$(abspath $(GDS)/metal_fill.txt) $(call route,flow/metal_fill.tcl,$(PNR)/5_5_metal_fill.log)
	@cat $(PNR)/5_5_metal_fill.rpt

# Reports and the failure checks, in a session of their own
$(PNR)/3_place_checks.stamp: $(PNR)/3_4_detail_place.odb FORCE
	@STAMP_TEXT="$(FLOW_VIEWS)" scripts/stamp $@ flow/place_checks.tcl $(FLOW_COMMON) $(SDC) $<

$(PNR)/3_place_timing.rpt: $(PNR)/3_place_checks.stamp
	@echo "layout: placement checks"
	$(call route,flow/place_checks.tcl,$(PNR)/3_place_checks.log) || \
	  { grep '^FAIL' $(PNR)/3_place_checks.log; rm -f $@; exit 1; }
	@head -2 $@

# ---------------------------------------------------------------------------
# Global route check
# ---------------------------------------------------------------------------

# Congestion of the global route: the blockage and reserve of every gcell
# come from the router on the database before global routing
$(PNR)/5_1_congestion.rpt: $(PNR)/5_1_global_route.odb $(PNR)/4_2_clock_repair.odb \
                          scripts/check_congestion.tcl flow/settings.tcl
	@echo "layout: congestion check"
	@for pass in blockage reserve; do \
	  CONGESTION_PASS=$$pass CONGESTION_DB=$(abspath $(PNR))/4_2_clock_repair.odb \
	    $(call route,scripts/check_congestion.tcl,$(PNR)/5_1_congestion_$$pass.log) || exit 1; \
	done
	@$(call route,scripts/check_congestion.tcl,$(PNR)/5_1_congestion.log); status=$$?; \
	  sed -n '/^layer/,/^check_congestion/p' $(PNR)/5_1_congestion.log; \
	  if [ $$status -ne 0 ]; then rm -f $@; exit 1; fi

check-congestion: $(PNR)/5_1_congestion.rpt

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------

# $(call gds_from_def,DEF,GDS,LOG)
gds_from_def = klayout -zz -r flow/gds.py -rd def=$(abspath $(1)) -rd gds=$(abspath $(2)) \
  -rd lefs="$(TECH_LEF) $(STDCELL_LEF) $(SRAM_LEF)" -rd cells="$(STDCELL_GDS) $(SRAM_GDS)" \
  -rd map=$(LAYER_MAP) -rd top=$(TOP) > $(3) 2>&1 || { tail -5 $(3); rm -f $(2); exit 1; }

# The final GDS carries the metal fill of the database
$(GDS)/$(TOP).stamp: $(PNR)/6_final.def FORCE
	@scripts/stamp $@ flow/gds.py $<

$(GDS)/$(TOP).gds: $(GDS)/$(TOP).stamp
	@mkdir -p $(GDS)
	@echo "layout: GDS"
	@$(call gds_from_def,$(PNR)/6_final.def,$@,$(GDS)/gds.log)
	@tail -1 $(GDS)/gds.log

# The kit's DRC with its density rules
.PHONY: density check-fill

DENSITY_CONFIG := signoff/$(TOP)_density.toml

density: $(GDS)/$(TOP).gds
	signoff run $(DENSITY_CONFIG) --only drc -j $(THREADS)

# Power and static drop over the memory test, from the bench run that
# starts it with pixel lines streaming
.PHONY: test-power

TEST_POWER_CONFIG := signoff/$(TOP)_test_power.toml

test-power: $(PNR)/6_final.def
	signoff run $(TEST_POWER_CONFIG) --only power,ir --out $(BUILD)/test_power

# Setup and hold of each mode at each corner with the fill, against the
# same layout extracted without it, which is what sign-off's extraction sees
.PHONY: check-fill-timing

check-fill-timing: $(PNR)/6_final.odb scripts/fill_timing.tcl
	@failed=; for mode in $(MODES); do for corner in $(CORNERS); do \
	  FILL_TIMING_MODE=$$mode FILL_TIMING_CORNER=$$corner \
	    $(call route,scripts/fill_timing.tcl,$(PNR)/fill_timing_$${mode}_$$corner.log) || failed=1; \
	  grep -E '^(fill_timing|  )' $(PNR)/fill_timing_$${mode}_$$corner.log || tail -3 $(PNR)/fill_timing_$${mode}_$$corner.log; \
	done; done; test -z "$$failed"

# Capacitance of the decap cells that the flow settings give, from the
# kit's transistor models. The kit's simulator start-up file is needed
# beside the deck, so the run goes in a temporary folder.
.PHONY: decap-capacitance

decap-capacitance: scripts/decap_capacitance.sp
	@mkdir -p $(BUILD)
	@run=$$(mktemp -d) && cp $(PDK_ROOT)/ihp-sg13g2/libs.tech/ngspice/.spiceinit $< $$run/ && \
	  (cd $$run && PDK=ihp-sg13g2 ngspice -b decap_capacitance.sp) > $(BUILD)/decap_capacitance.log 2>&1; \
	  status=$$?; rm -rf $$run; \
	  grep '^decap_capacitance:' $(BUILD)/decap_capacitance.log && test $$status -eq 0 || \
	  { tail -5 $(BUILD)/decap_capacitance.log; exit 1; }

# Sign-off's parasitics from the final DEF and from the same DEF without
# its FILLS section. Equal files, but for the date, show that sign-off's
# extraction leaves the fill out, which the target then states.
.PHONY: fill-probe

PROBE := $(BUILD)/probe

fill-probe: $(PNR)/6_final.def
	@rm -rf $(PROBE) && mkdir -p $(PROBE)
	@grep -q '^FILLS ' $< || { echo "fill probe: $< holds no FILLS section"; exit 1; }
	@sed '/^FILLS /,/^END FILLS/d' $< > $(PROBE)/6_final_nofill.def
	signoff run $(SIGNOFF_CONFIG) --only parasitics --out $(PROBE)/fill > $(PROBE)/fill.log 2>&1
	signoff run $(SIGNOFF_CONFIG) --only parasitics -D def=$(PROBE)/6_final_nofill.def \
	  --out $(PROBE)/nofill > $(PROBE)/nofill.log 2>&1
	@ls $(PROBE)/fill/parasitics/*.spef > /dev/null || exit 1
	@for spef in $(PROBE)/fill/parasitics/*.spef; do \
	  name=$$(basename $$spef); \
	  test -f $(PROBE)/nofill/parasitics/$$name || { echo "fill probe: no $$name without fill"; exit 1; }; \
	  grep -v '^\*DATE' $$spef > $(PROBE)/fill_$$name; \
	  grep -v '^\*DATE' $(PROBE)/nofill/parasitics/$$name > $(PROBE)/nofill_$$name; \
	  if cmp -s $(PROBE)/fill_$$name $(PROBE)/nofill_$$name; then \
	    echo "fill probe: $$name is the same with and without fill"; \
	  else echo "fill probe: $$name changes with the fill"; exit 1; fi; \
	done

# The GDS holds exactly the squares of the fill script, and its densities
check-fill: $(GDS)/$(TOP).gds $(GDS)/metal_fill.txt scripts/check_fill.py
	@klayout -zz -r scripts/check_fill.py -rd gds=$(abspath $<) -rd rects=$(abspath $(GDS)/metal_fill.txt) \
	  -rd top=$(TOP) > $(GDS)/check_fill.log 2>&1; status=$$?; \
	  grep -E '^(layer|Metal|TopMetal|Activ|GatPoly|window|PASS|FAIL|check_fill)' $(GDS)/check_fill.log || tail -5 $(GDS)/check_fill.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^check_fill: PASS' $(GDS)/check_fill.log; then exit 1; fi

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

VIEW_ENV = VIEW_DIR=$(abspath $(VIEWS)) VIEW_SDC=$(abspath $(VIEWS))/sdc/func.sdc
MODES    := func shift

# Typical corner, written for estimates only and never signed off
export STDCELL_TYP_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export SRAM_TYP_LIB    := $(KIT)/sg13g2_sram/lib/$(SRAM_MASTER)_typ_1p20V_25C.lib

views: $(VIEWS)/$(TOP)_typ.lib $(VIEWS)/$(TOP)_typ.spef \
       $(foreach mode,$(MODES),$(VIEWS)/$(TOP)_$(mode).sdc) $(GDS)/$(TOP).gds

# The Liberty views are timed without the port drivers of the SDC
$(VIEWS)/sdc/func.sdc: constraints/func.sdc constraints/interfaces.sdc
	@mkdir -p $(VIEWS)/sdc
	@cp constraints/func.sdc $@
	@sed '/set_driving_cell/d' constraints/interfaces.sdc > $(VIEWS)/sdc/interfaces.sdc

$(VIEWS)/$(TOP)_%.lib: $(PNR)/6_final.odb flow/views.tcl flow/settings.tcl $(VIEWS)/sdc/func.sdc
	@echo "views: Liberty, $* corner"
	@VIEW_CORNER=$* $(VIEW_ENV) $(call route,flow/views.tcl,$(VIEWS)/$(TOP)_$*.log) || \
	  { tail -5 $(VIEWS)/$(TOP)_$*.log; exit 1; }

# The typical SPEF is extracted in the session of its Liberty view
$(VIEWS)/$(TOP)_typ.lib $(VIEWS)/$(TOP)_typ.spef &: $(PNR)/6_final.odb flow/views.tcl flow/settings.tcl \
                                                    $(VIEWS)/sdc/func.sdc
	@echo "views: Liberty and parasitics, typ corner (not signed off)"
	@VIEW_CORNER=typ $(VIEW_ENV) $(call route,flow/views.tcl,$(VIEWS)/$(TOP)_typ.log) || \
	  { tail -5 $(VIEWS)/$(TOP)_typ.log; exit 1; }

$(VIEWS)/$(TOP).lef: $(PNR)/6_final.odb flow/abstract.tcl flow/settings.tcl
	@mkdir -p $(VIEWS)
	@echo "views: abstract"
	@$(VIEW_ENV) $(call route,flow/abstract.tcl,$(VIEWS)/abstract.log) || \
	  { tail -5 $(VIEWS)/abstract.log; exit 1; }

# Constraints of each mode with the port budgets resolved against this
# layout, then read in plain OpenSTA without the sign-off helper. Any
# warning there, or a trace of the helper in the file, fails the view.
$(VIEWS)/$(TOP)_%.sdc: $(PNR)/6_final.odb $(PNR)/6_final.v constraints/%.sdc constraints/interfaces.sdc \
                       flow/handoff_sdc.tcl flow/handoff_sdc_read.tcl flow/settings.tcl
	@mkdir -p $(VIEWS)
	@echo "views: constraints, $* mode"
	@VIEW_MODE=$* $(VIEW_ENV) $(call route,flow/handoff_sdc.tcl,$(VIEWS)/$(TOP)_$*_sdc.log) || \
	  { tail -5 $(VIEWS)/$(TOP)_$*_sdc.log; rm -f $@; exit 1; }
	@if grep -n -E '^\s*source\b|signoff|at_mean_arrival|mean_clock_arrival' $@; then \
	  echo "views: $@ still leans on the sign-off helper"; rm -f $@; exit 1; fi
	@VIEW_MODE_SDC=$(abspath $@) VIEW_NETLIST=$(abspath $(PNR)/6_final.v) VIEW_TOP=$(TOP) \
	  VIEW_SPEF=$(abspath $(PNR)/6_final_slow.spef) \
	  sta -no_init -no_splash -exit flow/handoff_sdc_read.tcl > $(VIEWS)/$(TOP)_$*_read.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] || grep -E '^(Warning|Error)' $(VIEWS)/$(TOP)_$*_read.log; then \
	    echo "views: $@ does not read cleanly in OpenSTA"; tail -5 $(VIEWS)/$(TOP)_$*_read.log; rm -f $@; exit 1; fi
	@grep -E '^(handoff_sdc|worst slack)' $(VIEWS)/$(TOP)_$*_sdc.log $(VIEWS)/$(TOP)_$*_read.log | sed 's/^[^:]*://'

# The functional mode under the name that earlier hand-offs used
$(VIEWS)/$(TOP).sdc: $(VIEWS)/$(TOP)_func.sdc
	@cp $< $@

$(VIEWS)/$(TOP).v: $(PNR)/6_final.v
	@mkdir -p $(VIEWS)
	@cp $< $@

$(VIEWS)/$(TOP)_%.spef: $(PNR)/6_final.odb
	@mkdir -p $(VIEWS)
	@cp $(PNR)/6_final_$*.spef $@

# ---------------------------------------------------------------------------
# Checks and pictures
# ---------------------------------------------------------------------------

picture: doc/figures/placed.png doc/figures/routed.png

doc/figures/placed.png: $(PNR)/3_place.def scripts/picture.tcl
	@mkdir -p doc/figures
	PICTURE_DEF=$(abspath $<) PICTURE_FILE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit scripts/picture.tcl > $(PNR)/picture.log 2>&1

doc/figures/routed.png: $(PNR)/6_final.def scripts/picture.tcl
	@mkdir -p doc/figures
	PICTURE_DEF=$(abspath $<) PICTURE_FILE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit scripts/picture.tcl > $(PNR)/picture_routed.log 2>&1

check-floorplan: $(PNR)/3_place.def
	@$(call route,scripts/check_floorplan.tcl,$(PNR)/check_floorplan.log); status=$$?; \
	  grep -E '^(PASS|FAIL|check_floorplan)' $(PNR)/check_floorplan.log || tail -5 $(PNR)/check_floorplan.log; \
	  exit $$status

early: $(PNR)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(PNR)/3_place.def

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

# Builds whatever changed up to the GDS and the views of release 1.3's
# level, then runs its sign-off, every project check and its power with the
# macros priced by their schedule. Then checks that its final DEF is release
# 1.3's, builds the ECO level on that layout with the sign-off's parasitics,
# and does the same for the ECO level, with the equivalence checker's proof,
# the scan shift's power and the list of wires that the router changed on
# its own. From a clean checkout, or after make clean,
# that is every stage. Fails if any step fails. The sign-off runs stay on
# lines of their own, since make -n runs lines that call make.
ECO_SIGNOFF_CONFIG := signoff/$(TOP)_eco1.toml
SIGNOFF_FAILED     := $(BUILD)/signoff.failed

signoff: gds views
	@rm -f $(SIGNOFF_FAILED)
	signoff run $(SIGNOFF_CONFIG) || echo "sign-off of $(TOP)" >> $(SIGNOFF_FAILED)
	@for step in own-checks test-power power-schedule check-start-digest eco-views check-eco-frozen; do \
	  $(MAKE) --no-print-directory $$step || echo "$$step" >> $(SIGNOFF_FAILED); done
	signoff run $(ECO_SIGNOFF_CONFIG) || echo "sign-off of $(TOP)_eco1" >> $(SIGNOFF_FAILED)
	@for step in eco-own-checks eco-equiv eco-sim eco-test-power eco-shift-power eco-power-schedule eco-route-diff; do \
	  $(MAKE) --no-print-directory $$step || echo "$$step" >> $(SIGNOFF_FAILED); done
	@if [ -f $(SIGNOFF_FAILED) ]; then echo "make signoff failed:"; sed 's/^/  /' $(SIGNOFF_FAILED); exit 1; fi
	@echo "make signoff: both levels signed off and every project check passed"

own-checks:
	@failed=; \
	  for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check $(FINAL_CHECK_VARS) || failed="$$failed $$check"; done; \
	  if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	  echo "own checks: pass"

clean:
	rm -rf $(SYNTH) $(PNR) $(GDS) $(VIEWS)

include tools/sim.mk
include scripts/checks.mk
include eco/eco.mk
include eco/checks.mk
include eco/digest.mk
include scripts/power.mk
include tests/word/word.mk
include ci.mk
