# ==============================================================
# eco.mk  Engineering change 1 on the routed release layouts
# ==============================================================

ECO_DIR      := $(FLOW_ROOT)/build/eco
ECO_SRC      := $(ECO_DIR)/src
ECO_CONFIG   := signoff/oncilla_utx_eco.toml
ECO_PATCHES  := $(wildcard $(addprefix $(FLOW_ROOT)/eco/,rtl.patch model.patch tb.patch))
ECO_ORIGINAL := $(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv $(FLOW_ROOT)/tb/*.sv $(FLOW_ROOT)/tb/macros/* \
                  $(FLOW_ROOT)/model/*.py $(FLOW_ROOT)/tests/cases/*))

# Run in the patched copy after the patches, when the model's change
# adds case files.
ECO_CASES_COMMAND ?=

.PHONY: eco-picture eco-views eco-frozen eco eco-sources eco-quick eco-synth eco-compare eco-layout eco-final

# --------------------------------------------------------------
# Patched copy of the RTL, model and testbench
# --------------------------------------------------------------
$(FLOW_STAMPS)/eco_sources: FORCE
	$(call stamp,$@,$(ECO_PATCHES) $(ECO_ORIGINAL),$(ECO_CASES_COMMAND))

$(ECO_SRC)/patched: $(FLOW_STAMPS)/eco_sources
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r $(FLOW_ROOT)/rtl $(FLOW_ROOT)/tb $(FLOW_ROOT)/model $(FLOW_ROOT)/tests $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "patch $$(basename $$patch)"; \
	  patch -s -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	@$(if $(ECO_CASES_COMMAND),cd $(ECO_SRC) && $(ECO_CASES_COMMAND),true)
	@touch $@

eco-sources: $(ECO_SRC)/patched

eco-quick: $(ECO_SRC)/patched
	$(SIGNOFF) run $(ECO_CONFIG) -j 4 --only lock,design,bench --out $(BUILD)/signoff/eco-quick

# --------------------------------------------------------------
# Synthesis of the patched RTL, with the release's script
# --------------------------------------------------------------
ECO_RTL = $(ECO_SRC)/rtl/oncilla_pkg.sv $(filter-out %/oncilla_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))

$(FLOW_STAMPS)/eco_synth: $(ECO_SRC)/patched FORCE
	$(call stamp,$@,$(ECO_RTL) $(FLOW_SDC) $(SYNTH_SCRIPTS),$(FLOW_TOP) $(SYNTH_DONT_USE))

$(ECO_DIR)/synth.v: $(FLOW_STAMPS)/eco_synth
	@mkdir -p $(ECO_DIR)/synth
	@rm -f $@
	@echo "synthesis of the patched RTL, log in $(ECO_DIR)/synth.log"
	@cp $(FLOW_SDC) $(ECO_DIR)/synth/synth.sdc
	@$(call run_synthesis,$(FLOW_TOP),$(ECO_RTL),$(ECO_DIR)/synth/synth.sdc,$(ECO_DIR)/synth) \
	  > $(ECO_DIR)/synth.log 2>&1 || { tail -20 $(ECO_DIR)/synth.log; exit 1; }
	@if grep -E '$(SYNTH_LOG_FAIL)' $(ECO_DIR)/synth.log; then \
	  echo "FAIL: synthesis could not apply the constraints above"; exit 1; fi
	@cp $(ECO_DIR)/synth/synth.v $@

eco-synth: $(ECO_DIR)/synth.v

# --------------------------------------------------------------
# Register compare and the patch
# --------------------------------------------------------------
# Endpoints of the register file and the counters are proved equal or
# not by the solver, since a change at one address hides from random
# words. The rest of the design is compared on random words here and
# proved by the sign-off's equivalence check.
ECO_PROVE    = u_regs. u_counters.
ECO_SCRIPTS  = $(FLOW_ROOT)/scripts/eco_compare.py $(FLOW_ROOT)/scripts/eco_netlist.py $(FLOW_ROOT)/scripts/eco_map.py

$(FLOW_STAMPS)/eco_compare: $(ECO_DIR)/synth.v FORCE
	$(call stamp,$@,$(ECO_DIR)/synth.v $(FLOW_BUILD)/synth.v $(ECO_SCRIPTS),$(ECO_PROVE))

$(ECO_DIR)/patch.json: $(FLOW_STAMPS)/eco_compare
	@echo "register compare of the release and patched netlists, in $(ECO_DIR)/compare.txt"
	@$(PYTHON) $(FLOW_ROOT)/scripts/eco_compare.py --old $(FLOW_BUILD)/synth.v --new $(ECO_DIR)/synth.v \
	  --lib $(SYNTH_VT_LIBS) --prove $(ECO_PROVE) --report $(ECO_DIR)/compare.txt --patch $@.new
	@mv $@.new $@

eco-compare: $(ECO_DIR)/patch.json

# --------------------------------------------------------------
# Layout change of one revision
# --------------------------------------------------------------
ECO_OUT       = $(ECO_DIR)/$(FLOW_REVISION)
ECO_VARIANT   = eco_$(FLOW_REVISION)
ECO_RESULTS   = $(FLOW_BUILD)/orfs/results/asap7/$(FLOW_TOP)/$(ECO_VARIANT)
ECO_FILL      = $(foreach vt,L SL,$(addsuffix _ASAP7_75t_$(vt),FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10))

# New registers take an ungated leaf of clk, three new sinks a leaf at
# most, so that no leaf's slew or delay moves much.
ECO_SETTINGS  = ECO_SCAN_CELL=SDFHx1_ASAP7_75t_L ECO_LEAF_PATTERN='clknet_leaf_*_clk' ECO_LEAF_SINKS=3 \
                ECO_SIGNAL_LAYERS=M2-M7 ECO_CLOCK_LAYERS=M4-M7 ECO_LAYER_ADJUSTMENT=0.25 \
                ECO_FILL_CELLS='$(ECO_FILL)'

$(FLOW_STAMPS)/eco_map_$(FLOW_REVISION): $(ECO_DIR)/patch.json FORCE
	$(call stamp,$@,$(ECO_DIR)/patch.json $(FLOW_FINAL)/final.v $(ECO_SCRIPTS),)

$(ECO_OUT)/patch.tcl: $(FLOW_STAMPS)/eco_map_$(FLOW_REVISION) | $(FLOW_FINAL)/final.gds
	@mkdir -p $(ECO_OUT)
	@$(PYTHON) $(FLOW_ROOT)/scripts/eco_map.py --patch $(ECO_DIR)/patch.json --routed $(FLOW_FINAL)/final.v \
	  --lib $(SYNTH_VT_LIBS) --tcl $@.new --report $(ECO_OUT)/map.txt
	@mv $@.new $@

$(FLOW_STAMPS)/eco_layout_$(FLOW_REVISION): $(ECO_OUT)/patch.tcl FORCE
	$(call stamp,$@,$(ECO_OUT)/patch.tcl $(ORFS_RESULTS)/6_final.odb $(FLOW_ROOT)/flow/eco.tcl,$(ECO_SETTINGS))

$(ECO_OUT)/eco.odb: $(FLOW_STAMPS)/eco_layout_$(FLOW_REVISION)
	@echo "layout change of revision $(FLOW_REVISION), log in $(ECO_OUT)/eco.log"
	@rm -f $@
	@env FLOW_LIBS='$(SYNTH_LIBS)' PLATFORM_DIR=$(PLATFORM_DIR) ECO_START_DB=$(ORFS_RESULTS)/6_final.odb \
	  ECO_SDC=$(ORFS_RESULTS)/6_1_fill.sdc ECO_PATCH=$(ECO_OUT)/patch.tcl ECO_REPORT=$(ECO_OUT)/eco.txt \
	  ECO_DRC_REPORT=$(ECO_OUT)/eco_drc.rpt ECO_OUT_DB=$@ $(ECO_SETTINGS) \
	  $(call run_layout_script,$(FLOW_ROOT)/flow/eco.tcl,$(ECO_OUT)/eco.log) > /dev/null || { tail -20 $(ECO_OUT)/eco.log; exit 1; }
	@grep -v '^  ' $(ECO_OUT)/eco.txt

eco-layout: $(ECO_OUT)/eco.odb

# --------------------------------------------------------------
# Timing repair
# --------------------------------------------------------------
# Slews and setup are mended on the router's extraction, and hold with a
# margin of ECO_FLOW_HOLD (ps) on it. Release cells are held in place and
# size.
ECO_FLOW_HOLD   ?= 5
ECO_HOLD_CELLS  := $(shell sed -n 's/^export FLOW_HOLD_CELLS *= *//p' $(FLOW_ROOT)/flow/config.mk)
ECO_ROUTED_SLEW := $(shell sed -n 's/^export FLOW_ROUTED_SLEW *= *//p' $(FLOW_ROOT)/flow/config.mk)
ECO_REPAIR_ENV   = FLOW_SLOW_LIBS='$(SYNTH_LIBS)' FLOW_FAST_LIBS='$(FAST_LIBS)' PLATFORM_DIR=$(PLATFORM_DIR) \
                   ECO_SDC=$(ORFS_RESULTS)/6_1_fill.sdc ECO_HOLD_CELLS='$(ECO_HOLD_CELLS)' $(ECO_SETTINGS)

$(FLOW_STAMPS)/eco_repair_$(FLOW_REVISION): $(ECO_OUT)/eco.odb FORCE
	$(call stamp,$@,$(ECO_OUT)/eco.odb $(FLOW_ROOT)/flow/eco_repair.tcl $(LAYOUT_ECO_HOOK),$(ECO_FLOW_HOLD) $(ECO_ROUTED_SLEW) $(LAYOUT_REPAIR_ARGS) $(ECO_SETTINGS))

$(ECO_OUT)/repaired.odb: $(FLOW_STAMPS)/eco_repair_$(FLOW_REVISION)
	@echo "timing repair of revision $(FLOW_REVISION), log in $(ECO_OUT)/repair.log"
	@rm -f $@
	@env $(ECO_REPAIR_ENV) ECO_DB=$(ECO_OUT)/eco.odb ECO_OUT_DB=$@ ECO_REPAIR_HOOK=$(LAYOUT_ECO_HOOK) \
	  ECO_FLOW_HOLD=$(ECO_FLOW_HOLD) FLOW_ROUTED_SLEW=$(ECO_ROUTED_SLEW) FLOW_REPAIR_ARGS='$(LAYOUT_REPAIR_ARGS)' \
	  $(call run_layout_script,$(FLOW_ROOT)/flow/eco_repair.tcl,$(ECO_OUT)/repair.log) > /dev/null || { tail -20 $(ECO_OUT)/repair.log; exit 1; }
	@grep -E '^ECO repair' $(ECO_OUT)/repair.log

# The repaired layout as DEF, for the sign-off's extraction.
$(FLOW_STAMPS)/eco_repaired_$(FLOW_REVISION): $(ECO_OUT)/repaired.odb FORCE
	$(call stamp,$@,$(ECO_OUT)/repaired.odb $(FLOW_ROOT)/flow/write_final.tcl,)

$(ECO_OUT)/repaired.def: $(FLOW_STAMPS)/eco_repaired_$(FLOW_REVISION)
	@env FLOW_DB=$(ECO_OUT)/repaired.odb FLOW_DEF=$@ FLOW_VERILOG=$(ECO_OUT)/repaired.v FLOW_UNBUFFERED_PORTS='$(FLOW_UNBUFFERED_PORTS)' \
	  $(call run_layout_script,$(FLOW_ROOT)/flow/write_final.tcl,$(ECO_OUT)/write_repaired.log) > /dev/null

# --------------------------------------------------------------
# Hold on the sign-off's parasitics
# --------------------------------------------------------------
# The sign-off extracts the repaired layout, and the last step reads those
# parasitics, not the router's own: at layout 17 the two read the narrow
# revision's worst hold 3 ps apart. Ends under ECO_HOLD_TARGET (ps) get a
# delay cell where their setup slack is over ECO_SETUP_SPARE (ps).
ECO_EXTRACT     = $(BUILD)/signoff/eco-extract-$(FLOW_REVISION)
ECO_HOLD_TARGET ?= 3
ECO_SETUP_SPARE ?= 40

$(ECO_EXTRACT)/parasitics/FF.spef: $(ECO_OUT)/repaired.def
	@echo "sign-off extraction of the repaired layout, in $(ECO_EXTRACT)"
	@$(SIGNOFF) run $(ECO_CONFIG) -D variant=$(FLOW_REVISION) -D stage=repaired -j 8 --only parasitics \
	  --out $(ECO_EXTRACT) > $(ECO_OUT)/extract.log 2>&1 || true
	@grep -E '^(PASS|FAIL) ' $(ECO_OUT)/extract.log || true
	@test -s $(ECO_EXTRACT)/parasitics/SS.spef -a -s $@ || { tail -20 $(ECO_OUT)/extract.log; exit 1; }

$(FLOW_STAMPS)/eco_hold_$(FLOW_REVISION): $(ECO_EXTRACT)/parasitics/FF.spef FORCE
	$(call stamp,$@,$(ECO_OUT)/repaired.odb $(ECO_EXTRACT)/parasitics/SS.spef $(ECO_EXTRACT)/parasitics/FF.spef \
	  $(FLOW_ROOT)/flow/eco_hold.tcl,$(ECO_HOLD_TARGET) $(ECO_SETUP_SPARE) $(ECO_SETTINGS))

$(ECO_OUT)/held.odb: $(FLOW_STAMPS)/eco_hold_$(FLOW_REVISION)
	@echo "hold on sign-off parasitics, revision $(FLOW_REVISION), log in $(ECO_OUT)/hold.log"
	@rm -f $@
	@env $(ECO_REPAIR_ENV) ECO_DB=$(ECO_OUT)/repaired.odb ECO_OUT_DB=$@ \
	  ECO_SPEF_SLOW=$(ECO_EXTRACT)/parasitics/SS.spef ECO_SPEF_FAST=$(ECO_EXTRACT)/parasitics/FF.spef \
	  ECO_HOLD_TARGET=$(ECO_HOLD_TARGET) ECO_SETUP_SPARE=$(ECO_SETUP_SPARE) ECO_DELAY_CELL=HB1xp67_ASAP7_75t_L \
	  ECO_REPORT=$(ECO_OUT)/hold.txt ECO_DRC_REPORT=$(ECO_OUT)/hold_drc.rpt \
	  $(call run_layout_script,$(FLOW_ROOT)/flow/eco_hold.tcl,$(ECO_OUT)/hold.log) > /dev/null || { tail -20 $(ECO_OUT)/hold.log; exit 1; }
	@grep -v '^  ' $(ECO_OUT)/hold.txt

# --------------------------------------------------------------
# Final report, GDS and the sign-off's files
# --------------------------------------------------------------
ORFS_ECO = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk FLOW_VARIANT=$(ECO_VARIANT) \
  FLOW_ROOT=$(FLOW_ROOT) FLOW_BUILD=$(FLOW_BUILD) FLOW_NETLIST=$(FLOW_BUILD)/synth.v \
  FLOW_SDC=$(FLOW_BUILD)/synth.sdc FLOW_OUTLINE=$(FLOW_OUT)/outline.mk \
  FLOW_UNBUFFERED_PORTS='$(FLOW_UNBUFFERED_PORTS)' \
  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(ORFS_DONT_USE)'

$(ECO_RESULTS)/6_final.gds: $(ECO_OUT)/held.odb
	@rm -rf $(ECO_RESULTS) $(FLOW_BUILD)/orfs/logs/asap7/$(FLOW_TOP)/$(ECO_VARIANT) \
	  $(FLOW_BUILD)/orfs/objects/asap7/$(FLOW_TOP)/$(ECO_VARIANT) $(FLOW_BUILD)/orfs/reports/asap7/$(FLOW_TOP)/$(ECO_VARIANT)
	@mkdir -p $(ECO_RESULTS)
	@cp $< $(ECO_RESULTS)/6_1_fill.odb
	@cp $(ORFS_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	@cp $(ORFS_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	@echo "final report and GDS of the changed layout, log in $(ECO_OUT)/final.log"
	@$(ORFS_ECO) do-6_final.sdc do-6_report do-gds > $(ECO_OUT)/final.log 2>&1 || { tail -30 $(ECO_OUT)/final.log; exit 1; }

$(FLOW_STAMPS)/eco_final_$(FLOW_REVISION): $(ECO_RESULTS)/6_final.gds FORCE
	$(call stamp,$@,$(ECO_RESULTS)/6_final.odb $(FLOW_ROOT)/flow/write_final.tcl,)

$(ECO_OUT)/final.gds: $(FLOW_STAMPS)/eco_final_$(FLOW_REVISION)
	@env FLOW_DB=$(ECO_RESULTS)/6_final.odb FLOW_DEF=$(ECO_OUT)/final.def FLOW_VERILOG=$(ECO_OUT)/final.v \
	  FLOW_UNBUFFERED_PORTS='$(FLOW_UNBUFFERED_PORTS)' \
	  $(call run_layout_script,$(FLOW_ROOT)/flow/write_final.tcl,$(ECO_OUT)/write_final.log) > /dev/null
	cp $(ECO_RESULTS)/6_final.odb $(ECO_OUT)/final.odb
	cp $(ECO_RESULTS)/6_final.gds $@

eco-final: $(ECO_OUT)/final.gds eco-frozen

# Both revisions, as `make signoff` builds them.
eco:
	$(MAKE) --no-print-directory VARIANT=base eco-final
	$(MAKE) --no-print-directory VARIANT=narrow eco-final

# The [frozen] table lists the cells that the change removes and its new
# clock sinks. It is committed, and must equal the one of this build.
ECO_FROZEN = $(FLOW_ROOT)/signoff/oncilla_utx_eco_$(FLOW_REVISION).frozen.toml

$(FLOW_STAMPS)/eco_frozen_$(FLOW_REVISION): $(ECO_OUT)/eco.odb FORCE
	$(call stamp,$@,$(ECO_OUT)/eco.txt $(ECO_DIR)/patch.json $(FLOW_ROOT)/scripts/eco_frozen.py,)

$(ECO_OUT)/frozen.toml: $(FLOW_STAMPS)/eco_frozen_$(FLOW_REVISION)
	@$(PYTHON) $(FLOW_ROOT)/scripts/eco_frozen.py --report $(ECO_OUT)/eco.txt --patch $(ECO_DIR)/patch.json \
	  --revision $(FLOW_REVISION) --out $@.new
	@mv $@.new $@

eco-frozen: $(ECO_OUT)/frozen.toml
	@if ! cmp -s $< $(ECO_FROZEN); then \
	  echo "FAIL: $(notdir $(ECO_FROZEN)) differs from this build's table ($<)"; exit 1; fi
	@echo "$(notdir $(ECO_FROZEN)) equals this build's table"

# --------------------------------------------------------------
# Hand-off views of the changed layout
# --------------------------------------------------------------
# The flow's recipe (flow.mk, make_views) on the change's own layout.
ECO_VIEWS_DIR = $(ECO_OUT)/views

$(FLOW_STAMPS)/eco_views_$(FLOW_REVISION): $(ECO_OUT)/final.gds FORCE
	$(call stamp,$@,$(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.spef $(FLOW_SDC) $(VIEWS_SHIFT_SDC) \
	  $(FLOW_ROOT)/flow/write_views.tcl $(FLOW_ROOT)/scripts/views_check.py,$(VIEWS_DROP) $(notdir $(VIEWS)))

$(ECO_VIEWS_DIR)/views.txt: $(FLOW_STAMPS)/eco_views_$(FLOW_REVISION)
	$(call make_views,$(ECO_RESULTS),$(ECO_OUT),$(ECO_OUT),$(ECO_VIEWS_DIR))

eco-views: $(ECO_VIEWS_DIR)/views.txt

# Picture of the change's region for runs/: new cells red, delay cells of
# the last hold step yellow, release cells grey and macros green.
eco-picture: $(ECO_OUT)/final.gds
	@$(PYTHON) $(FLOW_ROOT)/scripts/eco_picture.py $(ECO_OUT)/final.def --out $(FLOW_ROOT)/runs/eco_$(FLOW_REVISION).png
