# ==============================================================
# flow.mk  Synthesis, floorplan and placement targets
# ==============================================================

FLOW_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(FLOW_ROOT)/tools/tools.mk

FLOW_HOME     ?= /opt/orfs/flow
FLOW_THREADS  ?= 8
FLOW_REVISION ?= $(if $(VARIANT),$(VARIANT),base)
FLOW_UTILIZATION ?= 0.44
FLOW_TOP      ?= oncilla_utx
FLOW_RTL      ?= $(FLOW_ROOT)/rtl/oncilla_pkg.sv \
                 $(filter-out %/oncilla_pkg.sv,$(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv)))
FLOW_SDC      ?= $(FLOW_ROOT)/constraints/oncilla_utx_func.sdc

FLOW_BUILD    := $(FLOW_ROOT)/build/flow
FLOW_OUT      := $(FLOW_BUILD)$(if $(filter base,$(FLOW_REVISION)),,/$(FLOW_REVISION))
FLOW_REPORTS  := $(FLOW_OUT)/reports
FLOW_STAMPS   := $(FLOW_BUILD)/stamps
ORFS_RESULTS  := $(FLOW_BUILD)/orfs/results/asap7/$(FLOW_TOP)/$(FLOW_REVISION)
ORFS_LOGS     := $(FLOW_BUILD)/orfs/logs/asap7/$(FLOW_TOP)/$(FLOW_REVISION)

.PHONY: flow-synth flow-outline flow-gp flow-check flow-place flow-def flow-picture \
        flow-cts flow-grt flow-route flow-routed flow-final flow-final-picture flow-views flow-scan-enable \
        flow-equivalence flow-ci flow-all flow-clean flow-buffers flow-net-buffers flow-stage-summary flow-gates

# --------------------------------------------------------------
# Content stamps
# --------------------------------------------------------------
# A stamp is rewritten only when the sums of its inputs change, so a step
# reruns on a change of content and never on a date alone.
# $(call stamp,file,inputs,words)
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2) && echo '$(3)'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: FORCE
FORCE:

# --------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------
SYNTH_SCRIPTS = $(FLOW_ROOT)/tools/synth.tcl $(FLOW_ROOT)/tools/tools.mk $(FLOW_ROOT)/flow/unit_counts.tcl

$(FLOW_STAMPS)/synth: FORCE
	$(call stamp,$@,$(FLOW_RTL) $(FLOW_SDC) $(SYNTH_SCRIPTS),$(FLOW_TOP) $(SYNTH_DONT_USE))

$(FLOW_BUILD)/synth.v: $(FLOW_STAMPS)/synth
	@mkdir -p $(FLOW_BUILD)/reports
	@rm -f $@
	@echo "synthesis of $(FLOW_TOP), log in $(FLOW_BUILD)/synth.log"
	@cp $(FLOW_SDC) $(FLOW_BUILD)/synth.sdc
	@/usr/bin/time -f 'synthesis %e s' -o $(FLOW_BUILD)/reports/synth_time.txt \
	  $(call run_synthesis,$(FLOW_TOP),$(FLOW_RTL),$(FLOW_BUILD)/synth.sdc,$(FLOW_BUILD)) \
	  > $(FLOW_BUILD)/synth.log 2>&1 || { tail -20 $(FLOW_BUILD)/synth.log; exit 1; }
	@if grep -E '$(SYNTH_LOG_FAIL)' $(FLOW_BUILD)/synth.log; then \
	  echo "FAIL: synthesis could not apply the constraints above"; rm -f $@; exit 1; fi
	@env FLOW_NETLIST=$@ FLOW_UNITS=$(FLOW_BUILD)/reports/synth_units.txt $(FLOW_PLATFORM_ENV) \
	  $(call run_layout_script,$(FLOW_ROOT)/flow/unit_counts.tcl,$(FLOW_BUILD)/unit_counts.log) > /dev/null
	@cat $(FLOW_BUILD)/reports/synth_time.txt $(FLOW_BUILD)/reports/synth_units.txt

flow-synth: $(FLOW_BUILD)/synth.v

# --------------------------------------------------------------
# Outline
# --------------------------------------------------------------
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
FLOW_PLATFORM_ENV = DESIGN_NAME=$(FLOW_TOP) PLACE_SITE=asap7sc7p5t \
  TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  SC_LEF=$(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  ADDITIONAL_LEFS='$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef' \
  TAP_CELL_NAME=TAPCELL_ASAP7_75t_L

# The base core as frozen with the RTL (layout 14, 44% at the start). The
# die adds the margin on each side: 370.548 x 247.860 um.
FLOW_CORE_SIZE ?= 368.388 245.700

FLOW_OUTLINE_ENV = FLOW_UTILIZATION=$(FLOW_UTILIZATION) FLOW_ASPECT=1.5 FLOW_NARROW_SHARE=0.08 \
  FLOW_CORE_SIZE="$(FLOW_CORE_SIZE)" \
  FLOW_CORE_MARGIN=1.08 FLOW_TAP_DISTANCE=25 FLOW_REVISION=$(FLOW_REVISION) \
  FLOW_CORE_HEIGHT=$(FLOW_CORE_HEIGHT)

$(FLOW_STAMPS)/outline_$(FLOW_REVISION): $(FLOW_BUILD)/synth.v FORCE
	$(call stamp,$@,$(FLOW_BUILD)/synth.v $(FLOW_ROOT)/flow/floorplan.tcl,$(FLOW_OUTLINE_ENV))

$(FLOW_OUT)/outline.mk: $(FLOW_STAMPS)/outline_$(FLOW_REVISION)
	@mkdir -p $(FLOW_REPORTS)
	@echo "outline of revision $(FLOW_REVISION)"
	@env FLOW_NETLIST=$(FLOW_BUILD)/synth.v FLOW_OUTLINE=$@ FLOW_OUTLINE_REPORT=$(FLOW_REPORTS)/outline.txt \
	  $(FLOW_PLATFORM_ENV) $(FLOW_OUTLINE_ENV) \
	  $(call run_layout_script,$(FLOW_ROOT)/flow/floorplan.tcl,$(FLOW_OUT)/outline.log) > /dev/null
	@cat $(FLOW_REPORTS)/outline.txt

flow-outline: $(FLOW_OUT)/outline.mk

# --------------------------------------------------------------
# Layout runs
# --------------------------------------------------------------
ORFS_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# Ports left without a buffer of their own: the clock, and test_mode, which
# both modes' constraints hold by case analysis. Every other port gets one
# after scan stitching, and the final layout is checked for it.
FLOW_UNBUFFERED_PORTS = clk test_mode

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk FLOW_VARIANT=$(FLOW_REVISION) \
  FLOW_ROOT=$(FLOW_ROOT) FLOW_BUILD=$(FLOW_BUILD) FLOW_NETLIST=$(FLOW_BUILD)/synth.v \
  FLOW_SDC=$(FLOW_BUILD)/synth.sdc FLOW_OUTLINE=$(FLOW_OUT)/outline.mk \
  FLOW_UNBUFFERED_PORTS='$(FLOW_UNBUFFERED_PORTS)' \
  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(ORFS_DONT_USE)' \
  PRE_GLOBAL_PLACE_TCL=$(LAYOUT_PLACE_HOOK) \
  -o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc

LAYOUT_INPUTS = $(FLOW_BUILD)/synth.v $(FLOW_BUILD)/synth.sdc $(FLOW_OUT)/outline.mk \
                $(FLOW_ROOT)/flow/config.mk $(FLOW_ROOT)/flow/macros.tcl $(FLOW_ROOT)/flow/pins.tcl \
                $(FLOW_ROOT)/flow/pdn.tcl $(FLOW_ROOT)/flow/scan_swap.tcl \
                $(FLOW_ROOT)/flow/scan_stitch.tcl $(FLOW_ROOT)/flow/port_buffers.tcl \
                $(LAYOUT_PLACE_HOOK)

$(FLOW_STAMPS)/layout_$(FLOW_REVISION): $(FLOW_OUT)/outline.mk FORCE
	$(call stamp,$@,$(LAYOUT_INPUTS),$(ORFS_DONT_USE) $(FLOW_UNBUFFERED_PORTS))

# A changed input restarts the layout from the netlist.
$(ORFS_RESULTS)/1_2_yosys.v: $(FLOW_STAMPS)/layout_$(FLOW_REVISION)
	@rm -rf $(ORFS_RESULTS) $(ORFS_LOGS) $(FLOW_BUILD)/orfs/reports/asap7/$(FLOW_TOP)/$(FLOW_REVISION) \
	  $(FLOW_BUILD)/orfs/objects/asap7/$(FLOW_TOP)/$(FLOW_REVISION)
	@mkdir -p $(ORFS_RESULTS)
	@cp $(FLOW_BUILD)/synth.sdc $(ORFS_RESULTS)/1_2_yosys.sdc
	@cp $(FLOW_BUILD)/synth.v $@

# $(call run_orfs,target,log)
define run_orfs
	@echo "layout to $(notdir $(1)), log in $(2)"
	@$(ORFS) $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
	@grep -E '^[0-9]_[0-9a-z_]+ +[0-9]+ +[0-9]+ ' $(2) | cut -c1-52
endef

$(ORFS_RESULTS)/3_3_place_gp.odb: $(ORFS_RESULTS)/1_2_yosys.v
	$(call run_orfs,$@,$(FLOW_OUT)/layout_gp.log)

$(ORFS_RESULTS)/3_place.odb: $(ORFS_RESULTS)/3_3_place_gp.odb
	$(call run_orfs,$@,$(FLOW_OUT)/layout_place.log)

flow-gp: $(ORFS_RESULTS)/3_3_place_gp.odb

# --------------------------------------------------------------
# Checks after global placement
# --------------------------------------------------------------
$(FLOW_STAMPS)/check_$(FLOW_REVISION): $(FLOW_STAMPS)/layout_$(FLOW_REVISION) FORCE
	$(call stamp,$@,$< $(FLOW_ROOT)/flow/check_place.tcl $(FLOW_ROOT)/flow/check_grid.tcl,)

$(FLOW_REPORTS)/gp_check.txt: $(FLOW_STAMPS)/check_$(FLOW_REVISION) | $(ORFS_RESULTS)/3_3_place_gp.odb
	@mkdir -p $(FLOW_REPORTS)
	@rm -f $@
	@echo "checks after global placement, log in $(FLOW_OUT)/gp_check.log"
	@env FLOW_DB=$(ORFS_RESULTS)/3_3_place_gp.odb FLOW_GRID_DB=$(ORFS_RESULTS)/2_floorplan.odb FLOW_SDC=$(FLOW_BUILD)/synth.sdc FLOW_REPORT=$@.new \
	  FLOW_LIBS='$(SYNTH_LIBS)' PLATFORM_DIR=$(PLATFORM_DIR) FLOW_SCAN_CHAINS=16 FLOW_SYNC_PATTERN='*sync*' \
	  $(call run_layout_script,$(FLOW_ROOT)/flow/check_place.tcl,$(FLOW_OUT)/gp_check.log) > /dev/null
	@env FLOW_GRID_DB=$(ORFS_RESULTS)/2_floorplan.odb FLOW_REPORT=$@.new \
	  $(call run_layout_script,$(FLOW_ROOT)/flow/check_grid.tcl,$(FLOW_OUT)/grid_check.log) > /dev/null
	@if sed -n '/^SDC BEGIN/,/^SDC END/p' $(FLOW_OUT)/gp_check.log | grep -E 'WARNING|ERROR'; then \
	  echo 'FAIL: the constraints warn (above)' >> $@.new; \
	else echo 'PASS: the constraints read without a warning' >> $@.new; fi
	@cat $@.new
	@if grep -q '^FAIL' $@.new; then exit 1; fi
	@mv $@.new $@

flow-check: $(FLOW_REPORTS)/gp_check.txt

# --------------------------------------------------------------
# Placed design
# --------------------------------------------------------------
$(FLOW_STAMPS)/report_$(FLOW_REVISION): $(FLOW_STAMPS)/layout_$(FLOW_REVISION) FORCE
	$(call stamp,$@,$< $(FLOW_ROOT)/flow/place_report.tcl,)

$(FLOW_REPORTS)/place_timing.txt: $(FLOW_STAMPS)/report_$(FLOW_REVISION) | $(ORFS_RESULTS)/3_place.odb
	@mkdir -p $(FLOW_REPORTS)
	@echo "placed timing and DEF, log in $(FLOW_OUT)/place_report.log"
	@env FLOW_DB=$(ORFS_RESULTS)/3_place.odb FLOW_SDC=$(FLOW_BUILD)/synth.sdc FLOW_REPORT=$@ FLOW_DEF=$(FLOW_OUT)/placed.def \
	  FLOW_LIBS='$(SYNTH_LIBS)' PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(call run_layout_script,$(FLOW_ROOT)/flow/place_report.tcl,$(FLOW_OUT)/place_report.log) > /dev/null
	@sed -n '1,12p' $@

$(FLOW_OUT)/placed.def: $(FLOW_REPORTS)/place_timing.txt

$(FLOW_STAMPS)/picture_$(FLOW_REVISION): $(FLOW_STAMPS)/report_$(FLOW_REVISION) FORCE
	$(call stamp,$@,$< $(FLOW_ROOT)/flow/picture.tcl,)

$(FLOW_OUT)/placed.png: $(FLOW_STAMPS)/picture_$(FLOW_REVISION) | $(FLOW_OUT)/placed.def
	@echo "picture $@"
	@env QT_QPA_PLATFORM=offscreen FLOW_DEF=$(FLOW_OUT)/placed.def FLOW_IMAGE=$@ $(FLOW_PLATFORM_ENV) \
	  openroad -no_init -no_splash -exit -log $(FLOW_OUT)/picture.log $(FLOW_ROOT)/flow/picture.tcl > /dev/null

flow-place:   $(FLOW_REPORTS)/place_timing.txt

# the project's own checks read the placed DEF by revision
build/$(FLOW_REVISION)/placed.def: $(FLOW_OUT)/placed.def
	@mkdir -p $(dir $@)
	cp $< $@

flow-def:     $(FLOW_OUT)/placed.def
flow-picture: $(FLOW_OUT)/placed.png
flow-all:     flow-place flow-picture

# --------------------------------------------------------------
# Clock tree, routing and finish
# --------------------------------------------------------------
FLOW_FINAL     ?= $(FLOW_ROOT)/build/$(FLOW_REVISION)
FAST_LIBS       = $(foreach vt,LVT SLVT, \
                    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
                    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
                    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
                    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib \
                    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz) \
                  $(SYNTH_MACRO_LIBS)
LATE_INPUTS     = $(FLOW_ROOT)/flow/cts_pre.tcl $(FLOW_ROOT)/flow/cts.tcl \
                  $(FLOW_ROOT)/flow/route.tcl $(FLOW_ROOT)/flow/final.tcl $(LAYOUT_ROUTE_HOOK) \
                  $(FLOW_ROOT)/flow/port_skew.tcl
ORFS_LATE       = $(ORFS) CTS_ARGS='$(LAYOUT_CTS_ARGS)' POST_DETAIL_ROUTE_TCL=$(LAYOUT_ROUTE_HOOK) \
                  FLOW_REPAIR_ARGS='$(LAYOUT_REPAIR_ARGS)'
# The clock reports fail on a spread of register arrivals over this share
# of the period, as from a missing or broken tree.
FLOW_SKEW_SHARE ?= 0.2

$(FLOW_STAMPS)/late_$(FLOW_REVISION): $(FLOW_STAMPS)/layout_$(FLOW_REVISION) FORCE
	$(call stamp,$@,$< $(LATE_INPUTS),$(LAYOUT_CTS_ARGS) $(LAYOUT_REPAIR_ARGS))

# A changed hook restarts the layout from the placed design.
$(ORFS_RESULTS)/4_cts.odb: $(FLOW_STAMPS)/late_$(FLOW_REVISION) $(ORFS_RESULTS)/3_place.odb
	@rm -f $(ORFS_RESULTS)/4_* $(ORFS_RESULTS)/5_* $(ORFS_RESULTS)/6_* $(ORFS_RESULTS)/route.guide
	@echo "layout to $(notdir $@), log in $(FLOW_OUT)/layout_cts.log"
	@$(ORFS_LATE) $@ > $(FLOW_OUT)/layout_cts.log 2>&1 || { tail -30 $(FLOW_OUT)/layout_cts.log; exit 1; }

# $(call run_late,target,log)
define run_late
	@echo "layout to $(notdir $(1)), log in $(2)"
	@$(ORFS_LATE) $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
	@grep -E '^[0-9]_[0-9a-z_]+ +[0-9]+ +[0-9]+ ' $(2) | cut -c1-52
endef

$(ORFS_RESULTS)/5_1_grt.odb: $(ORFS_RESULTS)/4_cts.odb
	$(call run_late,$@,$(FLOW_OUT)/layout_grt.log)

$(ORFS_RESULTS)/5_route.odb: $(ORFS_RESULTS)/5_1_grt.odb
	$(call run_late,$@,$(FLOW_OUT)/layout_route.log)

$(ORFS_RESULTS)/6_final.gds: $(ORFS_RESULTS)/5_route.odb
	$(call run_late,$@,$(FLOW_OUT)/layout_final.log)

$(FLOW_REPORTS)/cts_clocks.txt: $(ORFS_RESULTS)/4_cts.odb $(FLOW_ROOT)/flow/clock_report.tcl
	@mkdir -p $(FLOW_REPORTS)
	@env FLOW_DB=$< FLOW_SDC=$(ORFS_RESULTS)/4_cts.sdc FLOW_REPORT=$@.new FLOW_PARASITICS=placement FLOW_SKEW_SHARE=$(FLOW_SKEW_SHARE) \
	  FLOW_SLOW_LIBS='$(SYNTH_LIBS)' FLOW_FAST_LIBS='$(FAST_LIBS)' PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(call run_layout_script,$(FLOW_ROOT)/flow/clock_report.tcl,$(FLOW_OUT)/cts_clocks.log) > /dev/null
	@cat $@.new
	@if grep -q '^FAIL' $@.new; then exit 1; fi
	@mv $@.new $@

$(FLOW_REPORTS)/route_clocks.txt: $(ORFS_RESULTS)/5_route.odb $(FLOW_ROOT)/flow/clock_report.tcl
	@mkdir -p $(FLOW_REPORTS)
	@env FLOW_DB=$< FLOW_SDC=$(ORFS_RESULTS)/5_route.sdc FLOW_REPORT=$@.new FLOW_PARASITICS=extraction FLOW_SKEW_SHARE=$(FLOW_SKEW_SHARE) \
	  FLOW_SLOW_LIBS='$(SYNTH_LIBS)' FLOW_FAST_LIBS='$(FAST_LIBS)' PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(call run_layout_script,$(FLOW_ROOT)/flow/clock_report.tcl,$(FLOW_OUT)/route_clocks.log) > /dev/null
	@cat $@.new
	@if grep -q '^FAIL' $@.new; then exit 1; fi
	@mv $@.new $@

# --------------------------------------------------------------
# Hold on the sign-off's parasitics
# --------------------------------------------------------------
# The router's extraction and the sign-off's read the worst hold a few ps
# apart (3 ps in the narrow revision of layout 17, 3.5 ps on an input port
# of layout 18's base revision at FF). The routed layout is therefore
# written as the stage "routed", the sign-off extracts it, and every end
# that holds by less than HOLD_TARGET (ps) at SS or FF on those parasitics
# gets a delay cell where its setup slack is over HOLD_SETUP_SPARE (ps).
# The cells are placed in free sites, only their nets are routed again,
# and the final report and GDS are made afresh. The sign-off then reads the
# held layout as the stage "final".
HOLD_TARGET      ?= 3
HOLD_SETUP_SPARE ?= 40
HOLD_VARIANT      = $(FLOW_REVISION)_held
HOLD_RESULTS      = $(FLOW_BUILD)/orfs/results/asap7/$(FLOW_TOP)/$(HOLD_VARIANT)
HOLD_OUT          = $(FLOW_OUT)/hold
HOLD_EXTRACT      = $(FLOW_ROOT)/build/signoff/extract-$(FLOW_REVISION)
HOLD_FILL         = $(foreach vt,L SL,$(addsuffix _ASAP7_75t_$(vt),FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10))
HOLD_SETTINGS     = ECO_SIGNAL_LAYERS=M2-M7 ECO_CLOCK_LAYERS=M4-M7 ECO_LAYER_ADJUSTMENT=0.25 \
                    ECO_FILL_CELLS='$(HOLD_FILL)' ECO_CELL_PREFIX=hold_signoff

$(FLOW_STAMPS)/routed_$(FLOW_REVISION): $(ORFS_RESULTS)/6_final.gds FORCE
	$(call stamp,$@,$(ORFS_RESULTS)/6_final.odb $(ORFS_RESULTS)/6_final.gds $(FLOW_ROOT)/flow/write_final.tcl \
	  $(FLOW_ROOT)/flow/port_buffers.tcl,$(FLOW_UNBUFFERED_PORTS))

$(FLOW_FINAL)/routed.gds: $(FLOW_STAMPS)/routed_$(FLOW_REVISION)
	@mkdir -p $(dir $@)
	@env FLOW_DB=$(ORFS_RESULTS)/6_final.odb FLOW_DEF=$(FLOW_FINAL)/routed.def FLOW_VERILOG=$(FLOW_FINAL)/routed.v \
	  FLOW_UNBUFFERED_PORTS='$(FLOW_UNBUFFERED_PORTS)' \
	  $(call run_layout_script,$(FLOW_ROOT)/flow/write_final.tcl,$(FLOW_OUT)/write_routed.log) > /dev/null
	cp $(ORFS_RESULTS)/6_final.gds $@

$(FLOW_STAMPS)/extract_$(FLOW_REVISION): $(FLOW_FINAL)/routed.gds FORCE
	$(call stamp,$@,$(FLOW_FINAL)/routed.def $(FLOW_FINAL)/routed.gds $(FLOW_ROOT)/signoff/oncilla_utx.toml,)

$(HOLD_EXTRACT)/parasitics/FF.spef: $(FLOW_STAMPS)/extract_$(FLOW_REVISION)
	@mkdir -p $(HOLD_OUT)
	@echo "sign-off extraction of the routed $(FLOW_REVISION) revision, in $(HOLD_EXTRACT)"
	@$(SIGNOFF) run $(FLOW_ROOT)/signoff/oncilla_utx.toml -D variant=$(FLOW_REVISION) -D stage=routed \
	  -j $(FLOW_THREADS) --only parasitics --out $(HOLD_EXTRACT) > $(HOLD_OUT)/extract.log 2>&1 || true
	@grep -E '^(PASS|FAIL) ' $(HOLD_OUT)/extract.log || true
	@test -s $(HOLD_EXTRACT)/parasitics/SS.spef -a -s $@ || { tail -20 $(HOLD_OUT)/extract.log; exit 1; }

$(FLOW_STAMPS)/hold_$(FLOW_REVISION): $(HOLD_EXTRACT)/parasitics/FF.spef FORCE
	$(call stamp,$@,$(ORFS_RESULTS)/6_final.odb $(HOLD_EXTRACT)/parasitics/SS.spef $(HOLD_EXTRACT)/parasitics/FF.spef \
	  $(FLOW_ROOT)/flow/eco_hold.tcl,$(HOLD_TARGET) $(HOLD_SETUP_SPARE) $(HOLD_SETTINGS))

$(HOLD_OUT)/held.odb: $(FLOW_STAMPS)/hold_$(FLOW_REVISION)
	@mkdir -p $(HOLD_OUT)
	@echo "hold on sign-off parasitics, revision $(FLOW_REVISION), log in $(HOLD_OUT)/hold.log"
	@rm -f $@
	@env FLOW_SLOW_LIBS='$(SYNTH_LIBS)' FLOW_FAST_LIBS='$(FAST_LIBS)' PLATFORM_DIR=$(PLATFORM_DIR) \
	  ECO_DB=$(ORFS_RESULTS)/6_final.odb ECO_SDC=$(ORFS_RESULTS)/6_1_fill.sdc ECO_OUT_DB=$@ \
	  ECO_SPEF_SLOW=$(HOLD_EXTRACT)/parasitics/SS.spef ECO_SPEF_FAST=$(HOLD_EXTRACT)/parasitics/FF.spef \
	  ECO_HOLD_TARGET=$(HOLD_TARGET) ECO_SETUP_SPARE=$(HOLD_SETUP_SPARE) ECO_DELAY_CELL=HB1xp67_ASAP7_75t_L \
	  ECO_REPORT=$(HOLD_OUT)/hold.txt ECO_DRC_REPORT=$(HOLD_OUT)/hold_drc.rpt $(HOLD_SETTINGS) \
	  $(call run_layout_script,$(FLOW_ROOT)/flow/eco_hold.tcl,$(HOLD_OUT)/hold.log) > /dev/null || { tail -20 $(HOLD_OUT)/hold.log; exit 1; }
	@grep -v '^  ' $(HOLD_OUT)/hold.txt

ORFS_HOLD = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk FLOW_VARIANT=$(HOLD_VARIANT) \
  FLOW_ROOT=$(FLOW_ROOT) FLOW_BUILD=$(FLOW_BUILD) FLOW_NETLIST=$(FLOW_BUILD)/synth.v \
  FLOW_SDC=$(FLOW_BUILD)/synth.sdc FLOW_OUTLINE=$(FLOW_OUT)/outline.mk \
  FLOW_UNBUFFERED_PORTS='$(FLOW_UNBUFFERED_PORTS)' \
  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(ORFS_DONT_USE)'

$(HOLD_RESULTS)/6_final.gds: $(HOLD_OUT)/held.odb
	@rm -rf $(HOLD_RESULTS) $(FLOW_BUILD)/orfs/logs/asap7/$(FLOW_TOP)/$(HOLD_VARIANT) \
	  $(FLOW_BUILD)/orfs/objects/asap7/$(FLOW_TOP)/$(HOLD_VARIANT) $(FLOW_BUILD)/orfs/reports/asap7/$(FLOW_TOP)/$(HOLD_VARIANT)
	@mkdir -p $(HOLD_RESULTS)
	@cp $< $(HOLD_RESULTS)/6_1_fill.odb
	@cp $(ORFS_RESULTS)/6_1_fill.sdc $(HOLD_RESULTS)/6_1_fill.sdc
	@cp $(ORFS_RESULTS)/5_route.sdc $(HOLD_RESULTS)/5_route.sdc
	@echo "final report and GDS of the held layout, log in $(HOLD_OUT)/final.log"
	@$(ORFS_HOLD) do-6_final.sdc do-6_report do-gds > $(HOLD_OUT)/final.log 2>&1 || { tail -30 $(HOLD_OUT)/final.log; exit 1; }

$(FLOW_STAMPS)/final_$(FLOW_REVISION): $(HOLD_RESULTS)/6_final.gds FORCE
	$(call stamp,$@,$(HOLD_RESULTS)/6_final.odb $(HOLD_RESULTS)/6_final.gds $(FLOW_ROOT)/flow/write_final.tcl \
	  $(FLOW_ROOT)/flow/port_buffers.tcl,$(FLOW_UNBUFFERED_PORTS))

# The sign-off reads the held layout as DEF and GDS by revision.
$(FLOW_FINAL)/final.gds: $(FLOW_STAMPS)/final_$(FLOW_REVISION)
	@mkdir -p $(dir $@)
	@env FLOW_DB=$(HOLD_RESULTS)/6_final.odb FLOW_DEF=$(FLOW_FINAL)/final.def FLOW_VERILOG=$(FLOW_FINAL)/final.v \
	  FLOW_UNBUFFERED_PORTS='$(FLOW_UNBUFFERED_PORTS)' \
	  $(call run_layout_script,$(FLOW_ROOT)/flow/write_final.tcl,$(FLOW_OUT)/write_final.log) > /dev/null
	cp $(HOLD_RESULTS)/6_final.odb $(FLOW_FINAL)/final.odb
	cp $(HOLD_RESULTS)/6_final.gds $@

flow-routed: $(FLOW_FINAL)/routed.gds

$(FLOW_OUT)/final.png: $(FLOW_FINAL)/final.gds $(FLOW_ROOT)/flow/picture_routed.tcl
	@echo "picture $@"
	@env QT_QPA_PLATFORM=offscreen FLOW_DEF=$(FLOW_FINAL)/final.def FLOW_IMAGE=$@ $(FLOW_PLATFORM_ENV) \
	  openroad -no_init -no_splash -exit -log $(FLOW_OUT)/final_picture.log $(FLOW_ROOT)/flow/picture_routed.tcl > /dev/null

# Inserted cells by kind, and hold chains by endpoint class, clock branch
# and net, from the routed DEF.
$(FLOW_REPORTS)/buffers.txt: $(FLOW_FINAL)/final.gds $(FLOW_ROOT)/flow/buffer_report.tcl
	@mkdir -p $(FLOW_REPORTS)
	@rm -f $@
	@env FLOW_DEF=$(FLOW_FINAL)/final.def FLOW_REPORT=$@.new $(FLOW_PLATFORM_ENV) \
	  $(call run_layout_script,$(FLOW_ROOT)/flow/buffer_report.tcl,$(FLOW_OUT)/buffers.log) > /dev/null
	@sed -n '1,12p' $@.new
	@mv $@.new $@

flow-buffers: $(FLOW_REPORTS)/buffers.txt

# scan_en at every test-enable pin at SS, on the sign-off's parasitics of
# the routed layout (integration notes, capture rule). The report fails on
# a check from scan_en that misses or is not found.
FLOW_SIGNOFF_RUN ?= $(BUILD)/signoff/full-$(FLOW_REVISION)
FLOW_SIGNOFF_SPEF = $(firstword $(wildcard $(FLOW_SIGNOFF_RUN)/parasitics/*SS*.spef $(FLOW_SIGNOFF_RUN)/parasitics/*slow*.spef))

$(FLOW_REPORTS)/scan_enable.txt: $(FLOW_FINAL)/final.gds $(FLOW_ROOT)/flow/scan_enable_report.tcl FORCE
	@mkdir -p $(FLOW_REPORTS)
	@if [ -z "$(FLOW_SIGNOFF_SPEF)" ]; then \
	  echo "FAIL: no SS parasitics in $(FLOW_SIGNOFF_RUN); run the revision's whole sign-off first"; exit 1; fi
	@rm -f $@
	@env FLOW_DB=$(FLOW_FINAL)/final.odb FLOW_SDC=$(FLOW_SDC) FLOW_SPEF=$(FLOW_SIGNOFF_SPEF) \
	  FLOW_REPORT=$@.new FLOW_SLOW_LIBS='$(SYNTH_LIBS)' \
	  $(call run_layout_script,$(FLOW_ROOT)/flow/scan_enable_report.tcl,$(FLOW_OUT)/scan_enable.log) > /dev/null
	@sed -n '1,6p' $@.new
	@grep -q '^SCAN ENABLE PASS' $@.new || { echo "FAIL: see $@.new"; exit 1; }
	@mv $@.new $@

flow-scan-enable: $(FLOW_REPORTS)/scan_enable.txt

# Timing buffers by the net that they serve, on the global routes
# (FLOW_STAGE=5_1_grt) or on the routed layout (6_final).
FLOW_STAGE ?= 6_final
FLOW_STAGE_DEPENDS = $(if $(filter 6_final,$(FLOW_STAGE)),$(FLOW_FINAL)/final.gds,$(ORFS_RESULTS)/$(FLOW_STAGE).odb)
FLOW_STAGE_DB      = $(if $(filter 6_final,$(FLOW_STAGE)),$(HOLD_RESULTS),$(ORFS_RESULTS))/$(FLOW_STAGE).odb
FLOW_STAGE_SDC     = $(ORFS_RESULTS)/$(if $(filter 6_final,$(FLOW_STAGE)),6_1_fill,$(FLOW_STAGE)).sdc

$(FLOW_REPORTS)/net_buffers_$(FLOW_STAGE).txt: $(FLOW_STAGE_DEPENDS) $(FLOW_ROOT)/flow/net_buffers.tcl
	@mkdir -p $(FLOW_REPORTS)
	@rm -f $@
	@env FLOW_DB=$(FLOW_STAGE_DB) FLOW_SDC=$(FLOW_STAGE_SDC) FLOW_REPORT=$@.new \
	  FLOW_LIBS='$(SYNTH_LIBS)' PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(call run_layout_script,$(FLOW_ROOT)/flow/net_buffers.tcl,$(FLOW_OUT)/net_buffers_$(FLOW_STAGE).log) > /dev/null
	@sed -n '1,40p' $@.new
	@mv $@.new $@

flow-net-buffers: $(FLOW_REPORTS)/net_buffers_$(FLOW_STAGE).txt

# Area by kind, clock gates and the tree cells right behind them.
$(FLOW_REPORTS)/stage_$(FLOW_STAGE).txt: $(FLOW_STAGE_DEPENDS) $(FLOW_ROOT)/flow/stage_summary.tcl
	@mkdir -p $(FLOW_REPORTS)
	@rm -f $@
	@env FLOW_DB=$(FLOW_STAGE_DB) FLOW_REPORT=$@.new \
	  $(call run_layout_script,$(FLOW_ROOT)/flow/stage_summary.tcl,$(FLOW_OUT)/stage_$(FLOW_STAGE).log) > /dev/null
	@cat $@.new
	@mv $@.new $@

flow-stage-summary: $(FLOW_REPORTS)/stage_$(FLOW_STAGE).txt

# Clock gates: registers and tree levels behind each, and enable slack.
# The report fails on an inferred gate with more registers than the
# specification's clocking section allows, or without scan_en as its
# test enable.
FLOW_GATE_REGISTERS ?= 64

$(FLOW_REPORTS)/gates_$(FLOW_STAGE).txt: $(FLOW_STAGE_DEPENDS) $(FLOW_ROOT)/flow/gate_report.tcl
	@mkdir -p $(FLOW_REPORTS)
	@rm -f $@
	@env FLOW_DB=$(FLOW_STAGE_DB) FLOW_SDC=$(FLOW_STAGE_SDC) FLOW_REPORT=$@.new \
	  FLOW_LIBS='$(SYNTH_LIBS)' PLATFORM_DIR=$(PLATFORM_DIR) FLOW_GATE_REGISTERS=$(FLOW_GATE_REGISTERS) \
	  $(call run_layout_script,$(FLOW_ROOT)/flow/gate_report.tcl,$(FLOW_OUT)/gates_$(FLOW_STAGE).log) > /dev/null
	@cat $@.new
	@if grep -q '^FAIL' $@.new; then exit 1; fi
	@mv $@.new $@

flow-gates: $(FLOW_REPORTS)/gates_$(FLOW_STAGE).txt
flow-cts:     $(FLOW_REPORTS)/cts_clocks.txt
flow-grt:     $(ORFS_RESULTS)/5_1_grt.odb
flow-route:   $(FLOW_REPORTS)/route_clocks.txt
flow-final:   $(FLOW_FINAL)/final.gds
flow-final-picture: $(FLOW_OUT)/final.png

# --------------------------------------------------------------
# Hand-off views of the routed block
# --------------------------------------------------------------
# One session a corner (flow/write_views.tcl). The views' constraints drop
# the port driver, which a timing model would count into every arc, and
# the block's 5% on-chip-variation derates, which the chip applies itself;
# the SRAMs' derate for their typical-only views stays. The recipe fails if
# the filter does not remove exactly those three lines from each mode.
# test_mode has no check against clk in the views, since the functional
# mode holds it; scan_en's check of three cycles may be left out of them. A last session reads the shift mode only to write its
# constraints back.
VIEWS_DIR   = $(FLOW_FINAL)/views
VIEWS_DROP  = ^set_driving_cell |^set_timing_derate -(early|late) +[0-9.]+$$
VIEWS_SHIFT_SDC = $(FLOW_ROOT)/constraints/oncilla_utx_shift.sdc
VIEWS       = $(VIEWS_DIR)/$(FLOW_TOP)_slow.lib $(VIEWS_DIR)/$(FLOW_TOP)_typical.lib \
              $(VIEWS_DIR)/$(FLOW_TOP)_fast.lib $(VIEWS_DIR)/$(FLOW_TOP).lef \
              $(VIEWS_DIR)/$(FLOW_TOP).spef $(VIEWS_DIR)/$(FLOW_TOP)_func.sdc \
              $(VIEWS_DIR)/$(FLOW_TOP)_shift.sdc
TYPICAL_LIBS    = $(foreach vt,LVT SLVT, \
                    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
                    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
                    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
                    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib \
                    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz) \
                  $(SYNTH_MACRO_LIBS)

# $(call write_views,libraries,constraints,corner,liberty,lef,constraints out,results,logs,views)
define write_views
	@env FLOW_DB=$(7)/6_final.odb FLOW_LIBS='$(1)' FLOW_SDC=$(2) \
	  FLOW_SPEF=$(9)/$(FLOW_TOP).spef FLOW_CORNER=$(3) FLOW_LIB=$(4) \
	  FLOW_LEF=$(5) FLOW_SDC_OUT=$(6) \
	  $(call run_layout_script,$(FLOW_ROOT)/flow/write_views.tcl,$(8)/views_$(3).log) > /dev/null
endef

# $(call views_filter,constraints,filtered)
define views_filter
	@grep -v -E '$(VIEWS_DROP)' $(1) > $(2)
	@test $$(( $$(wc -l < $(1)) - $$(wc -l < $(2)) )) -eq 3 || \
	  { echo "FAIL: the views' constraint filter did not drop exactly three lines of $(notdir $(1))"; exit 1; }
endef

$(FLOW_STAMPS)/views_$(FLOW_REVISION): $(FLOW_FINAL)/final.gds FORCE
	$(call stamp,$@,$(HOLD_RESULTS)/6_final.odb $(HOLD_RESULTS)/6_final.spef $(FLOW_SDC) $(VIEWS_SHIFT_SDC) \
	  $(FLOW_ROOT)/flow/write_views.tcl $(FLOW_ROOT)/scripts/views_check.py,$(VIEWS_DROP) $(notdir $(VIEWS)))

# $(call make_views,results,final layout folder,logs,views): also for the
# engineering change's layout (eco.mk)
define make_views
	@mkdir -p $(4) $(3)
	@rm -f $@ $(addprefix $(4)/,$(notdir $(VIEWS))) $(4)/views.sdc $(4)/views_shift.sdc
	$(call views_filter,$(FLOW_SDC),$(4)/views.sdc)
	$(call views_filter,$(VIEWS_SHIFT_SDC),$(4)/views_shift.sdc)
	cp $(1)/6_final.spef $(4)/$(FLOW_TOP).spef
	$(call write_views,$(SYNTH_LIBS),$(4)/views.sdc,slow,$(4)/$(FLOW_TOP)_slow.lib,$(4)/$(FLOW_TOP).lef,$(4)/$(FLOW_TOP)_func.sdc,$(1),$(3),$(4))
	$(call write_views,$(TYPICAL_LIBS),$(4)/views.sdc,typical,$(4)/$(FLOW_TOP)_typical.lib,,,$(1),$(3),$(4))
	$(call write_views,$(FAST_LIBS),$(4)/views.sdc,fast,$(4)/$(FLOW_TOP)_fast.lib,,,$(1),$(3),$(4))
	$(call write_views,$(SYNTH_LIBS),$(4)/views_shift.sdc,shift,,,$(4)/$(FLOW_TOP)_shift.sdc,$(1),$(3),$(4))
	@$(PYTHON) $(FLOW_ROOT)/scripts/views_check.py --def $(2)/final.def \
	  --lef $(4)/$(FLOW_TOP).lef \
	  --lib $(4)/$(FLOW_TOP)_slow.lib $(4)/$(FLOW_TOP)_typical.lib $(4)/$(FLOW_TOP)_fast.lib \
	  --config $(FLOW_ROOT)/signoff/oncilla_utx.toml --unchecked scan_en test_mode \
	  > $@.new || { cat $@.new; exit 1; }
	@cat $@.new
	@mv $@.new $@
endef

$(VIEWS_DIR)/views.txt: $(FLOW_STAMPS)/views_$(FLOW_REVISION)
	$(call make_views,$(HOLD_RESULTS),$(FLOW_FINAL),$(FLOW_OUT),$(VIEWS_DIR))

flow-views: $(VIEWS_DIR)/views.txt

# --------------------------------------------------------------
# Equivalence of the RTL and the netlist after global placement
# --------------------------------------------------------------
$(FLOW_STAMPS)/equivalence: $(FLOW_STAMPS)/layout_$(FLOW_REVISION) FORCE
	$(call stamp,$@,$< $(EQUIVALENCE_INPUTS),)

$(FLOW_REPORTS)/equivalence.txt: $(FLOW_STAMPS)/equivalence | $(ORFS_RESULTS)/3_3_place_gp.odb
	@mkdir -p $(FLOW_REPORTS)
	@rm -f $@
	@echo "equivalence, log in $(FLOW_BUILD)/equivalence"
	@$(call run_equivalence,$$(realpath $(FLOW_BUILD))/equivalence,$(FLOW_RTL),$(ORFS_RESULTS),$$(realpath $(FLOW_BUILD))) \
	  > $@.new 2>&1 || { tail -30 $@.new; exit 1; }
	@tail -4 $@.new | cut -c1-160
	@mv $@.new $@

flow-equivalence: $(FLOW_REPORTS)/equivalence.txt

flow-ci: flow-check flow-equivalence

flow-clean:
	rm -rf $(FLOW_BUILD)
