# ===========================================================================
# eco.mk  Patched sources of the ECO level
# ===========================================================================

ECO_LEVEL  := $(TOP)_eco1
ECO        := $(BUILD)/eco1
ECO_SRC    := $(ECO)/src
ECO_DESIGN := eco/design.json

ECO_PATCHES := eco/rtl.patch eco/tb.patch

.PHONY: eco-sources

eco-sources: $(ECO_SRC)/patched.stamp

# The locked RTL and bench are copied and patched. A hunk that no longer
# applies exactly, without fuzz, fails the build.
$(ECO_SRC)/patched.stamp: $(wildcard rtl/*.sv tb/*.sv) $(ECO_PATCHES)
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  patch --batch --fuzz=0 --no-backup-if-mismatch -p1 -d $(ECO_SRC) -i $(abspath $$patch) \
	    > $(ECO_SRC)/$$(basename $$patch).log 2>&1 || \
	    { cat $(ECO_SRC)/$$(basename $$patch).log; echo "eco: $$patch does not apply"; rm -rf $(ECO_SRC); exit 1; }; \
	done
	@touch $@
	@echo "eco: sources patched in $(ECO_SRC)"

# ---------------------------------------------------------------------------
# Synthesis of the patched RTL
# ---------------------------------------------------------------------------

ECO_SYNTH := $(ECO)/synth

# The unchanged synthesis script on the patched copy. Its own stamp decides
# whether the netlist is made again. The stamp stands for the netlist, since
# the main flow's rule for the netlist is the one that a sub-make with the
# ECO's folders takes.
ECO_SYNTH_DONE := $(ECO)/synth.done

eco-synth: $(ECO_SYNTH_DONE)

$(ECO_SYNTH_DONE): $(ECO_SRC)/patched.stamp FORCE
	@$(MAKE) --no-print-directory synth RTL_DIR=$(ECO_SRC)/rtl SYNTH=$(ECO_SYNTH)
	@cmp -s $(ECO_SYNTH)/inputs.stamp $@ || cp $(ECO_SYNTH)/inputs.stamp $@

# ---------------------------------------------------------------------------
# Start of the ECO
# ---------------------------------------------------------------------------

# Release 1.3's final DEF, read-only and outside the folders that the ECO
# writes, is the start that the frozen check compares with. Its digest is
# checked before it is taken.
ECO_START     := $(ECO)/start
ECO_PNR       := $(ECO)/pnr
ECO_PATCH     := $(ECO)/patch
ECO_START_RC  := $(ECO)/start_parasitics
ECO_SPEF_SLOW := $(ECO_START_RC)/parasitics/slow_1p08V_125C.spef
ECO_SPEF_FAST := $(ECO_START_RC)/parasitics/fast_1p32V_m40C.spef

$(ECO_START)/$(TOP).def: $(PNR)/6_final.def eco/start_def.sha256
	@$(MAKE) --no-print-directory check-start-digest
	@mkdir -p $(ECO_START)
	@rm -f $@ && cp $< $@ && chmod a-w $@

# Sign-off's own extraction of the start, which the ECO's first repair uses
# for every net that it does not change
$(ECO_SPEF_SLOW) $(ECO_SPEF_FAST) &: $(ECO_START)/$(TOP).def
	@echo "eco: sign-off's parasitics of the start"
	signoff run $(SIGNOFF_CONFIG) --only parasitics -D def=$(abspath $<) --out $(ECO_START_RC) > $(ECO)/start_parasitics.log 2>&1 || \
	  { tail -5 $(ECO)/start_parasitics.log; exit 1; }
	@ls $(ECO_SPEF_SLOW) $(ECO_SPEF_FAST) > /dev/null

# The routed rows of the start, before the metal fill, which the ECO redoes
$(ECO_PNR)/eco_0_start.odb: $(PNR)/5_4_fill.odb $(ECO_START)/$(TOP).def
	@mkdir -p $(ECO_PNR)
	@cp $< $@

# ---------------------------------------------------------------------------
# Patch
# ---------------------------------------------------------------------------

# The units whose RTL the patches change. Their points also need equal
# structure where random values cannot tell two functions apart.
ECO_CHANGED := u_mbist.* u_line_store.*.u_compare.* u_line_store.*.u_macro

# Registers whose new input cones are copied whole. Their functions differ
# from the start's only in values that random words did not reach, and the
# sign-off's equivalence and RTL checks showed seven of them wrong after
# the random compare of a trial (run 028). The same logic of the other
# compare units, and the first failure's bit and macro, are listed too. The
# registers that a sol in the fifth cycle of a pair reaches differ only at
# that age: the patch's own check found the history count wrong after the
# random compare, and the sign-off's equivalence the line-done flags and
# the framing errors on a trial layout (run 047).
ECO_COPY := u_axi_regs.s_axi_rdata[0] u_axi_regs.s_axi_rdata[1] \
            $(foreach strip,trail0 trail1 lead0 lead1 lead2,$(foreach bit,0 1 2 3 4 5,u_line_store.u_$(strip).u_compare.fail_bit[$(bit)])) \
            $(foreach bit,0 1 2 3 4 5,u_mbist.first_bit[$(bit)]) $(foreach bit,0 1 2,u_mbist.first_macro[$(bit)]) \
            $(foreach bit,0 1 2,u_control.history_count[$(bit)]) u_control.trail_done u_control.lead_done \
            u_input.error_detected $(foreach array,0 1,$(foreach bit,1 2,u_input.g_array[$(array)].errors[$(bit)]))

# The scan enable and test mode stay free in the compare. Held at 0 they
# made the macro enables' scan gating look redundant, and a patch of run
# 029 dropped it, so the macros ran in a third of the shift cycles.
$(ECO_PATCH)/edits.tsv: $(PNR)/6_final.v $(PNR)/6_final.def $(SYNTH)/$(TOP).v $(ECO_SYNTH_DONE) \
                        scripts/eco_patch.py eco/eco.mk
	@mkdir -p $(ECO_PATCH)
	@echo "eco: patch of the layout's netlist"
	@python3 scripts/eco_patch.py \
	  --liberty $(STDCELL_SLOW_LIB) --liberty $(SRAM_SLOW_LIB) \
	  --layout $(PNR)/6_final.v --def $(PNR)/6_final.def \
	  --start-synthesis $(SYNTH)/$(TOP).v --synthesis $(ECO_SYNTH)/$(TOP).v \
	  --scan-flop sg13g2_dfrbpq_1=sg13g2_sdfrbpq_1 --scan-flop sg13g2_dfrbpq_2=sg13g2_sdfrbpq_2 \
	  $(foreach unit,$(ECO_CHANGED),--changed '$(unit)') $(foreach register,$(ECO_COPY),--copy '$(register)') \
	  --width 4096 --edits $@.part --report $(ECO_PATCH)/patch.rpt > $(ECO_PATCH)/patch.log 2>&1 || \
	  { tail -20 $(ECO_PATCH)/patch.log; exit 1; }
	@mv $@.part $@
	@grep -E '^(lanes|points|patch|check)' $(ECO_PATCH)/patch.rpt

# ---------------------------------------------------------------------------
# Layout stages
# ---------------------------------------------------------------------------

ECO_ENV = PNR_DIR=$(abspath $(ECO_PNR)) ECO_EDITS=$(abspath $(ECO_PATCH)/edits.tsv) \
          ECO_SPEF_SLOW=$(abspath $(ECO_SPEF_SLOW)) ECO_SPEF_FAST=$(abspath $(ECO_SPEF_FAST))

ECO_COMMON := eco/common.tcl $(FLOW_COMMON) $(SDC)

$(ECO_PNR)/eco_2_repair.stamp: $(ECO_PNR)/eco_0_start.odb $(ECO_PATCH)/edits.tsv $(ECO_SPEF_SLOW) $(ECO_SPEF_FAST) FORCE
	@STAMP_TEXT="$(FLOW_VIEWS)" scripts/stamp $@ eco/patch.tcl $(ECO_COMMON) \
	  $(ECO_PNR)/eco_0_start.odb $(ECO_PATCH)/edits.tsv

$(ECO_PNR)/eco_2_repair.odb: $(ECO_PNR)/eco_2_repair.stamp
	@echo "eco: patch, placement, scan and repair"
	@$(ECO_ENV) $(call route,eco/patch.tcl,$(ECO_PNR)/eco_2_repair.log) || \
	  { grep -E 'Error|eco:' $(ECO_PNR)/eco_2_repair.log | tail -10; exit 1; }
	@grep -E '^eco:' $(ECO_PNR)/eco_2_repair.log | grep -v 'clocked from'

$(ECO_PNR)/eco_3_route.stamp: $(ECO_PNR)/eco_2_repair.odb FORCE
	@STAMP_TEXT="$(FLOW_VIEWS)" scripts/stamp $@ eco/route.tcl $(ECO_COMMON) $(ECO_PNR)/eco_2_repair.odb

$(ECO_PNR)/5_4_fill.odb: $(ECO_PNR)/eco_3_route.stamp
	@echo "eco: detailed route and repair on extracted wires"
	@$(ECO_ENV) $(call route,eco/route.tcl,$(ECO_PNR)/eco_3_route.log) || \
	  { grep -E 'Error|eco:' $(ECO_PNR)/eco_3_route.log | tail -10; exit 1; }

.PHONY: eco-synth eco-patch eco-layout eco-final eco-views

eco-patch: $(ECO_PATCH)/edits.tsv
eco-layout: $(ECO_PNR)/5_4_fill.odb

# Metal fill, final database, GDS and hand-off views by the main flow's
# rules on the ECO's folders, which take the ECO's filled rows as they are
ECO_MAKE = $(MAKE) --no-print-directory PNR=$(ECO_PNR) GDS=$(ECO)/gds VIEWS=$(ECO)/views CHECKS=$(ECO)/checks \
  SYNTH=$(ECO_SYNTH) RTL_DIR=$(ECO_SRC)/rtl FILL_EXTRA=eco/fill_metal2.py -o $(ECO_PNR)/5_4_fill.odb -o $(ECO_PNR)/5_4_fill.def

eco-final: $(ECO_PNR)/5_4_fill.odb
	@$(ECO_MAKE) final

eco-views: eco-final
	@$(ECO_MAKE) gds views

# ---------------------------------------------------------------------------
# Frozen table
# ---------------------------------------------------------------------------

# The committed table must list exactly the cells that this patch removes
ECO_FROZEN := signoff/$(ECO_LEVEL)_frozen.toml

.PHONY: eco-frozen check-eco-frozen

eco-frozen: $(ECO_PATCH)/edits.tsv scripts/eco_frozen.py
	@python3 scripts/eco_frozen.py $< --start $(ECO_START)/$(TOP).def --output $(ECO_FROZEN)

check-eco-frozen: $(ECO_PATCH)/edits.tsv scripts/eco_frozen.py
	@python3 scripts/eco_frozen.py $< --start $(ECO_START)/$(TOP).def --output $(ECO_PATCH)/frozen.toml > /dev/null
	@cmp -s $(ECO_PATCH)/frozen.toml $(ECO_FROZEN) || \
	  { echo "eco: $(ECO_FROZEN) does not list this patch's removed cells; run make eco-frozen"; exit 1; }
	@echo "eco: frozen table matches the patch"

# ---------------------------------------------------------------------------
# Power with the macros priced by their schedule
# ---------------------------------------------------------------------------

.PHONY: eco-power-schedule

eco-power-schedule:
	@$(MAKE) --no-print-directory power-schedule POWER_LEVEL=$(ECO_LEVEL) POWER_TEST_OUT=$(ECO)/test_power \
	  POWER_REPORT=$(ECO)/power_schedule.rpt

# ---------------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------------

.PHONY: eco-picture

eco-picture: doc/figures/eco_routed.png

doc/figures/eco_routed.png: $(ECO_PNR)/6_final.def scripts/picture.tcl
	@mkdir -p doc/figures
	PICTURE_DEF=$(abspath $<) PICTURE_FILE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit scripts/picture.tcl > $(ECO_PNR)/picture.log 2>&1
