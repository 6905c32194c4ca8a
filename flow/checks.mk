# ============================================================================
# checks.mk : own checks on the final layouts
# ============================================================================

CHECKS         := $(BUILD)/checks
STA            ?= sta
SIGNOFF_PART   ?= $(BUILD)/signoff/swl_part
SIGNOFF_TOP    ?= $(BUILD)/signoff/swl_top
CHECK_VIEWS    ?= $(BUILD)/part/views
CHECK_PART_DIR ?= $(BUILD)/part/eco/results
CHECK_TOP_DIR  ?= $(BUILD)/top/eco/results

.PHONY: clock-report flat-timing ir-at-peak own-checks-bad

# ----------------------------------------------------------------------------
# Liberty for each corner
# ----------------------------------------------------------------------------
# The kit makes the ICG clock arc conditional on ENA or SE, and OpenSTA then
# passes no edge through a gate whose SE is held at 1 (shift mode). The
# checks read copies of the sequential libraries without that condition.
CHECK_KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECK_VTS     := LVT RVT SLVT

# check_libs CORNER: standard cell and SRAM Liberty of a kit corner (SS, FF)
check_libs = $(foreach vt,$(CHECK_VTS), \
               $(CHECK_KIT_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
               $(CHECK_KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
               $(CHECK_KIT_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
               $(CHECK_KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
               $(CHECKS)/lib/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
             $(SRAM_LIBS)

CHECK_LIBS_SLOW := $(call check_libs,SS)
CHECK_LIBS_FAST := $(call check_libs,FF)

$(CHECKS)/lib/%.lib: $(CHECK_KIT_LIB)/%.lib
	@mkdir -p $(@D)
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@.partial
	! grep -q 'when : "(ENA)' $@.partial
	mv $@.partial $@

# ----------------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------------
# One session a corner, on the flow's final database and its extracted
# parasitics (ASAP7 has one set of RC rules for both corners).
CHECK_CORNERS := slow fast

# A SPEF name that the design lacks is only a warning to the timer, so each
# log is searched for one.
SPEF_MISMATCH := \.spef line [0-9]+, .*not found

CHECK_KIT_slow := SS
CHECK_KIT_fast := FF

# clock_run LEVEL CORNER RESULTS SDC EXTRA_LIBS
clock_run = echo "clock report: $(1) at $(2)"; \
            CLOCK_LEVEL=$(1) CLOCK_CORNER=$(2) CLOCK_ODB=$(3)/6_final.odb \
            CLOCK_SPEF=$(3)/6_final.spef CLOCK_SDC=$(4) \
            CLOCK_LIBS="$(call check_libs,$(CHECK_KIT_$(2))) $(5)" \
            CLOCK_VIEWS=$(CHECK_VIEWS) CLOCK_REPORT=$(CHECKS)/clock_$(1)_$(2).rpt \
            $(OPENROAD) -threads 2 -exit -no_splash scripts/clock_report.tcl \
            > $(CHECKS)/clock_$(1)_$(2).log 2>&1 \
            || { status=1; tail -3 $(CHECKS)/clock_$(1)_$(2).log; }; \
            if grep -Eq '$(SPEF_MISMATCH)' $(CHECKS)/clock_$(1)_$(2).log; then \
              status=1; echo "clock_report: FAIL: the parasitics do not fit the database"; \
            fi

clock-report: $(CHECK_LIBS_SLOW) $(CHECK_LIBS_FAST)
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/clock_*.rpt
	@status=0; \
	$(foreach corner,$(CHECK_CORNERS), \
	  $(call clock_run,part,$(corner),$(CHECK_PART_DIR),flow/part/sdc/func.sdc); \
	  $(call clock_run,top,$(corner),$(CHECK_TOP_DIR),flow/top/sdc/func.sdc, \
	    $(CHECK_VIEWS)/swl_part_$(corner).lib);) \
	cat $(foreach corner,$(CHECK_CORNERS),$(CHECKS)/clock_part_$(corner).rpt $(CHECKS)/clock_top_$(corner).rpt) \
	  > $(CHECKS)/clock_report.rpt || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
# Netlists and parasitics are those that sign-off wrote for each level, and
# each mode and corner has a session of its own. The modes are read from
# the top's sign-off configuration, so that every mode that sign-off judges
# is judged flat at both corners. Each session reads the constraints as the
# top's sign-off resolved them for that mode and corner (its effective SDC):
# the port budgets then count from the same reference register. Read from
# the mode's own SDC, they counted from the mean over every register of the
# flat design, partitions included, and request inputs missed setup by
# 10 ps in flat timing of R18 and R19 that sign-off passed.
FLAT_CONFIG  ?= signoff/swl_top.toml
FLAT_CORNERS := SS FF
FLAT_COPIES  := u_part0 u_part1 u_part2 u_part3

# Each level's SPEF holds only its own part of a net that crosses a
# partition's edge, so those nets are joined in a SPEF of their own.
$(CHECKS)/boundary_%.spef: $(SIGNOFF_TOP)/parasitics/%.spef $(SIGNOFF_PART)/parasitics/%.spef \
                           scripts/stitch_spef.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/stitch_spef.py --top $< --part $(word 2,$^) \
	  $(foreach copy,$(FLAT_COPIES),--copy $(copy)) --output $@.partial
	mv $@.partial $@

# flat_run KIT_CORNER: one session for the shell's $mode and $sdc
flat_run = echo "flat timing: $$mode at $(1)"; \
           FLAT_MODE=$$mode FLAT_CORNER=$(1) \
           FLAT_SDC=$(SIGNOFF_TOP)/timing/$$mode/$(1)/effective.sdc \
           FLAT_LIBS="$(call check_libs,$(1))" \
           FLAT_TOP_NETLIST=$(SIGNOFF_TOP)/layout/final.v \
           FLAT_PART_NETLIST=$(SIGNOFF_PART)/layout/final.v \
           FLAT_TOP_SPEF=$(SIGNOFF_TOP)/parasitics/$(1).spef \
           FLAT_PART_SPEF=$(SIGNOFF_PART)/parasitics/$(1).spef \
           FLAT_BOUNDARY_SPEF=$(CHECKS)/boundary_$(1).spef \
           FLAT_SUMMARY=$(CHECKS)/flat_$${mode}_$(1).rpt \
           $(STA) -no_init -no_splash -exit scripts/flat_timing.tcl \
           < /dev/null > $(CHECKS)/flat_$${mode}_$(1).log 2>&1 \
           || { status=1; tail -3 $(CHECKS)/flat_$${mode}_$(1).log; }; \
           if grep -Eq '$(SPEF_MISMATCH)' $(CHECKS)/flat_$${mode}_$(1).log; then \
             status=1; echo "flat_timing: FAIL: the parasitics do not fit the netlists"; \
             grep -Em3 '$(SPEF_MISMATCH)' $(CHECKS)/flat_$${mode}_$(1).log; \
           fi

flat-timing: $(CHECK_LIBS_SLOW) $(CHECK_LIBS_FAST) $(foreach corner,$(FLAT_CORNERS),$(CHECKS)/boundary_$(corner).spef)
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/flat_*.rpt
	@status=0; \
	modes=$$($(PYTHON) scripts/flat_modes.py $(FLAT_CONFIG)) || exit 1; \
	$(foreach corner,$(FLAT_CORNERS), \
	  while read -r mode sdc; do $(call flat_run,$(corner)); done <<< "$$modes";) \
	{ printf '%-8s %-6s %-6s %9s %10s  %s\n' mode corner check 'WNS ns' 'TNS ns' 'worst path'; \
	  for corner in $(FLAT_CORNERS); do \
	    while read -r mode sdc; do \
	      cat $(CHECKS)/flat_$${mode}_$${corner}.rpt || status=1; \
	    done <<< "$$modes"; \
	  done; \
	} > $(CHECKS)/flat_timing.rpt; \
	cat $(CHECKS)/flat_timing.rpt; \
	exit $$status

# ----------------------------------------------------------------------------
# IR drop at 1.25 times the peak power
# ----------------------------------------------------------------------------
PYTHON_EXE       ?= $(PYTHON)
PICTURE_DIR      := $(BUILD)/picture
PICTURE_PART_ODB ?= $(CHECK_PART_DIR)/6_final.odb
PICTURE_TOP_ODB  ?= $(CHECK_TOP_DIR)/6_final.odb

# Placed geometry of each routed database, for the maps and the pictures
$(PICTURE_DIR)/swl_part.geometry: $(PICTURE_PART_ODB) scripts/picture_def.tcl
$(PICTURE_DIR)/swl_top.geometry:  $(PICTURE_TOP_ODB) scripts/picture_def.tcl

$(PICTURE_DIR)/%.geometry:
	@mkdir -p $(@D)
	PICTURE_ODB=$(firstword $^) PICTURE_GEOMETRY=$@.partial \
	  $(OPENROAD) -threads 1 -exit -no_splash scripts/picture_def.tcl
	mv $@.partial $@

# ir_map NAME LEVEL: drop map picture from the check's map data
ir_map = { [ -f $(CHECKS)/ir_map_$(1).json ] \
           && $(PYTHON_EXE) scripts/layout_picture.py drop $(CHECKS)/ir_map_$(1).png \
                $(CHECKS)/ir_map_$(1).json $(PICTURE_DIR)/$(2).geometry; } || status=1;

# The check writes its report and map data before its verdict, so the maps
# are drawn whatever the verdict.
ir-at-peak: $(PICTURE_DIR)/swl_part.geometry $(PICTURE_DIR)/swl_top.geometry
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/ir_at_peak.rpt $(CHECKS)/ir_map_*
	@status=0; \
	$(PYTHON) scripts/ir_at_peak.py --part $(SIGNOFF_PART) --top $(SIGNOFF_TOP) \
	  --report $(CHECKS)/ir_at_peak.rpt --maps $(CHECKS) \
	  --part-geometry $(PICTURE_DIR)/swl_part.geometry --top-geometry $(PICTURE_DIR)/swl_top.geometry \
	  || status=1; \
	$(call ir_map,top,swl_top) \
	$(call ir_map,partition,swl_part) \
	exit $$status

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# Each own check must fail on its committed bad input.
OWN_BAD := tests/cases/own_checks

own-checks-bad:
	FLOW_HOME=$(FLOW_HOME) bash $(OWN_BAD)/expect_failures.sh

# ----------------------------------------------------------------------------
# Stage stamps
# ----------------------------------------------------------------------------
# On a built tree, each stage stamp as a fresh make computes it against the
# stored one. A stamp that the next make computes otherwise builds its stage
# again (run R32, whose ECO steps began to build the top's tree again).
STAMP_CHECK_TARGETS ?= part top

.PHONY: stamp-check
stamp-check:
	$(PYTHON) scripts/stamp_check.py BUILD=$(BUILD) $(STAMP_CHECK_TARGETS)
