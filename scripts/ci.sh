#!/usr/bin/env bash
# Runs every landing check and prints one summary line.
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
rm -f build/ci/*.result

# One check: its log and its result file, so that background groups can be counted.
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    echo "PASS $name $((SECONDS - start))" >build/ci/$name.result
  else
    echo "FAIL $name $((SECONDS - start))" >build/ci/$name.result
  fi
}

# FUNCTION AND MUTANTS, in the background
step signoff_face_function signoff run -j 3 signoff/hxe_face.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_face &
face_group=$!
step signoff_top_function signoff run -j 3 signoff/hxe_top.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_top &
top_group=$!

# MODEL
step model python3 model/test_hxe_model.py

# STATUS ORDER ACROSS THE CLOCKS
step status_order make check-status-order

# PARTITION FLOW TO GLOBAL PLACEMENT
step face_flow make ci-face
step face_floorplan_check make check-floorplan

# EARLY SIGN-OFF
step signoff_face_early make signoff-early-face
step signoff_top_early make signoff-early-top

wait "$face_group" "$top_group"

passed=0
failed=0
for result in build/ci/*.result; do
  read -r verdict name seconds <"$result"
  echo "$verdict $name ($seconds s)"
  if [ "$verdict" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    tail -n 25 "build/ci/$name.log" | sed 's/^/    /'
  fi
done

echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
