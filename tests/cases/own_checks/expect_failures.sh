#!/usr/bin/env bash
# ============================================================================
# expect_failures.sh : own layout checks run on their bad inputs
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../../.."

CASES=tests/cases/own_checks
KIT_LIB="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM"
SCRATCH=$(mktemp -d)
trap 'rm -rf "$SCRATCH"' EXIT
failed=0

# expect NAME MESSAGE COMMAND...: the command must exit non-zero and print MESSAGE
expect() {
  local name="$1" message="$2"
  shift 2
  "$@" > "$SCRATCH/$name.log" 2>&1
  local status=$?
  if [ "$status" -ne 0 ] && grep -qF -- "$message" "$SCRATCH/$name.log"; then
    echo "failed as expected  $name: $(grep -F -- "$message" "$SCRATCH/$name.log" | head -1)"
  else
    echo "NOT FAILED          $name (exit $status, no '$message')"
    tail -5 "$SCRATCH/$name.log"
    failed=1
  fi
}

# ----------------------------------------------------------------------------
# Clock report: constraints with a clock-path slew limit
# ----------------------------------------------------------------------------
expect clock_slew_limit "limits the clock-path slew" \
  env CLOCK_SDC=$CASES/clock_slew_limit/func.sdc \
  openroad -threads 1 -exit -no_splash scripts/clock_report.tcl

# ----------------------------------------------------------------------------
# Flat timing: four partition copies that miss a short period
# ----------------------------------------------------------------------------
FLAT=$CASES/flat_short_period
COPIES="--copy u_part0 --copy u_part1 --copy u_part2 --copy u_part3"

# flat_timing SDC TOP_SPEF BOUNDARY_SPEF
flat_timing() {
  env FLAT_MODE=func FLAT_CORNER=SS FLAT_SDC=$1 \
    FLAT_LIBS="$KIT_LIB/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz $KIT_LIB/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib" \
    FLAT_TOP_NETLIST=$FLAT/swl_top.v FLAT_PART_NETLIST=$FLAT/swl_part.v \
    FLAT_TOP_SPEF=$2 FLAT_PART_SPEF=$FLAT/swl_part.spef FLAT_BOUNDARY_SPEF=$3 \
    FLAT_SUMMARY=$SCRATCH/flat_summary.rpt \
    sta -no_init -no_splash -exit scripts/flat_timing.tcl
}

python3 scripts/stitch_spef.py --top $FLAT/swl_top.spef --part $FLAT/swl_part.spef \
  $COPIES --output "$SCRATCH/boundary.spef" > "$SCRATCH/stitch.log" 2>&1 \
  || { tail -3 "$SCRATCH/stitch.log"; failed=1; }
expect flat_short_period "negative slack: setup in func at SS" \
  flat_timing $FLAT/func.sdc $FLAT/swl_top.spef "$SCRATCH/boundary.spef"

# ----------------------------------------------------------------------------
# Flat timing: a met period, but the top's part of valid_2 is missing
# ----------------------------------------------------------------------------
awk '/^\*D_NET valid_2 /{skip=1} !skip{print} /^\*END/{skip=0}' $FLAT/swl_top.spef \
  > "$SCRATCH/no_valid_2.spef"
python3 scripts/stitch_spef.py --top "$SCRATCH/no_valid_2.spef" --part $FLAT/swl_part.spef \
  $COPIES --output "$SCRATCH/boundary_no_valid_2.spef" > "$SCRATCH/stitch.log" 2>&1 \
  || { tail -3 "$SCRATCH/stitch.log"; failed=1; }
expect flat_boundary_net "1 partly annotated in func at SS" \
  flat_timing $CASES/flat_boundary_net/func.sdc "$SCRATCH/no_valid_2.spef" \
  "$SCRATCH/boundary_no_valid_2.spef"

# Constraints in ps where flat timing reads sign-off's, which are in ns
expect flat_sdc_in_ps "is not in ns" \
  flat_timing $CASES/flat_sdc_in_ps/func.sdc $FLAT/swl_top.spef "$SCRATCH/boundary.spef"

# A partition port net that the stitched SPEF cannot join
sed 's/^\*P rsp_valid O$/*P rsp_data O/' $FLAT/swl_part.spef > "$SCRATCH/no_rsp_valid.spef"
expect flat_stitch_port "no net on port rsp_valid" \
  python3 scripts/stitch_spef.py --top $FLAT/swl_top.spef --part "$SCRATCH/no_rsp_valid.spef" \
  $COPIES --output "$SCRATCH/boundary_no_rsp_valid.spef"

# ----------------------------------------------------------------------------
# Flat timing: a sign-off mode that the flat sessions cannot reproduce
# ----------------------------------------------------------------------------
expect flat_mode_vars "mode shift sets vars" \
  python3 scripts/flat_modes.py $CASES/flat_mode_vars/swl_top.toml

# ----------------------------------------------------------------------------
# IR at peak: the partition's drop pushes u_part3 over 3% on VDD
# ----------------------------------------------------------------------------
IR=$CASES/ir_over_limit
expect ir_over_limit "over 3% per rail: VDD 3.133% at u_part3" \
  python3 scripts/ir_at_peak.py --part $IR/swl_part --top $IR/swl_top

# A missing ir section of the top's run
mkdir -p "$SCRATCH/no_ir"
cp -r $IR/swl_top "$SCRATCH/no_ir/"
python3 -c 'import json, sys
path = sys.argv[1]
report = json.load(open(path))
del report["checks"]["ir"]
json.dump(report, open(path, "w"))' "$SCRATCH/no_ir/swl_top/report.json"
expect ir_missing_section "has no ir check" \
  python3 scripts/ir_at_peak.py --part $IR/swl_part --top "$SCRATCH/no_ir/swl_top"

# A partition run without its VSS voltage file
mkdir -p "$SCRATCH/no_voltage"
cp -r $IR/swl_part "$SCRATCH/no_voltage/"
rm "$SCRATCH/no_voltage/swl_part/ir/VSS.voltage.csv"
expect ir_missing_file "no voltage file" \
  python3 scripts/ir_at_peak.py --part "$SCRATCH/no_voltage/swl_part" --top $IR/swl_top

# A voltage row cut short in the top's run
mkdir -p "$SCRATCH/cut_row"
cp -r $IR/swl_top "$SCRATCH/cut_row/"
sed -i 's/^u_part2,VDD,M7,200.0000,100.0000,0.688400$/u_part2,VDD,M7,200.0000,100.0000,/' \
  "$SCRATCH/cut_row/swl_top/ir/VDD.voltage.csv"
expect ir_unparsed_line "VDD.voltage.csv line 6: unparsed row" \
  python3 scripts/ir_at_peak.py --part $IR/swl_part --top "$SCRATCH/cut_row/swl_top"

# ----------------------------------------------------------------------------
# Hand-off abstract: an M3 wire that the LEF leaves unobstructed
# ----------------------------------------------------------------------------
ABSTRACT=$CASES/abstract_obstruction_gap
LAYER_MAP="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/KLayout/asap7.lyt"

# The layout is drawn from its list of rectangles on the kit's GDS layers.
"${PYTHON_EXE:-python3}" - "$ABSTRACT/swl_block_layout.txt" "$SCRATCH/swl_block.gds" <<'DRAW'
import sys
import klayout.db as kdb
numbers = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}
layout = kdb.Layout()
layout.dbu = 0.001
cell = layout.create_cell("swl_block")
for line in open(sys.argv[1]):
    if not line.split("#", 1)[0].strip():
        continue
    name, *box = line.split()
    cell.shapes(layout.layer(numbers[name], 0)).insert(kdb.DBox(*map(float, box)))
layout.write(sys.argv[2])
DRAW

abstract_check() {
  "${PYTHON_EXE:-python3}" scripts/abstract_check.py --lef $ABSTRACT/swl_block.lef --pins "$1" \
    --gds "$SCRATCH/swl_block.gds" --layer-map "$LAYER_MAP"
}

expect abstract_obstruction_gap "M3: 1.2000 um2 of layout lies outside the obstructions" \
  abstract_check $ABSTRACT/swl_block_pins.txt

# The output pin moved by one track in the database
sed 's/^shape rsp_valid M5 10000 0 10024 84$/shape rsp_valid M5 10048 0 10072 84/' \
  $ABSTRACT/swl_block_pins.txt > "$SCRATCH/moved_pin.txt"
expect abstract_pin_moved "pin rsp_valid: LEF shape M5 (10000, 0, 10024, 84) is not in the database" \
  abstract_check "$SCRATCH/moved_pin.txt"

# ----------------------------------------------------------------------------
# Hand-off timing view: written with the driving cell folded in
# ----------------------------------------------------------------------------
VIEW=$CASES/view_driving_cell
VIEW_LIBS="$KIT_LIB/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz $KIT_LIB/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz $KIT_LIB/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib"

env ARC_LIBS="$VIEW_LIBS" VIEW_LIB="$SCRATCH/swl_block_slow.lib" \
  sta -no_init -no_splash -exit $VIEW/write_view.tcl > "$SCRATCH/write_view.log" 2>&1 \
  || { tail -3 "$SCRATCH/write_view.log"; failed=1; }

view_arcs() {
  env ARC_DESIGN=swl_block ARC_NETLIST=$VIEW/swl_block.v ARC_SPEF=$VIEW/swl_block.spef \
    ARC_SDC=$VIEW/swl_block.sdc ARC_LIBS="$VIEW_LIBS" ARC_LOADS="1.44 5.76" \
    ARC_OUT="$SCRATCH/swl_block_flat.txt" \
    sta -no_init -no_splash -exit scripts/view_arcs.tcl \
  && python3 scripts/view_arcs.py --liberty "$SCRATCH/swl_block_slow.lib" \
    --early-liberty "${1:-$SCRATCH/swl_block_slow.lib}" \
    --flat "$SCRATCH/swl_block_flat.txt" --tolerance 2.0
}

expect view_driving_cell "setup lkp_valid rise to core_clk rise: view" view_arcs

# An early twin whose first input check differs from the view's
python3 - "$SCRATCH/swl_block_slow.lib" "$SCRATCH/twin_other_check.lib" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
match = re.search(r'(rise_constraint\(scalar\)\s*\{\s*values\(")([-0-9.]+)', text)
text = text[:match.start(2)] + f"{float(match.group(2)) + 5.0:.5f}" + text[match.end(2):]
open(sys.argv[2], "w").write(text)
PY
expect view_twin_other_check "the early twin differs from the view in its checks" \
  view_arcs "$SCRATCH/twin_other_check.lib"

# View constraints without the transition limit that the input arcs need
grep -v '^set_max_transition' $VIEW/swl_block.sdc > "$SCRATCH/no_limit.sdc"
expect view_no_limit "sets no transition limit on the design" \
  env ARC_DESIGN=swl_block ARC_NETLIST=$VIEW/swl_block.v ARC_SPEF=$VIEW/swl_block.spef \
    ARC_SDC="$SCRATCH/no_limit.sdc" ARC_LIBS="$VIEW_LIBS" ARC_LOADS="1.44 5.76" \
    ARC_OUT="$SCRATCH/no_limit_flat.txt" \
    sta -no_init -no_splash -exit scripts/view_arcs.tcl

# ----------------------------------------------------------------------------
# Hand-off files: a GDS other than the one that sign-off read
# ----------------------------------------------------------------------------
JUDGED=$CASES/judged_other_gds
expect judged_other_gds "GDS: $JUDGED/views/swl_block.gds differs from build/block/results/6_final.gds" \
  python3 scripts/judged_files.py --config $JUDGED/swl_block.toml --signoff $JUDGED/signoff \
  --odb $JUDGED/6_final.odb --views $JUDGED/views --design swl_block

# ----------------------------------------------------------------------------
# GDS comparison apart from date stamps: a moved shape and a cut stream
# ----------------------------------------------------------------------------
# write_gds NAME YEAR X: a one-box stream dated YEAR with the box at X
write_gds() {
  python3 - "$SCRATCH/$1.gds" "$2" "$3" <<'PY'
import struct, sys
path, year, x = sys.argv[1], int(sys.argv[2]), int(sys.argv[3])
def rec(kind, dtype, payload=b""):
    return struct.pack(">HBB", 4 + len(payload), kind, dtype) + payload
date = struct.pack(">12h", year, 1, 1, 0, 0, 0, year, 1, 1, 0, 0, 0)
xy = struct.pack(">10i", x, 0, x + 100, 0, x + 100, 100, x, 100, x, 0)
stream = (rec(0x00, 2, struct.pack(">h", 600)) + rec(0x01, 2, date)
          + rec(0x02, 6, b"LIB\0") + rec(0x03, 5, bytes.fromhex("3e4189374bc6a7f0" "3944b82fa09b5a54"))
          + rec(0x05, 2, date) + rec(0x06, 6, b"TOP\0")
          + rec(0x08, 0) + rec(0x0D, 2, struct.pack(">h", 1)) + rec(0x0E, 2, struct.pack(">h", 0))
          + rec(0x10, 3, xy) + rec(0x11, 0) + rec(0x07, 0) + rec(0x04, 0))
open(path, "wb").write(stream)
PY
}
write_gds base 2026 0
write_gds redated 2027 0
write_gds moved 2026 4
head -c -4 "$SCRATCH/base.gds" > "$SCRATCH/cut.gds"  # without its ENDLIB record
python3 scripts/gds_digest.py "$SCRATCH/base.gds" "$SCRATCH/redated.gds" > "$SCRATCH/gds_redated.log" 2>&1 \
  || { echo "NOT PASSED          gds_redated (streams that differ in their dates alone)"; tail -3 "$SCRATCH/gds_redated.log"; failed=1; }
expect gds_moved_shape "gds_digest: DIFFER: $SCRATCH/moved.gds" \
  python3 scripts/gds_digest.py "$SCRATCH/base.gds" "$SCRATCH/moved.gds"
expect gds_cut_stream "no ENDLIB record" \
  python3 scripts/gds_digest.py "$SCRATCH/base.gds" "$SCRATCH/cut.gds"

# ----------------------------------------------------------------------------
# Stage stamps: a report list expanded when make starts (the fault of R32)
# ----------------------------------------------------------------------------
# stamp_case NAME SETTINGS: a scratch copy of the case built once by make
stamp_case() {
  rm -rf "$SCRATCH/$1" && cp -r tests/cases/stamp_check "$SCRATCH/$1"
  make -s -C "$SCRATCH/$1" ROOT="$PWD" $2 > "$SCRATCH/$1.build.log" 2>&1 \
    || { echo "NOT BUILT           $1"; tail -3 "$SCRATCH/$1.build.log"; failed=1; }
}
stamp_case stamps_at_start REPORTS_AT_START=1
expect stamps_at_start "stamp_check: FAIL: 1 of 1 stamps differ from a fresh make's: out/stage.stamp" \
  python3 scripts/stamp_check.py -C "$SCRATCH/stamps_at_start" ROOT="$PWD" REPORTS_AT_START=1 all
stamp_case stamps_at_recipe ""
python3 scripts/stamp_check.py -C "$SCRATCH/stamps_at_recipe" ROOT="$PWD" all > "$SCRATCH/stamps_at_recipe.log" 2>&1 \
  || { echo "NOT PASSED          stamps_at_recipe (a list expanded when the recipe runs)"; tail -3 "$SCRATCH/stamps_at_recipe.log"; failed=1; }
rm -f "$SCRATCH/stamps_at_recipe/out/stage.stamp"
expect stamps_missing "stored stamp out/stage.stamp is missing" \
  python3 scripts/stamp_check.py -C "$SCRATCH/stamps_at_recipe" ROOT="$PWD" all

exit $failed
