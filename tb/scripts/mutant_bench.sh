#!/usr/bin/env bash
# ============================================================================
# mutant_bench.sh : bench runs against a mutant applied by hand
# ============================================================================

# Usage: tb/scripts/mutant_bench.sh --patch FILE --out DIR [--threads N] [TEST ...]
# The patch is applied to a copy of rtl/ and the named runs, or with no
# TEST every run of design.json, are made on it.
# The script passes when one of them fails, which is the mutant caught, and
# fails when all of them pass or the patch does not apply.

set -euo pipefail

cd "$(dirname "$0")/../.."

patch_file=""
out_dir=""
threads=2
tests=()
while [[ $# -gt 0 ]]; do
  case "$1" in
    --patch)   patch_file="$2"; shift 2 ;;
    --out)     out_dir="$2"; shift 2 ;;
    --threads) threads="$2"; shift 2 ;;
    -*)        echo "unknown option $1" >&2; exit 2 ;;
    *)         tests+=("$1"); shift ;;
  esac
done
if [[ -z "$patch_file" || -z "$out_dir" ]]; then
  echo "mutant_bench: --patch and --out are required" >&2
  exit 2
fi
runs="${tests[*]:-every run}"
[[ -f "$patch_file" ]] || { echo "MUTANT BENCH FAIL: $patch_file is missing"; exit 1; }

rm -rf "$out_dir"
mkdir -p "$out_dir"
cp -r rtl "$out_dir/rtl"
if ! patch -d "$out_dir" -p1 --quiet --no-backup-if-mismatch < "$patch_file"; then
  echo "MUTANT BENCH FAIL: $patch_file does not apply to rtl/"
  exit 1
fi

if tb/scripts/run_bench.sh --out "$out_dir/bench" --rtl "$out_dir/rtl" --threads "$threads" ${tests[@]+"${tests[@]}"} \
     > "$out_dir/runs.log" 2>&1; then
  echo "MUTANT BENCH FAIL: $(basename "$patch_file") passes $runs"
  exit 1
fi
if grep -q "^run_bench: build failed" "$out_dir/runs.log"; then
  echo "MUTANT BENCH FAIL: the mutant does not build, see $out_dir/runs.log"
  exit 1
fi
echo "MUTANT CAUGHT: $(basename "$patch_file") by $(grep '^FAIL' "$out_dir/runs.log" | cut -d' ' -f2 | tr '\n' ' ')"
