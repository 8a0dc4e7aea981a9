#!/usr/bin/env bash
# Every landing: function checks of both levels, the reference model, the mutant proofs, the
# slice flow through global placement, early sign-off of both levels, the
# floorplan check and the register checks of every mode. Each step runs even when an earlier one failed.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/ci

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    /'
  fi
}

step model          python3 -m pytest -q -p no:cacheprovider model
step proofs         make proofs proofs-bad
step slice-function signoff run signoff/hlu_slice.toml --only lock,design,bench,coverage,mutants --out build/ci/hlu_slice
step top-function   signoff run signoff/hlu_top.toml --only lock,design,bench,coverage,mutants --out build/ci/hlu_top
step slice-place    make slice-place
step slice-early    signoff run signoff/hlu_slice.toml --early build/hlu_slice/3_place.odb --out build/ci/hlu_slice.early
step slice-floorplan make slice-check
step slice-floorplan-altered make slice-check-altered
step top-synth      make top-synth
step top-early      signoff run signoff/hlu_top.toml --early build/hlu_top/1_synth.v --out build/ci/hlu_top.early
step register-checks make register-checks
step register-checks-altered make register-checks-altered

if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
