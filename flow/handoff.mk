# ============================================================================
# handoff.mk : hand-off views of both levels and their checks
# ============================================================================

HANDOFF         := $(BUILD)/handoff
HANDOFF_WORK    := $(HANDOFF)/work
HANDOFF_REPORTS := $(HANDOFF)/reports
HANDOFF_STAMPS  := $(HANDOFF)/stamps
HANDOFF_THREADS := 2

# Routed database of each level after its repair on the routed database,
# as sign-off judges it, and the sign-off configuration that judges it
HANDOFF_RESULTS_part ?= eco/results
HANDOFF_RESULTS_top  ?= eco/results
HANDOFF_CONFIG_part  ?= signoff/swl_part.toml
HANDOFF_CONFIG_top   ?= signoff/swl_top.toml
HANDOFF_VARS_part    ?=
HANDOFF_VARS_top     ?=

.PHONY: handoff handoff-views handoff-checks

handoff: handoff-checks

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
HANDOFF_LEVELS := part top
HANDOFF_MODES  := func capture shift
HANDOFF_CORNER := slow typical fast

# handoff_db LEVEL, handoff_dir LEVEL: routed results read, views written
handoff_db  = $(BUILD)/$(1)/$(HANDOFF_RESULTS_$(1))
handoff_dir = $(HANDOFF)/swl_$(1)

# The partition's views are written from its flow constraints with SWL_VIEW
# set, which drops the driving cell. The top's flow constraints set the
# driving cell unconditionally, so the top's views read a copy without it.
HANDOFF_VIEW_SDC_part := flow/part/sdc/flow.sdc
HANDOFF_VIEW_SDC_top  := $(HANDOFF_WORK)/swl_top_view.sdc

HANDOFF_SETTINGS_part := $(PART_SETTINGS)
HANDOFF_SETTINGS_top  := flow/common/asap7.mk flow/top/config.mk flow/top/sources.mk \
                         flow/part/config.mk

# The top's typical list names the partition's typical view, since the
# top's ADDITIONAL_LIBS carries the slow one.
HANDOFF_TYPICAL_part := $$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)
HANDOFF_TYPICAL_top  := $$(TC_NLDM_LIB_FILES) $$(TOP_SRAM_LIBS) \
                        $(call handoff_dir,part)/swl_part_typical.lib

# handoff_orfs LEVEL: an own OpenROAD script in the level's flow setup, on
# the partition views of the hand-off
handoff_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(HANDOFF_THREADS) \
               DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=$(HANDOFF_WORK)/$(1) \
               RESULTS_DIR=$(HANDOFF_WORK)/$(1) LOG_DIR=$(HANDOFF)/logs \
               REPORTS_DIR=$(HANDOFF_WORK)/$(1) OBJECTS_DIR=$(HANDOFF_WORK)/$(1)/objects \
               SRAM_LIB_DIR=$(BUILD)/lib PART_VIEWS=$(call handoff_dir,part) \
               DONT_USE_CELLS='$(DONT_USE_LAYOUT)' run

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# Each corner's Liberty is written in a session of its own (see part.mk).
# ASAP7 has one set of extraction rules, so the routed SPEF serves every
# corner and is delivered under each corner's name.

# handoff_views LEVEL
define handoff_views
	@mkdir -p $(call handoff_dir,$(1)) $(HANDOFF)/logs
	$(foreach corner,$(HANDOFF_CORNER), \
	  $(call handoff_orfs,$(1)) RUN_SCRIPT=flow/common/write_views.tcl \
	    RUN_LOG_NAME_STEM=views_$(1)_$(corner) CORNERS=$(corner) \
	    $(if $(filter typical,$(corner)),TYPICAL_LIB_FILES='$(HANDOFF_TYPICAL_$(1))') \
	    VIEW_ODB=$(call handoff_db,$(1))/6_final.odb VIEW_STAGE=final \
	    VIEW_DIR=$(call handoff_dir,$(1)) PART_SDC=$(HANDOFF_VIEW_SDC_$(1));)
	cp $(call handoff_db,$(1))/6_final.v $(call handoff_dir,$(1))/swl_$(1).v
	$(foreach corner,$(HANDOFF_CORNER), \
	  cp $(call handoff_db,$(1))/6_final.spef $(call handoff_dir,$(1))/swl_$(1)_$(corner).spef;)
	$(foreach mode,$(HANDOFF_MODES), \
	  cp flow/$(1)/sdc/$(mode).sdc $(call handoff_dir,$(1))/swl_$(1)_$(mode).sdc;)
	cp flow/$(1)/pin_order $(call handoff_dir,$(1))/pin_order
	cp $(call handoff_db,$(1))/6_final.gds $(call handoff_dir,$(1))/swl_$(1).gds
endef

# handoff_inputs LEVEL: files whose content decides the level's views
handoff_inputs = $(addprefix $(call handoff_db,$(1))/6_final.,odb v spef gds) \
                 $(HANDOFF_VIEW_SDC_$(1)) $(foreach mode,$(HANDOFF_MODES),flow/$(1)/sdc/$(mode).sdc) \
                 flow/$(1)/pin_order flow/common/write_views.tcl $(HANDOFF_SETTINGS_$(1)) \
                 $(SRAM_LIBS)

$(HANDOFF_VIEW_SDC_top): flow/top/sdc/flow.sdc
	@mkdir -p $(@D)
	sed '/^ *set_driving_cell /d' $< > $@.partial
	! grep -q set_driving_cell $@.partial
	mv $@.partial $@

# The routed results are named only inside the stamps, so that no flow
# stage is ever rerun from here.
$(HANDOFF_STAMPS)/part.stamp: FORCE | $(SRAM_LIBS)
	@$(STAMP) $@ --setting "HANDOFF_RESULTS=$(HANDOFF_RESULTS_part)" $(call handoff_inputs,part)

$(HANDOFF_STAMPS)/top.stamp: FORCE $(HANDOFF_VIEW_SDC_top) $(call handoff_dir,part)/swl_part.gds
	@$(STAMP) $@ --setting "HANDOFF_RESULTS=$(HANDOFF_RESULTS_top)" $(call handoff_inputs,top) \
	  $(addprefix $(call handoff_dir,part)/swl_part,.lef _slow.lib _typical.lib _fast.lib)

$(call handoff_dir,part)/swl_part.gds: $(HANDOFF_STAMPS)/part.stamp
	$(call handoff_views,part)

$(call handoff_dir,top)/swl_top.gds: $(HANDOFF_STAMPS)/top.stamp
	$(call handoff_views,top)

handoff-views: $(call handoff_dir,part)/swl_part.gds $(call handoff_dir,top)/swl_top.gds

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Every check runs even after a failure, and the target fails if any did.
SIGNOFF_DIR_part := $(BUILD)/signoff/swl_part
SIGNOFF_DIR_top  := $(BUILD)/signoff/swl_top

# Kit Liberty of each corner, as the flow lists it for LVT, RVT and SLVT
HANDOFF_KIT_slow    := SS
HANDOFF_KIT_typical := TT
HANDOFF_KIT_fast    := FF
handoff_kit_libs = $(foreach vt,LVT RVT SLVT, \
                     $(CHECK_KIT_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                     $(CHECK_KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                     $(CHECK_KIT_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                     $(CHECK_KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
                     $(CHECK_KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)

HANDOFF_LIBS_part = $(BUILD)/lib/fakeram_256x64.lib
HANDOFF_LIBS_top  = $(SRAM_LIBS) $(call handoff_dir,part)/swl_part_$(1).lib

# Output arcs are compared at the specification's 4 fF port load and at two
# points further along the kit's load axis (fF), for longer nets at the level
# above. Every arc must lie within 2 ps of flat timing, a quarter of the 8 ps
# hold uncertainty that the level above keeps on each boundary path. Both
# sides are timed by OpenSTA on the same netlist and parasitics, so a sound
# setup or hold arc agrees to 0.01 ps.
HANDOFF_LOADS     := 4 23.04 92.16
HANDOFF_TOLERANCE := 2.0

# Commands of the checks, by name
define HANDOFF_abstract
PINS_ODB=$(call handoff_db,$(1))/6_final.odb PINS_OUT=$(HANDOFF_WORK)/swl_$(1)_pins.txt \
  $(OPENROAD) -threads $(HANDOFF_THREADS) -exit -no_splash scripts/abstract_pins.tcl \
  > $(HANDOFF)/logs/abstract_pins_$(1).log 2>&1 \
&& $(PYTHON_EXE) scripts/abstract_check.py --lef $(call handoff_dir,$(1))/swl_$(1).lef \
  --pins $(HANDOFF_WORK)/swl_$(1)_pins.txt --gds $(call handoff_dir,$(1))/swl_$(1).gds \
  --layer-map $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
  --report $(HANDOFF_REPORTS)/abstract_swl_$(1).rpt
endef

define HANDOFF_arcs
ARC_DESIGN=swl_$(1) ARC_NETLIST=$(call handoff_dir,$(1))/swl_$(1).v \
  ARC_SPEF=$(call handoff_dir,$(1))/swl_$(1)_$(2).spef ARC_SDC=$(HANDOFF_VIEW_SDC_$(1)) \
  ARC_LIBS='$(strip $(call handoff_kit_libs,$(HANDOFF_KIT_$(2))) $(call HANDOFF_LIBS_$(1),$(2)))' \
  ARC_LOADS='$(HANDOFF_LOADS)' ARC_OUT=$(HANDOFF_WORK)/swl_$(1)_$(2)_flat.txt \
  $(STA) -no_init -no_splash -exit scripts/view_arcs.tcl \
  > $(HANDOFF)/logs/view_arcs_$(1)_$(2).log 2>&1 \
&& $(PYTHON) scripts/view_arcs.py --liberty $(call handoff_dir,$(1))/swl_$(1)_$(2).lib \
  --early-liberty $(call handoff_dir,$(1))/swl_$(1)_$(2)_early.lib \
  --flat $(HANDOFF_WORK)/swl_$(1)_$(2)_flat.txt --tolerance $(HANDOFF_TOLERANCE) \
  --report $(HANDOFF_REPORTS)/arcs_swl_$(1)_$(2).rpt
endef

define HANDOFF_judged
$(PYTHON) scripts/judged_files.py --config $(HANDOFF_CONFIG_$(1)) $(HANDOFF_VARS_$(1)) \
  --signoff $(SIGNOFF_DIR_$(1)) --odb $(call handoff_db,$(1))/6_final.odb \
  --views $(call handoff_dir,$(1)) --design swl_$(1) \
  $(if $(filter top,$(1)),--part-views $(call handoff_dir,part)) \
  --report $(HANDOFF_REPORTS)/judged_swl_$(1).rpt
endef

# handoff_check NAME COMMAND: run it, and note the name if it fails
handoff_check = echo "== $(1)"; { $(2); } || failed="$$failed $(1)";

handoff-checks: handoff-views
	@mkdir -p $(HANDOFF_REPORTS) $(HANDOFF_WORK) $(HANDOFF)/logs
	@rm -f $(HANDOFF_REPORTS)/*.rpt
	@failed=""; \
	$(foreach level,$(HANDOFF_LEVELS), \
	  $(call handoff_check,judged-$(level),$(call HANDOFF_judged,$(level))) \
	  $(call handoff_check,abstract-$(level),$(call HANDOFF_abstract,$(level))) \
	  $(foreach corner,$(HANDOFF_CORNER), \
	    $(call handoff_check,arcs-$(level)-$(corner),$(call HANDOFF_arcs,$(level),$(corner))))) \
	cat $(HANDOFF_REPORTS)/*.rpt > $(HANDOFF)/handoff.rpt || failed="$$failed reports"; \
	if [ -n "$$failed" ]; then echo "failed checks:$$failed"; exit 1; fi
