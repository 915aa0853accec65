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

.PHONY: eco-sources eco-quick eco-synth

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
