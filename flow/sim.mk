# ============================================================================
# sim.mk : scan shift, latency and partition mutant checks
# ============================================================================

SCAN_SHIFT     := $(PYTHON) scripts/scan_shift_sim.py
SCAN_SHIFT_DIR := $(BUILD)/scan_shift
PART_PLACE_ODB := $(BUILD)/part/results/3_3_place_gp.odb

.PHONY: scan-shift-sim scan-shift-sim-part scan-shift-sim-top \
        scan-shift-sim-placed scan-shift-sim-bad latency-check latency-check-bad \
        control-tests control-tests-bad \
        bench-runs mutant-tests mutant-tests-bad mutant-survivors mutant-survivors-bad \
        mutant-proofs mutant-proof-12-direct mutant-proof-12-engine mutant-proof-15-pointer \
        mutant-proof-15-wait mutant-proof-bad

# ----------------------------------------------------------------------------
# Scan shift on the final netlists
# ----------------------------------------------------------------------------
# The top run reads the top's netlist and the routed partition's, so both
# levels must have been built first.
scan-shift-sim: scan-shift-sim-part scan-shift-sim-top

scan-shift-sim-part:
	$(SCAN_SHIFT) --level part --netlist $(BUILD)/part/eco/results/6_final.v \
	  --out $(SCAN_SHIFT_DIR)/part

scan-shift-sim-top:
	$(SCAN_SHIFT) --level top --netlist $(BUILD)/top/eco/results/6_final.v \
	  --netlist $(BUILD)/part/views/swl_part.v --out $(SCAN_SHIFT_DIR)/top

# ----------------------------------------------------------------------------
# Scan shift on the placed partition, where the chains are first stitched
# ----------------------------------------------------------------------------
scan-shift-sim-placed:
	$(SCAN_SHIFT) --level part --odb $(PART_PLACE_ODB) --out $(SCAN_SHIFT_DIR)/placed

# Each run below must fail, and for its own reason: a crossed SI stops the
# trace, a scan enable tied low spoils the shifted pattern, a scan_en change
# nine core cycles from the capture edges trips the bench's assertion on both
# sides, and a missing netlist stops the run.
scan-shift-sim-bad:
	@mkdir -p $(SCAN_SHIFT_DIR)
	if $(SCAN_SHIFT) --level part --odb $(PART_PLACE_ODB) --break si \
	  --out $(SCAN_SHIFT_DIR)/broken_si > $(SCAN_SHIFT_DIR)/broken_si.log; then exit 1; fi
	grep -q "^broken netlist" $(SCAN_SHIFT_DIR)/broken_si.log
	grep -q "chains do not trace" $(SCAN_SHIFT_DIR)/broken_si.log
	if $(SCAN_SHIFT) --level part --odb $(PART_PLACE_ODB) --break se \
	  --out $(SCAN_SHIFT_DIR)/broken_se > $(SCAN_SHIFT_DIR)/broken_se.log; then exit 1; fi
	grep -q "^broken netlist" $(SCAN_SHIFT_DIR)/broken_se.log
	grep -qx "SCAN SHIFT FAIL" $(SCAN_SHIFT_DIR)/broken_se.log
	if $(SCAN_SHIFT) --level part --odb $(PART_PLACE_ODB) --scan-en-lead 9 --scan-en-lag 9 \
	  --out $(SCAN_SHIFT_DIR)/scan_en_close > $(SCAN_SHIFT_DIR)/scan_en_close.log; then exit 1; fi
	grep -q "^scan_en changed 9.000 ns before a capture edge" $(SCAN_SHIFT_DIR)/scan_en_close.log
	grep -q "^scan_en changed 9.000 ns after a capture edge" $(SCAN_SHIFT_DIR)/scan_en_close.log
	grep -qx "SCAN SHIFT FAIL" $(SCAN_SHIFT_DIR)/scan_en_close.log
	if $(SCAN_SHIFT) --level part --netlist $(SCAN_SHIFT_DIR)/absent.v \
	  --out $(SCAN_SHIFT_DIR)/absent > $(SCAN_SHIFT_DIR)/absent.log; then exit 1; fi
	grep -q "is missing" $(SCAN_SHIFT_DIR)/absent.log

# ----------------------------------------------------------------------------
# Uncontended latency on the RTL
# ----------------------------------------------------------------------------
latency-check:
	LATENCY_DIR=$(BUILD)/tb/latency bash scripts/latency_check.sh

# A limit one cycle below the measured latency must fail
latency-check-bad: latency-check
	measured=$$(awk '/^FIGURE latency_cycles/ {print $$3}' $(BUILD)/tb/latency/latency.log); \
	if LATENCY_DIR=$(BUILD)/tb/latency_bad bash scripts/latency_check.sh --limit $$((measured - 1)) \
	  > /dev/null 2>&1; then exit 1; fi; \
	grep -q "^LATENCY FAIL: latency $$measured cycles" $(BUILD)/tb/latency_bad/latency.log

# ----------------------------------------------------------------------------
# Register-interface runs on the RTL
# ----------------------------------------------------------------------------
CONTROL_TESTS := scripts/control_tests.sh
CONTROL_DIR   := $(BUILD)/tb/control
CONTROL_OLD   := tests/cases/control/defects.patch

control-tests:
	$(CONTROL_TESTS) --threads $(SIM_THREADS) --out $(CONTROL_DIR)/design

# The RTL before the CLEAR and EPOCH mends (the reverse of commit 230d2e0,
# applied to a copy) must fail both runs, each for its own reason
control-tests-bad:
	rm -rf $(CONTROL_DIR)/old && mkdir -p $(CONTROL_DIR)/old && cp -r rtl $(CONTROL_DIR)/old/
	patch -d $(CONTROL_DIR)/old -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch \
	  --reject-file=- < $(CONTROL_OLD)
	if $(CONTROL_TESTS) --threads $(SIM_THREADS) --rtl $(CONTROL_DIR)/old/rtl \
	  --out $(CONTROL_DIR)/old > $(CONTROL_DIR)/old.log; then exit 1; fi
	grep -qx "FAIL clear_access" $(CONTROL_DIR)/old.log
	grep -qx "FAIL epoch_restart" $(CONTROL_DIR)/old.log
	grep -q "ERROR .* STATUS read during the CLEAR took" $(CONTROL_DIR)/old/clear_access.log
	grep -q "ERROR .* map swap seen .* limit" $(CONTROL_DIR)/old/epoch_restart.log

# ----------------------------------------------------------------------------
# Bench and partition mutants on the RTL
# ----------------------------------------------------------------------------
SIM_THREADS   ?= 2
MUTANT_CASES  := tests/cases/mutants
MUTANT_DIR    := $(BUILD)/mutants
MUTANT_PROOF  := tb/scripts/mutant_proof.sh --timeout 900
ARBITER_FILES := rtl/common/swl_pkg.sv rtl/part/swl_part_arbiter.sv
SLOT_FILES    := rtl/common/swl_pkg.sv rtl/common/swl_clock_gate.sv rtl/part/swl_part_slot.sv \
                 rtl/part/swl_part_arbiter.sv tb/models/icg_cell.sv

bench-runs:
	tb/scripts/run_bench.sh --threads $(SIM_THREADS) --out $(BUILD)/tb/bench

# Survivors of the partition draw that a run now catches, each applied by
# hand to a copy of rtl/. Every run must pass on the design first.
mutant-tests:
	tb/scripts/run_bench.sh --threads $(SIM_THREADS) --out $(MUTANT_DIR)/design displace age
	tb/scripts/mutant_bench.sh --threads $(SIM_THREADS) --patch $(MUTANT_CASES)/102.patch \
	  --out $(MUTANT_DIR)/102 displace
	tb/scripts/mutant_bench.sh --threads $(SIM_THREADS) --patch $(MUTANT_CASES)/106.patch \
	  --out $(MUTANT_DIR)/106 age

# Mutant 101 changes nothing that a run can see, so its bench check must
# fail for that reason
mutant-tests-bad:
	@mkdir -p $(MUTANT_DIR)
	if tb/scripts/mutant_bench.sh --threads $(SIM_THREADS) --patch $(MUTANT_CASES)/101.patch \
	  --out $(MUTANT_DIR)/101 age > $(MUTANT_DIR)/101.log; then exit 1; fi
	grep -q "^MUTANT BENCH FAIL: 101.patch passes age" $(MUTANT_DIR)/101.log

# Mutants 22 and 24 change only the order of table work and the timing of
# gap bubbles, which the interface leaves free, and mutant 15 is caught by
# the pointer proof alone, so every run must pass on each of them
SURVIVORS ?= 15 22 24

mutant-survivors:
	@mkdir -p $(MUTANT_DIR)
	for mutant in $(SURVIVORS); do \
	  if tb/scripts/mutant_bench.sh --threads $(SIM_THREADS) --patch $(MUTANT_CASES)/$$mutant.patch \
	    --out $(MUTANT_DIR)/$$mutant > $(MUTANT_DIR)/$$mutant.log; then exit 1; fi; \
	  grep -q "^MUTANT BENCH FAIL: $$mutant.patch passes " $(MUTANT_DIR)/$$mutant.log || exit 1; \
	done

# Mutant 102 is caught, so the survivor check must fail on it
mutant-survivors-bad:
	@mkdir -p $(MUTANT_DIR)
	if $(MAKE) --no-print-directory mutant-survivors SURVIVORS=102 > $(MUTANT_DIR)/survivors_bad.log 2>&1; then exit 1; fi
	grep -q "^MUTANT CAUGHT: 102.patch" $(MUTANT_DIR)/102.log

# Mutant 101 is proved equal to the design at the arbiter's ports. Mutant
# 12 moves a load of written_q to the falling edge of a cycle in which its
# slot reads, so the check proves that a reading slot never holds a pending
# write, which is when written_q would be seen. Mutant 15 breaks the
# arbiter's pointer rules (mutant-proof-15-pointer below).
mutant-proofs:
	$(MUTANT_PROOF) --patch $(MUTANT_CASES)/101.patch --miter tb/proof/arbiter_miter.sv \
	  --out $(MUTANT_DIR)/proof_101 $(ARBITER_FILES)
	$(MUTANT_PROOF) --multiclock --miter tb/proof/slot_read_check.sv \
	  --out $(MUTANT_DIR)/proof_12 $(SLOT_FILES)
	$(MAKE) --no-print-directory mutant-proof-15-pointer

# Mutant 12 against the design on both clock edges, which dprove leaves
# undecided
mutant-proof-12-direct:
	$(MUTANT_PROOF) --multiclock --patch $(MUTANT_CASES)/12.patch --miter tb/proof/slot_miter.sv \
	  --out $(MUTANT_DIR)/proof_12_direct $(SLOT_FILES)

# The same miter on property-directed reachability alone, 20 minutes
mutant-proof-12-engine:
	$(MUTANT_PROOF) --timeout 1200 --engine pdr --multiclock --patch $(MUTANT_CASES)/12.patch \
	  --miter tb/proof/slot_miter.sv --out $(MUTANT_DIR)/proof_12_pdr $(SLOT_FILES)

# The priority pointer of every way must name a port, stay on a port that
# waits until it is granted, then move on without passing a waiting port,
# and rest at most 16 cycles on one port. These rules serve a read that
# waits under walk steps within 204 cycles. The design must prove them and
# mutant 15 must end in a counterexample.
POINTER_CHECK := tb/proof/arbiter_pointer_check.sv
WALK_FILES    := $(ARBITER_FILES) tb/proof/arbiter_walk_env.sv

mutant-proof-15-pointer:
	@mkdir -p $(MUTANT_DIR)
	if $(MUTANT_PROOF) --engine pdr --design-patch $(MUTANT_CASES)/15.patch --miter $(POINTER_CHECK) \
	  --out $(MUTANT_DIR)/proof_pointer_15 $(WALK_FILES) > $(MUTANT_DIR)/proof_pointer_15.log; then exit 1; fi
	grep -q "^MUTANT PROOF FAIL: was asserted in frame" $(MUTANT_DIR)/proof_pointer_15.log
	$(MUTANT_PROOF) --engine pdr --miter $(POINTER_CHECK) --out $(MUTANT_DIR)/proof_pointer $(WALK_FILES)

# A read that waits under walk steps into its way must be served within 240
# cycles, and mutant 15 must end in a counterexample. pdr leaves the same
# check undecided on the design, so the design's bound is taken from the
# pointer rules above.
WAIT_CHECK := tb/proof/arbiter_wait_check.sv

mutant-proof-15-wait: mutant-proof-15-pointer
	if $(MUTANT_PROOF) --engine pdr --design-patch $(MUTANT_CASES)/15.patch --miter $(WAIT_CHECK) \
	  --out $(MUTANT_DIR)/proof_wait_15 $(WALK_FILES) > $(MUTANT_DIR)/proof_wait_15.log; then exit 1; fi
	grep -q "^MUTANT PROOF FAIL: was asserted in frame" $(MUTANT_DIR)/proof_wait_15.log

# Mutant 15 changes the arbiter's grants, and an arbiter that grants a
# slot's read while its write waits breaks the slot check. Each proof must
# end in a counterexample, not in a pass or a time-out. dprove names the
# counterexample by its frame or by its verdict line, whichever it prints
# last.
mutant-proof-bad:
	@mkdir -p $(MUTANT_DIR)
	if $(MUTANT_PROOF) --patch $(MUTANT_CASES)/15.patch --miter tb/proof/arbiter_miter.sv \
	  --out $(MUTANT_DIR)/proof_15 $(ARBITER_FILES) > $(MUTANT_DIR)/proof_15.log; then exit 1; fi
	grep -qiE "^MUTANT PROOF FAIL: (Networks are not equivalent|was asserted in frame)" $(MUTANT_DIR)/proof_15.log
	if $(MUTANT_PROOF) --multiclock --design-patch $(MUTANT_CASES)/read_without_write.patch \
	  --miter tb/proof/slot_read_check.sv --out $(MUTANT_DIR)/proof_slot_bad $(SLOT_FILES) \
	  > $(MUTANT_DIR)/proof_slot_bad.log; then exit 1; fi
	grep -qiE "^MUTANT PROOF FAIL: (Networks are not equivalent|was asserted in frame)" $(MUTANT_DIR)/proof_slot_bad.log
