#!/usr/bin/env bash
# Continuous-integration steps. Each step's log is in build/ci/STEP.log.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=()

record() {
  local name=$1 status=$2 seconds=$3
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "pass  $name ($seconds s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($seconds s), last lines of build/ci/$name.log:"
    tail -25 "build/ci/$name.log"
  fi
}

step() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" > "build/ci/$name.log" 2>&1
  record "$name" $? $((SECONDS - start))
}

# The bench (the released one and the directed tests of the macro gates and
# coefficient reuse), its mutants and the lock, and the mutants of the macro
# gates and coefficient reuse, run beside the flow
bench_start=$SECONDS
signoff run signoff/pcc_top.toml -j 6 --only lock,design,bench,mutants,coverage --out build/ci/signoff_top \
  > build/ci/bench.log 2>&1 &
bench_pid=$!
mutants_start=$SECONDS
make gating-mutants > build/ci/gating-mutants.log 2>&1 &
mutants_pid=$!

step unit make unit
step synthesis make synth
step xcheck make xcheck xcheck-bad
step placement make place-pcc_frontend
step layout-checks-bad make check-layout-bad
step equivalence make equiv-frontend EQUIV_NETLIST_frontend=build/layout/pcc_frontend/place.v
step equivalence-lane make equiv-lane
step equivalence-top make equiv-top
step floorplan-check make check-floorplan-pcc_frontend
step pins make pin-assign-check pin-assign-check-bad
step floorplan-check-bad make check-floorplan-bad
step early-frontend signoff run signoff/pcc_frontend.toml --early build/layout/pcc_frontend/place.def --out build/ci/early_frontend
step early-lane signoff run signoff/pcc_lane.toml --early build/synth/lane/pcc_lane.v --out build/ci/early_lane
step early-top signoff run signoff/pcc_top.toml --early build/synth/top/pcc_top.v --out build/ci/early_top

wait $bench_pid
record bench $? $((SECONDS - bench_start))

# The directed bench with the strict macro models and its bad case
step gating-strict make gating-strict gating-strict-bad

# The mutants of the class remap, then those of the macro gates and
# coefficient reuse, which ran beside the flow
step remap-mutants make remap-mutants
wait $mutants_pid
record gating-mutants $? $((SECONDS - mutants_start))

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
