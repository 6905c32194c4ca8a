#!/usr/bin/env bash
# ============================================================================
# mutant_proof.sh : mutant and property proofs on a unit miter
# ============================================================================

# Usage: tb/scripts/mutant_proof.sh [--patch FILE] [--design-patch FILE] --miter FILE
#                                   --out DIR [--multiclock] [--timeout SECONDS]
#                                   [--engine dprove|pdr] RTL_FILE ...
#
# The miter is the last module of its file and has one output, which must
# never rise. With a patch, the patch is applied to a copy of rtl/, whose
# modules are renamed with the suffix _mutant, and the miter raises its
# output in any cycle where the design and the mutant, on the same inputs,
# differ. Without one, the miter checks a property of the design alone.
# A design patch changes the design's own files, for a bad case that the
# proof must refuse. Every register starts at zero. The script passes only
# on a completed proof; a counterexample, a time-out or a tool error fails
# it.

set -euo pipefail

cd "$(dirname "$0")/../.."

patch_file=""
design_patch=""
miter=""
out_dir=""
multiclock=off
timeout_s=900
engine=dprove
files=()
while [[ $# -gt 0 ]]; do
  case "$1" in
    --patch)        patch_file="$2"; shift 2 ;;
    --design-patch) design_patch="$2"; shift 2 ;;
    --miter)        miter="$2"; shift 2 ;;
    --out)          out_dir="$2"; shift 2 ;;
    --multiclock)   multiclock=on; shift ;;
    --timeout)      timeout_s="$2"; shift 2 ;;
    --engine)       engine="$2"; shift 2 ;;
    -*)             echo "unknown option $1" >&2; exit 2 ;;
    *)              files+=("$1"); shift ;;
  esac
done
for needed in "$miter" "$out_dir"; do
  [[ -n "$needed" ]] || { echo "mutant_proof: --miter and --out are required" >&2; exit 2; }
done
case "$engine" in
  dprove) abc_command="dprove -v" ;;
  pdr)    abc_command="pdr -v -T $((timeout_s - 20))" ;;
  *)      echo "mutant_proof: unknown engine $engine" >&2; exit 2 ;;
esac
if [[ -n "$patch_file" && -n "$design_patch" ]]; then
  echo "mutant_proof: --patch and --design-patch exclude each other" >&2
  exit 2
fi
for file in $patch_file $design_patch "$miter" "${files[@]}"; do
  [[ -f "$file" ]] || { echo "MUTANT PROOF FAIL: $file is missing"; exit 1; }
done

rm -rf "$out_dir"
mkdir -p "$out_dir/mutant"
top=$(sed -n "s/^module \([A-Za-z_0-9]*\).*/\1/p" "$miter" | tail -n 1)

# ----------------------------------------------------------------------------
# Design and mutant copies
# ----------------------------------------------------------------------------
if [[ -n "$design_patch" ]]; then
  mkdir -p "$out_dir/design"
  cp -r rtl "$out_dir/design/"
  if ! patch -d "$out_dir/design" -p1 --quiet --no-backup-if-mismatch < "$design_patch"; then
    echo "MUTANT PROOF FAIL: $design_patch does not apply to rtl/"
    exit 1
  fi
  for index in "${!files[@]}"; do
    case "${files[$index]}" in
      rtl/*) files[$index]="$out_dir/design/${files[$index]}" ;;
    esac
  done
fi

mutant_files=()
if [[ -n "$patch_file" ]]; then
  cp -r rtl "$out_dir/mutant/"
  if ! patch -d "$out_dir/mutant" -p1 --quiet --no-backup-if-mismatch < "$patch_file"; then
    echo "MUTANT PROOF FAIL: $patch_file does not apply to rtl/"
    exit 1
  fi
  for file in "${files[@]}"; do
    case "$file" in
      rtl/common/swl_pkg.sv|tb/*) ;;
      rtl/*)
        sed -E -i 's/\b(swl_part(_[a-z_]+)?|swl_clock_gate|swl_sram_256x64)\b/\1_mutant/g' "$out_dir/mutant/$file"
        mutant_files+=("$out_dir/mutant/$file")
        ;;
    esac
  done
fi

# ----------------------------------------------------------------------------
# Miter netlist, zero start
# ----------------------------------------------------------------------------
# Each flip-flop becomes a register of one global clock. With --multiclock
# the clock is an input of that model too, so both of its edges are seen.
if [[ $multiclock == on ]]; then
  to_global_clock=clk2fflogic
else
  to_global_clock="formalff -clk2ff"
fi

yosys -q -l "$out_dir/yosys.log" -p "
  read_slang --top $top --single-unit --ignore-timing ${files[*]} ${mutant_files[*]} $miter
  prep -top $top
  flatten
  setundef -zero -init
  opt
  $to_global_clock
  techmap
  opt
  abc -g AND
  opt_clean
  write_aiger -zinit $out_dir/miter.aig
" > /dev/null 2>&1 || { echo "MUTANT PROOF FAIL: yosys could not build the miter, see $out_dir/yosys.log"; exit 1; }

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------
# dprove merges the registers that it proves equal by induction and then
# runs property-directed reachability on what remains. The pdr engine runs
# property-directed reachability alone, with its own limit 20 s inside the
# time-out.
status=0
(cd "$out_dir" && timeout "$timeout_s" yosys-abc -c "read_aiger miter.aig; print_stats; $abc_command") \
  > "$out_dir/abc.log" 2>&1 || status=$?
verdict=$(grep -o "Networks are [A-Za-z ]*\|Property proved\|Property UNDECIDED\|was asserted in frame [0-9]*" \
            "$out_dir/abc.log" | tail -n 1 || true)
if [[ "$verdict" == "Networks are equivalent" || "$verdict" == "Property proved" ]]; then
  if [[ -n "$patch_file" ]]; then
    echo "MUTANT PROOF PASS: $(basename "$patch_file") equals the design at the ports of $top"
  else
    echo "MUTANT PROOF PASS: the output of $top never rises"
  fi
  exit 0
fi
if [[ $status -eq 124 ]]; then
  echo "MUTANT PROOF FAIL: no result within $timeout_s s, see $out_dir/abc.log"
else
  echo "MUTANT PROOF FAIL: ${verdict:-no verdict}, see $out_dir/abc.log"
fi
exit 1
