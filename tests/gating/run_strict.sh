#!/bin/bash
# Directed bench with the strict macro models, on the RTL or with a stale-word fault planted
# Usage, from the repository root: tests/gating/run_strict.sh BUILD_FOLDER [--bad]
set -u

if [ $# -lt 1 ] || [ $# -gt 2 ] || { [ $# -eq 2 ] && [ "$2" != --bad ]; }; then
  echo "usage: $0 BUILD_FOLDER [--bad]" >&2
  exit 2
fi
if [ ! -f designs/pcc_top.json ]; then
  echo "run from the repository root" >&2
  exit 2
fi

root=$(pwd)
build=$(realpath -m "$1")
bad=${2:-}
jobs=4
period=0.870
export TMPDIR=/tmp
mkdir -p "$build"
source tests/gating/bench_lib.sh

rtl_files=$(python3 -c "import json; print(' '.join(json.load(open('designs/pcc_top.json'))['files']))") || exit 2
python3 -c "import tomllib; benches = tomllib.load(open('signoff/pcc_top.toml', 'rb')).get('extra_bench', []); print('\\n'.join(line for bench in benches if bench['top'] == 'pcc_gating_tb' for line in bench['plusargs']))" > "$build/directed_plusargs.txt" || exit 2
if [ ! -s "$build/directed_plusargs.txt" ]; then
  echo "no plusargs found" >&2
  exit 2
fi

# bad case: the coefficient registers load on every pixel
if [ -n "$bad" ]; then
  work=$build/fetched_stuck_one
  file=""
  expression=""
  while read -r name mutant_file mutant_expression; do
    if [ "$name" = fetched_stuck_one ]; then
      file=$mutant_file
      expression=$mutant_expression
    fi
  done < tests/gating/mutants.txt
  if [ -z "$file" ] || [ -z "$expression" ]; then
    echo "fetched_stuck_one is not in tests/gating/mutants.txt" >&2
    exit 2
  fi
else
  work=$build/unmutated
fi
rm -rf "$work"
mkdir -p "$work"
cp -r rtl "$work/rtl"
if [ -n "$bad" ]; then
  sed -e "$expression" "$file" > "$work/$file" || exit 2
  if [ "$(diff "$file" "$work/$file" | grep -c '^<')" -ne 1 ] || [ "$(diff "$file" "$work/$file" | grep -c '^>')" -ne 1 ]; then
    echo "fetched_stuck_one FAILS to plant: $file must change in exactly one line"
    exit 1
  fi
fi

if ! build_bench "$work/rtl" pcc_gating_tb "$root/tests/gating/pcc_gating_tb.sv" strict "$work/directed"; then
  echo "strict directed bench does not build, see $work/directed.log"
  exit 1
fi
failed=$(run_bench "$work/directed/Vpcc_gating_tb" "$build/directed_plusargs.txt" "$work/directed_runs")
runs=$(wc -l < "$build/directed_plusargs.txt")

if [ -n "$bad" ]; then
  if [ "$failed" -gt 0 ]; then
    echo "strict bad case: fetched_stuck_one caught, $failed of $runs runs failed"
    exit 0
  fi
  echo "strict bad case: fetched_stuck_one NOT caught, all $runs runs passed"
  exit 1
fi
if [ "$failed" -eq 0 ]; then
  echo "strict: all $runs runs pass"
  exit 0
fi
echo "strict: $failed of $runs runs FAIL, logs in $work/directed_runs"
exit 1
