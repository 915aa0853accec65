# ==============================================================
# tools.mk  Tool commands behind the flow's targets
# ==============================================================

GATESYN ?= gatesyn
LAYPNR  ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck

# --------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------
# tools/synth.tcl takes its settings from SYNTH_* in the environment.
SYNTH_LIB_DIR   = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_VT_LIBS   = $(foreach vt,LVT SLVT, \
                    $(SYNTH_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                    $(SYNTH_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                    $(SYNTH_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                    $(SYNTH_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                    $(SYNTH_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
SYNTH_MACRO_LIBS = $(SYNTH_LIB_DIR)/fakeram_256x128.lib $(SYNTH_LIB_DIR)/fakeram7_64x256.lib
SYNTH_LIBS      = $(SYNTH_VT_LIBS) $(SYNTH_MACRO_LIBS)

SYNTH_SDC_DIR   = /opt/signoff

# Inferred clock gates on ICGx5 alone, which drives the leaf buffers of
# its registers without a buffer between (specification, section 3.4).
# The RTL's own gates are ICGx1. Only flops that have a scan twin
# (DFFHQNx1-3).
SYNTH_CLOCK_GATE     = ICGx5_ASAP7_75t_L
SYNTH_GATE_REGISTERS = 64
SYNTH_DONT_USE       = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF* \
                       ICGx2* ICGx3* ICGx4* ICGx5_ASAP7_75t_SL ICGx5p33DC* ICGx6* ICGx8* \
                       ICGx1_ASAP7_75t_SL

# Synthesis only warns on a constraint that it cannot apply, and carries
# on without it; the flow fails on these lines of its log.
SYNTH_LOG_FAIL   = Warning: \[SDC-[0-9]+\]

# $(call run_synthesis,top,sources,sdc,output folder)
run_synthesis = env SYNTH_TOP='$(1)' SYNTH_SOURCES='$(2)' SYNTH_SDC='$(3)' SYNTH_OUT_DIR='$(4)' \
  SYNTH_THREADS=$(FLOW_THREADS) SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
  SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) SYNTH_GATE_REGISTERS=$(SYNTH_GATE_REGISTERS) \
  SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) $(GATESYN) $(FLOW_ROOT)/tools/synth.tcl

# --------------------------------------------------------------
# Layout
# --------------------------------------------------------------
# The stock flow runs on the router with OpenROAD's scripts and hooks.
LAYOUT_EXE = $(LAYPNR)

# The tree builder spends skew on timing unless -max_skew bounds it.
LAYOUT_CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30 \
                  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Hold repair after the tree and after global routing pads only the ends
# that miss its margin. Without this option it also pads ends that meet
# it narrowly: 1,800 of the 2,360 buffers of layout 14's repair after
# global routing went in with the worst hold slack already at +5.9 ps.
LAYOUT_REPAIR_ARGS = -hold_missed_only

# Settings of laypnr's own, stored in the database before global placement
# (tools/place_settings.tcl): slack beyond the target goes for area.
LAYOUT_PLACE_HOOK = $(FLOW_ROOT)/tools/place_settings.tcl

# Hold and setup are mended once more after detailed routing.
LAYOUT_ROUTE_HOOK = $(FLOW_ROOT)/tools/route_repair.tcl

# Repair of the engineering change's layout (eco.mk).
LAYOUT_ECO_HOOK = $(FLOW_ROOT)/tools/eco_repair.tcl

# $(call run_layout_script,script,log)
run_layout_script = $(LAYPNR) -no_init -no_splash -threads $(FLOW_THREADS) -exit -log $(2) $(1)

# --------------------------------------------------------------
# Equivalence
# --------------------------------------------------------------
EQUIVALENCE_INPUTS = $(wildcard $(FLOW_ROOT)/tools/eqcheck/*)

# $(call run_equivalence,folder,rtl sources,layout results folder,synthesis folder)
run_equivalence = env FLOW_ROOT=$(FLOW_ROOT) LAYPNR=$(LAYPNR) GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) \
  SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_MACRO_LIBS='$(SYNTH_MACRO_LIBS)' FLOW_THREADS=$(FLOW_THREADS) \
  bash $(FLOW_ROOT)/tools/eqcheck/run.sh $(1) '$(2)' $(3) $(4)

# --------------------------------------------------------------
# Mutants
# --------------------------------------------------------------
# A mutant of the sign-off mutation check, synthesized and proved against
# the same design with no mutant on (make mutant-proof MUTANT=18).
MUTANT        ?= none
MUTANT_DESIGN ?= $(FLOW_ROOT)/build/signoff/mutants/mutants/mutated.v

.PHONY: mutant-proof
mutant-proof:
	@env FLOW_ROOT=$(FLOW_ROOT) GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) FLOW_THREADS=$(FLOW_THREADS) \
	  SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) \
	  SYNTH_GATE_REGISTERS=$(SYNTH_GATE_REGISTERS) SYNTH_SDC=$(FLOW_SDC) SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) \
	  bash $(FLOW_ROOT)/tools/mutant_proof.sh $$(realpath -m $(FLOW_ROOT)/build)/mutants/$(MUTANT) \
	  $(MUTANT_DESIGN) $(MUTANT)
