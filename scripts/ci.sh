#!/usr/bin/env bash
# Each step runs even when an earlier one failed, so one run shows every miss.
set -uo pipefail

passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "=== $name FAILED in $((SECONDS - start)) s"
  fi
}

# TOOLS PRESENT
for tool in signoff verilator yosys openroad python3; do
  step "tool-$tool" command -v "$tool"
done
step tools make -s tools-present

# FUNCTION
step model make model-test
step function make function
step release-stall make release-stall
step release-stall-bad-input make release-stall-fails

# FLOW THROUGH GLOBAL PLACEMENT
step flow make ci-flow
step floorplan make check-floorplan
step floorplan-bad-input make check-floorplan-fails
step equivalence make eq
step early make early
step early-eco make early-eco
step early-eco130 make early-eco130

# COMPACT DERIVATIVE THROUGH GLOBAL PLACEMENT
step compact-flow make compact-ci-flow
step compact-floorplan make check-floorplan-compact FLOORPLAN_DEF=build/compact/ci/placed.def
step early-compact make early-compact

# REVISION 1 OF THE COMPACT DERIVATIVE
step early-meco make early-meco
step meco-bench make meco-bench
step meco-age-off-on-revision-0 make meco-age-off-fails
step meco-route-check-bad-input make meco-route-check-fails

# LOW-POWER STEPPING
step lp-flow make lp-ci-flow
step early-lp make early-lp
step lp-bench make lp-bench
step lp-equiv make lp-equiv
step lp-equiv-bad-input make lp-equiv-fails
step lp-gate-model-bad-input make lp-gate-model-fails

# SCAN AND FOUR-STATE CHECKS
step scan-shift make scan-shift
step scan-shift-bad-input make scan-shift-fails
step xcheck make xcheck
step xcheck-bad-input make xcheck-fails

# ECO CHECK ON WRITTEN CASES
step eco-changes-bad-input make eco-changes-fails
step eco-endpoints-bad-input make eco-endpoints-fails

# SIGN-OFF SCHEDULING
step signoff-slots-bad-input make signoff-slots-fails

if [ -n "$failures" ]; then
  echo "failed steps:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
