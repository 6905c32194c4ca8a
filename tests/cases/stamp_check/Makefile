# ============================================================================
# Makefile : a stage whose stamp lists a built report (bad case of stamp_check)
# ============================================================================
# REPORTS_AT_START=1 expands the report list when make starts, as the top's
# tree stage did in run R32: the first make's stamp then lacks the report,
# which a fresh make finds. Run from a scratch copy of this folder.

STAMP := python3 $(ROOT)/flow/common/stamp.py

ifeq ($(REPORTS_AT_START),1)
REPORTS := $(wildcard out/*.rpt)
else
REPORTS  = $(wildcard out/*.rpt)
endif

all: out/result

out/view.rpt:
	@mkdir -p out
	echo 206.3 > $@

out/stage.stamp: FORCE out/view.rpt
	@$(STAMP) $@ input.txt $(REPORTS)

out/result: out/stage.stamp
	cp input.txt $@

.PHONY: FORCE
