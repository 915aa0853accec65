# ==============================================================
# handoff.mk  Hand-off package of each routed revision
# ==============================================================

HANDOFF_DIR       = $(BUILD)/handoff
HANDOFF_REVISIONS = base narrow
HANDOFF_MODES     = func shift
HANDOFF_CORNERS   = SS TT FF
HANDOFF_TOP       = oncilla_utx
HANDOFF_TARGETS   = $(addprefix handoff-,$(HANDOFF_REVISIONS))

.PHONY: handoff $(HANDOFF_TARGETS) signoff-excerpt

# --------------------------------------------------------------
# Package
# --------------------------------------------------------------
# The package is made from what build/ holds and never starts the flow,
# the views or the sign-off, so that a package always shows the layout
# that was signed off. The caller runs them first.

# $(call handoff_views,revision)
handoff_views = $(addprefix $(BUILD)/$(1)/views/,$(HANDOFF_TOP).lef $(HANDOFF_TOP).spef \
  $(foreach corner,slow typical fast,$(HANDOFF_TOP)_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TOP)_$(mode).sdc))

# $(call handoff_need,revision)
define handoff_need
	@missing=0; \
	for file in $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.def \
	    $(BUILD)/$(1)/views/views.txt $(call handoff_views,$(1)); do \
	  if [ ! -s $$file ]; then echo "FAIL: $$file is missing or empty"; missing=1; fi; \
	done; \
	if [ $$missing -ne 0 ]; then \
	  echo "FAIL: no hand-off of the $(1) revision; make flow-final flow-views VARIANT=$(1) first"; exit 1; fi
	@if [ $(BUILD)/$(1)/views/views.txt -ot $(BUILD)/$(1)/final.gds ]; then \
	  echo "FAIL: the views of the $(1) revision are older than its layout; make flow-views VARIANT=$(1)"; exit 1; fi
endef

handoff: $(HANDOFF_TARGETS)

$(HANDOFF_TARGETS): handoff-%:
	$(call handoff_need,$*)
	@rm -rf $(HANDOFF_DIR)/$*.new
	@mkdir -p $(HANDOFF_DIR)/$*.new

	@$(PYTHON) scripts/handoff_reports.py --signoff $(BUILD)/signoff/full-$* --revision $* \
	  --def $(BUILD)/$*/final.def --gds $(BUILD)/$*/final.gds \
	  --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) --out $(HANDOFF_DIR)/$*.new/reports

	cp $(BUILD)/$*/final.gds $(HANDOFF_DIR)/$*.new/$(HANDOFF_TOP).gds
	cp $(BUILD)/$*/final.v $(HANDOFF_DIR)/$*.new/$(HANDOFF_TOP).v
	cp $(call handoff_views,$*) $(HANDOFF_DIR)/$*.new/
	@$(PYTHON) scripts/pin_table.py $(BUILD)/$*/final.def -o $(HANDOFF_DIR)/$*.new/$(HANDOFF_TOP)_pins.csv

	@$(PYTHON) scripts/handoff_manifest.py $(HANDOFF_DIR)/$*.new --revision $* --signoff $(BUILD)/signoff/full-$*
	@$(PYTHON) scripts/handoff_check.py $(HANDOFF_DIR)/$*.new --def $(BUILD)/$*/final.def \
	  --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS)

	@rm -rf $(HANDOFF_DIR)/$*
	@mv $(HANDOFF_DIR)/$*.new $(HANDOFF_DIR)/$*
	@echo "hand-off of the $* revision in $(HANDOFF_DIR)/$*"

# --------------------------------------------------------------
# Report excerpts for the run records
# --------------------------------------------------------------
# make signoff-excerpt VARIANT=base SIGNOFF_RUN='layout 15, base revision, commit 0123abc'

signoff-excerpt:
	@if [ -z "$(SIGNOFF_RUN)" ]; then \
	  echo "FAIL: name the run, as SIGNOFF_RUN='layout N, $(VARIANT) revision, commit C'"; exit 1; fi
	@$(PYTHON) scripts/handoff_reports.py --signoff $(BUILD)/signoff/full-$(VARIANT) \
	  --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) \
	  --excerpt runs/signoff_excerpt_$(VARIANT).txt --run '$(SIGNOFF_RUN)'
