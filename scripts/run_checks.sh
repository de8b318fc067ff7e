#!/usr/bin/env bash
# Continuous-integration checks, each run and counted
set -uo pipefail
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
passed=0
failed=0
failures=""

check() {
  local name=$1
  shift
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "--- $name: pass"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "--- $name: FAIL"
  fi
}

# A check of our own must reject a bad input
rejects() {
  if "$@"; then
    echo "accepted a bad input: $*"
    return 1
  fi
  return 0
}

# Sign-off passes or lists every miss in signoff/pending
signoff_verdict() {
  local log=$1
  shift
  signoff "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log" && [ "$status" -eq 0 ]
}

mkdir -p "$BUILD/ci"

# Reference model
check model python3 model/test_model.py

# Testbench, coverage and mutants on the RTL, at both levels
check function signoff_verdict "$BUILD/ci/function.log" run signoff/puw.toml \
  --only lock,design,bench,coverage,mutants --out "$BUILD/signoff/ci-function"
check function-vga signoff_verdict "$BUILD/ci/function-vga.log" run signoff/puw_vga.toml \
  --only design,bench,coverage,mutants --out "$BUILD/signoff/ci-function-vga"

# Synthesis on the cell list
check synthesis make --no-print-directory synth
check cell-list make --no-print-directory check-cells
check cell-list-rejects-bad rejects tclsh scripts/cell_list.tcl check tests/cases/bad_cells.v "$BUILD/cells/allowed.txt"

# The product's RTL against release 4.1's synthesized netlist
check equivalence-release make --no-print-directory equiv-release

# Layout through placement, with the flow's own stops
check placement make --no-print-directory place
check floorplan-targets make --no-print-directory check-floorplan
check floorplan-rejects-bad rejects make --no-print-directory check-floorplan-bad

# Equivalence of the placed netlist with the RTL
check equivalence make --no-print-directory equiv-place

# Own checks: four-state reset, scan shift, hold buffers, retry path, and their bad inputs
check own-checks make --no-print-directory checks
check own-checks-reject-bad make --no-print-directory checks-bad

# Constraints and taps on the placed layout
check early signoff_verdict "$BUILD/ci/early.log" run signoff/puw.toml \
  --early "$BUILD/flow/results/ihp-sg13g2/puw/base/3_place.def" --out "$BUILD/signoff/ci-early"

# The derivative through placement: its floorplan and scan targets and
# sign-off's early checks on the placed layout
check synthesis-vga make --no-print-directory synth LEVEL=puw_vga
check cell-list-vga make --no-print-directory check-cells LEVEL=puw_vga
check placement-vga make --no-print-directory place LEVEL=puw_vga
check floorplan-targets-vga make --no-print-directory check-floorplan LEVEL=puw_vga
check early-vga signoff_verdict "$BUILD/ci/early-vga.log" run signoff/puw_vga.toml \
  --early "$BUILD/puw_vga/flow/results/ihp-sg13g2/puw_vga/base/3_place.def" --out "$BUILD/signoff/ci-early-vga"

echo "failed checks:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
