# ============================================================================
# checks.mk : sign-off and own checks of the OVFL register ECO
# ============================================================================

# The ECO top is judged as the released top is: sign-off on its own
# configuration, then the own checks, each on the ECO's database or on the
# patched RTL, with the released partition beside it. Each writes into a
# folder of its own, so that the released levels' results stay as they are.
ECO_SIGNOFF     := $(BUILD)/signoff/swl_top_ovfl
ECO_CHECKS      := $(BUILD)/checks_ovfl
ECO_CHECK_TOOLS := $(ECO_SRC)/scripts
ECO_PART_VIEWS  := $(BUILD)/part/views

# The released checks' variables, pointed at the ECO top
ECO_CHECK_VARS := CHECKS=$(ECO_CHECKS) PICTURE_DIR=$(BUILD)/picture_ovfl \
                  CHECK_TOP_DIR=$(TOP_OVFL_RESULTS) SIGNOFF_TOP=$(ECO_SIGNOFF) \
                  FLAT_CONFIG=signoff/swl_top_ovfl.toml

# Hand-off of the ECO top with the released partition's views
ECO_HANDOFF_VARS := HANDOFF=$(BUILD)/handoff_ovfl HANDOFF_RESULTS_top=../top_ovfl/results \
                    SIGNOFF_DIR_top=$(ECO_SIGNOFF) HANDOFF_CONFIG_top=signoff/swl_top_ovfl.toml \
                    HANDOFF_VARS_top='--var build=$(BUILD) --var part_views=$(ECO_PART_VIEWS)'

# Every step runs even after a failure (signoff_steps of the Makefile), and
# the target fails if any did.
ECO_CHECK_STEPS := \
  "$(MAKE) --no-print-directory eco-reset-x" \
  "$(MAKE) --no-print-directory eco-scan-shift" \
  "$(MAKE) --no-print-directory eco-latency" \
  "$(MAKE) --no-print-directory eco-mutants" \
  "$(MAKE) --no-print-directory clock-report $(ECO_CHECK_VARS)" \
  "$(MAKE) --no-print-directory flat-timing $(ECO_CHECK_VARS)" \
  "$(MAKE) --no-print-directory ir-at-peak $(ECO_CHECK_VARS)" \
  "$(PYTHON) scripts/vt_share.py $(BUILD)/part/eco/results/6_final.v $(TOP_OVFL_RESULTS)/6_final.v" \
  "$(MAKE) --no-print-directory handoff $(ECO_HANDOFF_VARS)"

.PHONY: eco-signoff eco-checks eco-reset-x eco-scan-shift eco-latency eco-check-tools eco-picture

# ----------------------------------------------------------------------------
# Sign-off of the ECO top
# ----------------------------------------------------------------------------
eco-signoff:
	signoff run signoff/swl_top_ovfl.toml -j $(NUM_CORES) --out $(ECO_SIGNOFF) \
	  -D build=$(BUILD) -D part_views=$(ECO_PART_VIEWS)

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
eco-checks:
	@failed=""; \
	$(call signoff_steps,$(ECO_CHECK_STEPS)); \
	if [ -n "$$failed" ]; then echo -e "failed ECO checks:$$failed"; exit 1; fi

# The reset and latency benches run on the patched RTL: their scripts work
# from the folder above their own, so they are copied into the patched copy.
eco-check-tools:
	@test -s $(ECO_SRC)/design.json || { echo "eco-check-tools: run make eco-source first"; exit 1; }
	mkdir -p $(ECO_CHECK_TOOLS)
	cp scripts/reset_x_sim.sh scripts/latency_check.sh $(ECO_CHECK_TOOLS)/

eco-reset-x: eco-check-tools
	RESET_X_DIR=$(abspath $(ECO_DIR))/reset_x bash $(ECO_CHECK_TOOLS)/reset_x_sim.sh

eco-latency: eco-check-tools
	LATENCY_DIR=$(abspath $(ECO_DIR))/latency bash $(ECO_CHECK_TOOLS)/latency_check.sh

# Every chain through the ECO top's netlist, the new flags included
eco-scan-shift:
	$(SCAN_SHIFT) --level top --netlist $(TOP_OVFL_RESULTS)/6_final.v \
	  --netlist $(ECO_PART_VIEWS)/swl_part.v --out $(SCAN_SHIFT_DIR)/top_ovfl

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# The ECO's cells and new nets over the top's placement, for the records
ECO_PICTURE ?= $(BUILD)/picture_ovfl/ovfl.png

eco-picture:
	@mkdir -p $(dir $(ECO_PICTURE))
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(TOP_OVFL_RESULTS)/6_final.odb PICTURE_FILE=$(ECO_PICTURE) \
	  $(OPENROAD) -no_splash -gui -exit eco/picture.tcl
	test -s $(ECO_PICTURE)
