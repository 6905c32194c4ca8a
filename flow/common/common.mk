# ============================================================================
# common.mk : tools, stamps and SRAM views shared by every level
# ============================================================================

PYTHON   ?= python3
OPENROAD ?= openroad
STAMP    := $(PYTHON) flow/common/stamp.py

# ----------------------------------------------------------------------------
# Cell restrictions
# ----------------------------------------------------------------------------
# The platform overwrites DONT_USE_CELLS, so the lists go on the command line.
# DFFHQx4 has no scan twin. Synthesis also bars the scan flops and clock
# gates, which the scan swap and the RTL place.
DONT_USE_SYNTH  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
DONT_USE_LAYOUT := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7*

# ----------------------------------------------------------------------------
# OpenROAD-flow-scripts
# ----------------------------------------------------------------------------
# ORFS runs from the project root, so every path it is given stays relative.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       FLOW_HOME=$(FLOW_HOME)

# orfs_dirs LEVEL: ORFS result, log, report and object folders of a level
orfs_dirs = WORK_HOME=$(BUILD)/$(1) RESULTS_DIR=$(BUILD)/$(1)/results \
            LOG_DIR=$(BUILD)/$(1)/logs REPORTS_DIR=$(BUILD)/$(1)/reports \
            OBJECTS_DIR=$(BUILD)/$(1)/objects

# ----------------------------------------------------------------------------
# SRAM Liberty without internal power
# ----------------------------------------------------------------------------
# Sign-off charges the macros their own power (3.5 mW for 256x64, 2.0 mW for
# 256x32), so the flow and sign-off read copies with the kit's clock and pin
# energy removed.
SRAM_KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SRAM_LIBS    := $(BUILD)/lib/fakeram_256x64.lib $(BUILD)/lib/fakeram7_256x32.lib

.PHONY: sram-libs
sram-libs: $(SRAM_LIBS)

$(BUILD)/stamps/lib-%.stamp: FORCE
	@$(STAMP) $@ $(SRAM_KIT_LIB)/$*.lib flow/common/sram_liberty.py

$(BUILD)/lib/%.lib: $(BUILD)/stamps/lib-%.stamp
	@mkdir -p $(@D)
	$(PYTHON) flow/common/sram_liberty.py $(SRAM_KIT_LIB)/$*.lib $@

.PHONY: FORCE
FORCE:
