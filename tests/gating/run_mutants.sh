#!/bin/bash
# Mutants of the macro clock gates and coefficient reuse, against both testbenches
# Usage, from the repository root: tests/gating/run_mutants.sh BUILD_FOLDER [MUTANT_LIST]
set -u

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: $0 BUILD_FOLDER [MUTANT_LIST]" >&2
  exit 2
fi
list=${2:-tests/gating/mutants.txt}
if [ ! -f designs/pcc_top.json ] || [ ! -f "$list" ] || [ ! -f signoff/pcc_top.toml ]; then
  echo "run from the repository root" >&2
  exit 2
fi

root=$(pwd)
build=$(realpath -m "$1")
period=0.870

# Four variants at a time with two jobs each stay within eight cores
variants_at_once=4
jobs=2
export TMPDIR=/tmp
mkdir -p "$build"
source tests/gating/bench_lib.sh

rtl_files=$(python3 -c "import json; print(' '.join(json.load(open('designs/pcc_top.json'))['files']))") || exit 2
python3 -c "import json; print('\n'.join(json.load(open('designs/pcc_top.json'))['bench']['plusargs']))" > "$build/locked_plusargs.txt" || exit 2
python3 -c "import tomllib; benches = tomllib.load(open('signoff/pcc_top.toml', 'rb')).get('extra_bench', []); print('\\n'.join(line for bench in benches if bench['top'] == 'pcc_gating_tb' for line in bench['plusargs']))" > "$build/directed_plusargs.txt" || exit 2
if [ ! -s "$build/locked_plusargs.txt" ] || [ ! -s "$build/directed_plusargs.txt" ]; then
  echo "no plusargs found" >&2
  exit 2
fi

# Copies rtl/ and plants the mutant. Fails unless exactly one line changed.
plant() {
  local name=$1 file=$2 expression=$3
  local work=$build/$name
  rm -rf "$work"
  mkdir -p "$work"
  cp -r rtl "$work/rtl"
  [ -n "$file" ] || return 0
  sed -e "$expression" "$file" > "$work/$file" || return 1
  [ "$(diff "$file" "$work/$file" | grep -c '^<')" -eq 1 ] && [ "$(diff "$file" "$work/$file" | grep -c '^>')" -eq 1 ]
}

# Builds and runs the locked bench with the locked models and the directed
# bench with the strict ones. Writes "locked directed" to the variant's result
# file, each the number of failed runs, or "build" if a bench did not build.
try_variant() {
  local work=$build/$1
  local result
  if build_bench "$work/rtl" pcc_tb "$root/tb/pcc_tb.sv" locked "$work/locked" &&
     build_bench "$work/rtl" pcc_gating_tb "$root/tests/gating/pcc_gating_tb.sv" strict "$work/directed"; then
    result="$(run_bench "$work/locked/Vpcc_tb" "$build/locked_plusargs.txt" "$work/locked_runs")"
    result="$result $(run_bench "$work/directed/Vpcc_gating_tb" "$build/directed_plusargs.txt" "$work/directed_runs")"
  else
    result=build
  fi
  echo "$result" > "$work/result.tmp"
  mv "$work/result.tmp" "$work/result"
}
export -f build_bench run_bench try_variant
export root build jobs period rtl_files

# plant every mutant before any build
names=(unmutated)
declare -A unplantable
plant unmutated "" "" || exit 2
while read -r name file expression; do
  case "$name" in
    ''|'#'*) continue ;;
  esac
  names+=("$name")
  plant "$name" "$file" "$expression" || unplantable[$name]=$file
done < "$list"

for name in "${names[@]}"; do
  rm -f "$build/$name/result"
  [ -z "${unplantable[$name]:-}" ] && echo "$name"
done | xargs -P $variants_at_once -n 1 bash -c 'try_variant "$0"' &
workers=$!

# Results in list order, each as soon as it is known
wait_result() {
  while [ ! -f "$build/$1/result" ] && kill -0 $workers 2>/dev/null; do
    sleep 1
  done
  cat "$build/$1/result" 2>/dev/null || echo build
}

status=0

# unmutated RTL: every run of both benches must pass
result=$(wait_result unmutated)
echo "unmutated failed runs (locked directed): $result"
if [ "$result" != "0 0" ]; then
  echo "the unmutated RTL does not pass both benches"
  status=1
fi

planted=0
caught=0
survived=0
unplanted=0
for name in "${names[@]:1}"; do
  if [ -n "${unplantable[$name]:-}" ]; then
    echo "$name FAILS to plant: ${unplantable[$name]} must change in exactly one line"
    unplanted=$((unplanted + 1))
    status=1
    continue
  fi
  planted=$((planted + 1))
  read -r locked directed <<< "$(wait_result "$name")"
  if [ "$locked" = build ]; then
    echo "$name does not build"
    survived=$((survived + 1))
    status=1
    continue
  fi
  by_locked=no
  by_directed=no
  [ "$locked" -gt 0 ] && by_locked=yes
  [ "$directed" -gt 0 ] && by_directed=yes
  echo "$name $by_locked $by_directed"
  if [ $by_locked = yes ] || [ $by_directed = yes ]; then
    caught=$((caught + 1))
  else
    survived=$((survived + 1))
    status=1
  fi
done
wait $workers

echo "summary: $planted planted, $caught caught, $survived survived, $unplanted failed to plant"
exit $status
