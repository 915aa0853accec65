# ==============================================================
# Makefile  Oncilla-UTX build, checks and hand-off package
# ==============================================================

SHELL      := /bin/bash
PYTHON     ?= python3
SIGNOFF    ?= signoff
CONFIG     := signoff/oncilla_utx.toml
VARIANT    ?= base
BUILD      := build

.PHONY: all test model-test cases quick early floorplan-check slvt-check utilization-check scan-check pin-compare signoff clean

all: test

# --------------------------------------------------------------
# Reference model and test cases
# --------------------------------------------------------------

model-test:
	$(PYTHON) -m unittest discover -s tests -p 'test_*.py'

cases:
	$(PYTHON) -m model.cases

# --------------------------------------------------------------
# Flow (synthesis, floorplan, placement, routing): flow.mk
# --------------------------------------------------------------

include flow.mk

# --------------------------------------------------------------
# Checks of the project's own
# --------------------------------------------------------------

floorplan-check: $(BUILD)/$(VARIANT)/placed.def
	$(PYTHON) scripts/floorplan_check.py $< --config flow/config.mk --util-min 40 --util-max 48 $(FLOORPLAN_CHECK_ARGS)

slvt-check: $(BUILD)/$(VARIANT)/placed.def
	$(PYTHON) scripts/slvt_share.py $< --max 28

utilization-check: $(BUILD)/$(VARIANT)/placed.def
	$(PYTHON) scripts/utilization.py $< --max 48

SCAN_NETLIST ?= $(BUILD)/$(VARIANT)/final.v

scan-check:
	bash tools/scan_shift.sh $(SCAN_NETLIST) $(BUILD)/$(VARIANT)/scan

# --------------------------------------------------------------
# Sign-off
# --------------------------------------------------------------

quick:
	$(SIGNOFF) run $(CONFIG) -j 4 --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/quick

early: $(BUILD)/$(VARIANT)/placed.def
	$(SIGNOFF) run $(CONFIG) -D variant=$(VARIANT) --early $< --out $(BUILD)/signoff/early-$(VARIANT)

signoff:
	bash scripts/signoff_steps.sh

# --------------------------------------------------------------
# Hand-off package after sign-off: handoff.mk
# --------------------------------------------------------------

include handoff.mk

pin-compare: $(BUILD)/flow/placed.def $(BUILD)/flow/narrow/placed.def
	$(PYTHON) scripts/pin_compare.py $^

test:
	bash scripts/test_steps.sh

clean:
	rm -rf $(BUILD)/*

# --------------------------------------------------------------
# Pictures for runs/
# --------------------------------------------------------------

runs/placed_$(VARIANT).png: $(BUILD)/flow/placed.png
	convert $< -resize 800x -colors 64 $@
