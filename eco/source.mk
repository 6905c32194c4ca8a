# ============================================================================
# source.mk : patched sources, bench and synthesis of the functional ECO
# ============================================================================

ECO_DIR     := $(BUILD)/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/patches/*.patch))
ECO_COPY    := rtl tb tests doc design.json

.PHONY: eco-source eco-bench eco-synth eco-synth-frozen eco-source-bad eco-bench-bad \
        eco-synth-bad eco-design-json-bad

# ----------------------------------------------------------------------------
# Patched copy of the frozen sources
# ----------------------------------------------------------------------------
# eco_apply DIR PATCHES: a fresh copy of the frozen sources in DIR with
# every patch applied. A hunk that needs fuzz, a rejected hunk or a patch
# that finds no file stops the recipe.
define eco_apply
	test -n "$(2)" && rm -rf $(1) && mkdir -p $(1) && cp -r $(ECO_COPY) $(1)/ && \
	for patch in $(2); do \
	  echo "applying $$patch"; \
	  patch -d $(1) -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch \
	    --reject-file=- < $$patch || exit 1; \
	done
endef

# Sign-off reads design.json's files from the project's root, so the
# copy's design.json is made to name the copy's RTL, bench and
# specification (eco/design_json.py).
eco-source:
	$(call eco_apply,$(ECO_SRC),$(ECO_PATCHES))
	$(PYTHON) eco/design_json.py $(ECO_SRC)/design.json $(ECO_SRC)

# ----------------------------------------------------------------------------
# Bench on the patched copy
# ----------------------------------------------------------------------------
eco-bench: eco-source
	bash $(ECO_SRC)/tb/scripts/run_bench.sh --out $(abspath $(ECO_DIR))/bench \
	  --threads $(NUM_CORES) | tee $(ECO_DIR)/bench.log

# ----------------------------------------------------------------------------
# Synthesis with the frozen settings of the top
# ----------------------------------------------------------------------------
# eco_synth DIR SOURCES: the top's synthesis stage on other RTL files, with
# the partition boxes' parameters cut as top-synth cuts them
define eco_synth
	$(ORFS) NUM_CORES=$(NUM_CORES) DESIGN_CONFIG=flow/top/config.mk $(call orfs_dirs,$(1)) \
	  TOP_SDC=$(TOP_SDC) SRAM_LIB_DIR=$(BUILD)/lib TOP_VIEWS=0 \
	  DONT_USE_CELLS='$(DONT_USE_SYNTH)' VERILOG_FILES='$(2)' \
	  do-yosys-canonicalize do-yosys && \
	perl -0pi -e 's/\bswl_part\s+#\((?:[^()]|\([^()]*\))*\)\s*/swl_part /g' $(BUILD)/$(1)/results/1_2_yosys.v && \
	! grep -q 'swl_part *#' $(BUILD)/$(1)/results/1_2_yosys.v && \
	$(PYTHON) flow/common/synth_summary.py $(BUILD)/$(1)/reports/synth_stat.txt \
	  | tee $(BUILD)/$(1)/reports/synth_summary.rpt
endef

eco-synth: eco-source | $(SRAM_LIBS)
	rm -rf $(ECO_DIR)/synth
	$(call eco_synth,eco/synth,$(addprefix $(abspath $(ECO_SRC))/,$(TOP_RTL)))

# The frozen RTL through the same stage, for the size of the change
eco-synth-frozen: | $(SRAM_LIBS)
	rm -rf $(ECO_DIR)/synth-frozen
	$(call eco_synth,eco/synth-frozen,$(addprefix $(CURDIR)/,$(TOP_RTL)))

# ----------------------------------------------------------------------------
# Bad cases, each of which must fail
# ----------------------------------------------------------------------------
# A patch whose context no longer matches the frozen file stops eco-source.
eco-source-bad:
	mkdir -p $(ECO_DIR)/bad
	sed '0,/^-.*BLOCK_ID/s/5357_4C01/5357_4C00/' eco/patches/rtl.patch > $(ECO_DIR)/bad/moved.patch
	! cmp -s eco/patches/rtl.patch $(ECO_DIR)/bad/moved.patch
	if ( $(call eco_apply,$(ECO_DIR)/bad/src,$(ECO_DIR)/bad/moved.patch) ) \
	  > $(ECO_DIR)/bad/moved.log 2>&1; then exit 1; fi
	grep -q "FAILED" $(ECO_DIR)/bad/moved.log

# design.json pointed at a copy that lacks the patched control file must
# fail: every rewritten path has to match a file.
eco-design-json-bad: eco-source
	rm -rf $(ECO_DIR)/bad/json && mkdir -p $(ECO_DIR)/bad/json
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/doc $(ECO_DIR)/bad/json/
	cp design.json $(ECO_DIR)/bad/json/design.json
	rm $(ECO_DIR)/bad/json/rtl/common/swl_pkg.sv
	if $(PYTHON) eco/design_json.py $(ECO_DIR)/bad/json/design.json $(ECO_DIR)/bad/json \
	  > $(ECO_DIR)/bad/json.log 2>&1; then exit 1; fi
	grep -q "matches no file" $(ECO_DIR)/bad/json.log

# The patched bench on the frozen RTL: the axi run and the OVFL test alone
# must fail on the old block revision and the unmapped OVFL address.
eco-bench-bad: eco-source
	if bash $(ECO_SRC)/tb/scripts/run_bench.sh --out $(abspath $(ECO_DIR))/bad/bench \
	  --rtl $(CURDIR)/rtl --threads $(NUM_CORES) axi ovfl > $(ECO_DIR)/bad/bench.log 2>&1; then exit 1; fi
	for run in axi ovfl; do \
	  grep -q "^FAIL $$run " $(ECO_DIR)/bad/bench.log; \
	  grep -q "read of 000 gave 53574c01, expected 53574c02" $(ECO_DIR)/bad/bench/$$run.log; \
	  grep -q "read of 01c gave response 3, expected 0" $(ECO_DIR)/bad/bench/$$run.log; \
	done

# A source file that is missing stops the synthesis.
eco-synth-bad: | $(SRAM_LIBS)
	rm -rf $(ECO_DIR)/bad/synth
	if ( $(call eco_synth,eco/bad/synth,$(CURDIR)/rtl/top/swl_top_absent.sv $(addprefix $(CURDIR)/,$(TOP_RTL))) ) \
	  > $(ECO_DIR)/bad/synth.log 2>&1; then exit 1; fi
	grep -q "swl_top_absent.sv" $(ECO_DIR)/bad/synth.log
	test ! -e $(ECO_DIR)/bad/synth/reports/synth_summary.rpt
