# ============================================================================
# mutants.mk : targeted mutants of the OVFL register
# ============================================================================

ECO_MUTANTS      := $(sort $(wildcard eco/mutants/*.patch))
ECO_MUTANT_DIR   := $(ECO_DIR)/mutants
ECO_MUTANT_BENCH := $(ECO_SRC)/tb/scripts/run_bench.sh
ECO_MUTANT_RUNS  := ovfl axi core_reset axi_reset
ECO_MUTANT_NOOP  := tests/cases/eco_mutants/comment_only.patch

.PHONY: eco-mutants eco-mutants-bad

# ----------------------------------------------------------------------------
# Mutant check
# ----------------------------------------------------------------------------
# The recipes work on the patched copy as it stands. They do not make it,
# because eco-source removes the copy first.
eco_mutant_source = test -s $(ECO_SRC)/design.json || \
                    { echo "eco-mutants: $(ECO_SRC)/design.json is missing, run make eco-source first"; exit 1; }

# eco_mutant_check DIR PATCHES: the runs on the patched RTL, which must all
# pass, then on each mutant in DIR/NAME, one of which must fail. A mutant
# that does not apply or does not build counts as not run, and the check
# fails on it as on a survivor.
define eco_mutant_check
	test -n "$(strip $(2))" || { echo "eco-mutants: no mutant patches"; exit 1; }; \
	rm -rf $(1) && mkdir -p $(1); \
	echo "eco-mutants: design on $(ECO_MUTANT_RUNS)"; \
	if ! bash $(ECO_MUTANT_BENCH) --out $(abspath $(1))/design --rtl $(abspath $(ECO_SRC))/rtl \
	       --threads $(NUM_CORES) $(ECO_MUTANT_RUNS) > $(1)/design.log 2>&1; then \
	  cat $(1)/design.log; \
	  echo "eco-mutants: the unmutated design fails its runs, see $(1)/design.log"; \
	  exit 1; \
	fi; \
	echo "design passes $(ECO_MUTANT_RUNS)" > $(1)/summary.rpt; \
	total=0; caught=0; survived=0; not_run=0; \
	for patch in $(2); do \
	  name=$$(basename $$patch .patch); \
	  dir=$(abspath $(1))/$$name; \
	  total=$$((total + 1)); \
	  mkdir -p $$dir && cp -r $(ECO_SRC)/rtl $$dir/rtl; \
	  if ! patch -d $$dir -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch \
	         --reject-file=- < $$patch > $$dir/patch.log 2>&1; then \
	    line="MUTANT NOT RUN: $$name does not apply, see $$dir/patch.log"; \
	    not_run=$$((not_run + 1)); \
	  elif bash $(ECO_MUTANT_BENCH) --out $$dir/bench --rtl $$dir/rtl \
	         --threads $(NUM_CORES) $(ECO_MUTANT_RUNS) > $$dir/runs.log 2>&1; then \
	    line="MUTANT SURVIVED: $$name"; \
	    survived=$$((survived + 1)); \
	  elif grep -q "^run_bench: build failed" $$dir/runs.log; then \
	    line="MUTANT NOT RUN: $$name does not build, see $$dir/bench/build.log"; \
	    not_run=$$((not_run + 1)); \
	  else \
	    runs=$$(sed -n 's/^FAIL \([^ ]*\) .*/\1/p' $$dir/runs.log | paste -sd ' ' -); \
	    if [ -n "$$runs" ]; then \
	      line="MUTANT CAUGHT: $$name by $$runs"; \
	      caught=$$((caught + 1)); \
	    else \
	      line="MUTANT NOT RUN: $$name, the bench stopped without a verdict, see $$dir/runs.log"; \
	      not_run=$$((not_run + 1)); \
	    fi; \
	  fi; \
	  echo "$$line" | tee -a $(1)/summary.rpt; \
	done; \
	echo "mutants $$total  caught $$caught  survived $$survived  not run $$not_run" | tee -a $(1)/summary.rpt; \
	[ $$caught -eq $$total ] || { echo "eco-mutants: $$((survived + not_run)) of $$total mutants not caught"; exit 1; }
endef

eco-mutants:
	@$(eco_mutant_source)
	@$(call eco_mutant_check,$(ECO_MUTANT_DIR),$(ECO_MUTANTS))

# ----------------------------------------------------------------------------
# Bad case, which must fail
# ----------------------------------------------------------------------------
# A mutant that changes only a comment is the design itself, so it must
# survive every run and fail the check.
eco-mutants-bad:
	@$(eco_mutant_source)
	mkdir -p $(ECO_DIR)/bad
	if ( $(call eco_mutant_check,$(ECO_DIR)/bad/mutants,$(ECO_MUTANT_NOOP)) ) \
	  > $(ECO_DIR)/bad/mutants.log 2>&1; then exit 1; fi
	grep -qx "MUTANT SURVIVED: comment_only" $(ECO_DIR)/bad/mutants.log
	! grep -q "^MUTANT NOT RUN\|fails its runs" $(ECO_DIR)/bad/mutants.log
