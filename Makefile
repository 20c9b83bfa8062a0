# ===========================================================================
# Makefile  Synthesis and layout of Tallapoosa-SRE
# ===========================================================================

TOP        := tallapoosa_sre
COEFF_SETS ?= 4
THREADS    := 8

BUILD := build
SYNTH := $(BUILD)/synth
PNR   := $(BUILD)/pnr

RTL_DIR   ?= rtl
RTL_FILES := $(sort $(wildcard $(RTL_DIR)/*.sv))

SDC ?= constraints/func.sdc

SIGNOFF_CONFIG := signoff/$(TOP).toml

# ---------------------------------------------------------------------------
# Kit
# ---------------------------------------------------------------------------

KIT         := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MASTER := RM_IHPSG13_1P_1024x64_c2_bm_bist

export STDCELL_SLOW_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export SRAM_SLOW_LIB    := $(KIT)/sg13g2_sram/lib/$(SRAM_MASTER)_slow_1p08V_125C.lib
export TECH_LEF         := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
export STDCELL_LEF      := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
export SRAM_LEF         := $(KIT)/sg13g2_sram/lef/$(SRAM_MASTER).lef

export THREADS
export PNR_DIR          := $(abspath $(PNR))
export SYNTH_NETLIST    := $(abspath $(SYNTH)/$(TOP).v)
export FLOW_SDC         := $(abspath $(SDC))

include tools/tools.mk

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------

FLOW_COMMON := flow/settings.tcl flow/open.tcl tools/tools.mk
FLOW_VIEWS  := $(SDC) $(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIB) $(TECH_LEF) $(STDCELL_LEF) $(SRAM_LEF)

# Input of each stage: the database of the one before it
stage_input = $(if $(filter 2_1_floorplan,$(1)),$(SYNTH)/$(TOP).v,$(PNR)/$(2).odb)

.PHONY: all synth floorplan place picture check-floorplan early clean FORCE
.DELETE_ON_ERROR:

all: place

synth: $(SYNTH)/$(TOP).v
floorplan: $(PNR)/2_5_grid.odb
place: $(PNR)/3_place.def $(PNR)/3_place_timing.rpt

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

$(PNR)/3_place.def: $(PNR)/3_4_detail_place.odb
	@test -f $@

# Reports and the failure checks, in a session of their own
$(PNR)/3_place_checks.stamp: $(PNR)/3_4_detail_place.odb FORCE
	@STAMP_TEXT="$(FLOW_VIEWS)" scripts/stamp $@ flow/place_checks.tcl $(FLOW_COMMON) $(SDC) $<

$(PNR)/3_place_timing.rpt: $(PNR)/3_place_checks.stamp
	@echo "layout: placement checks"
	$(call route,flow/place_checks.tcl,$(PNR)/3_place_checks.log) || \
	  { grep '^FAIL' $(PNR)/3_place_checks.log; rm -f $@; exit 1; }
	@head -2 $@

# ---------------------------------------------------------------------------
# Checks and pictures
# ---------------------------------------------------------------------------

picture: doc/figures/placed.png

doc/figures/placed.png: $(PNR)/3_place.def scripts/picture.tcl
	@mkdir -p doc/figures
	PICTURE_DEF=$(abspath $<) PICTURE_FILE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit scripts/picture.tcl > $(PNR)/picture.log 2>&1

check-floorplan: $(PNR)/3_place.def
	@$(call route,scripts/check_floorplan.tcl,$(PNR)/check_floorplan.log); status=$$?; \
	  grep -E '^(PASS|FAIL|check_floorplan)' $(PNR)/check_floorplan.log || tail -5 $(PNR)/check_floorplan.log; \
	  exit $$status

early: $(PNR)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(PNR)/3_place.def

clean:
	rm -rf $(SYNTH) $(PNR)
