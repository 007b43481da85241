# Bench build and run steps shared by run_mutants.sh and run_strict.sh
# Callers set root, rtl_files, period and jobs.

# Builds one bench on the RTL copy in $1 into $5, with the locked macro models
# or the strict ones ($4). The bench's own initial block is a single huge
# function that the compiler needs minutes to optimize, so that one file is
# compiled without optimization and the rest as usual.
build_bench() {
  local copy=$1 top=$2 bench=$3 models=$4 objects=$5
  local sources=""
  for file in $rtl_files; do
    sources="$sources $copy/${file#rtl/}"
  done
  local model_files
  if [ "$models" = strict ]; then
    model_files="$root/tb/models/ICGx1_ASAP7_75t_R.sv $root/tests/gating/models/fakeram7_64x256.sv $root/tests/gating/models/fakeram_256x128.sv"
  else
    model_files=$(ls "$root"/tb/models/*.sv)
  fi
  rm -rf "$objects"
  mkdir -p "$objects"
  verilator --main --exe --timing --timescale 1ns/1ps -Wno-fatal --threads 1 --verilate-jobs 1 \
    --top-module "$top" -Mdir "$objects" \
    $model_files $sources "$root/tb/pcc_model_pkg.sv" "$root/tb/pcc_scene_pkg.sv" "$bench" \
    > "$objects.log" 2>&1 || return 1
  {
    echo "V${top}___024root__0.o: OPT_FAST := -O0"
    echo "V${top}___024root__0.o: VK_PCH_I_FAST := -include V${top}__pch.h"
  } > "$objects/slow_bench.mk"
  make -C "$objects" -f "V$top.mk" -f slow_bench.mk -j "$jobs" "V$top" >> "$objects.log" 2>&1 || return 1
  [ -x "$objects/V$top" ]
}

# One run passes when it exits 0, its last line from the bench is BENCH PASS
# and it printed no failure. Prints the number of failed runs, counting runs
# that left no log.
run_bench() {
  local binary=$1 plusargs=$2 logs=$3
  rm -rf "$logs"
  mkdir -p "$logs"
  local index=0
  while IFS= read -r line; do
    index=$((index + 1))
    echo "$index|$line"
  done < "$plusargs" | xargs -P "$jobs" -n 1 -d '\n' bash -c '
    index=${0%%|*}
    line=${0#*|}
    log='"$logs"'/run$index.log
    echo "$line +period_ns='"$period"'" > $log
    cd '"$root"'
    timeout 120 '"$binary"' $line +period_ns='"$period"' >> $log 2>&1
    echo "exit $?" >> $log
  '
  local failed=0
  for log in "$logs"/run*.log; do
    [ -f "$log" ] || continue
    local last
    last=$(grep -v '^- \|^exit ' "$log" | tail -n 1)
    if ! grep -q '^exit 0$' "$log" || [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
      failed=$((failed + 1))
    fi
  done
  local expected present
  expected=$(wc -l < "$plusargs")
  present=$(ls "$logs"/run*.log 2>/dev/null | wc -l)
  failed=$((failed + expected - present))
  echo $failed
}
