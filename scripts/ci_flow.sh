#!/usr/bin/env bash
# Flow check through placement
set -uo pipefail
cd "$(dirname "$0")/.."
start=$(date +%s)
placed=build/flow/results/asap7/tnr/ci/3_place.odb
failed=()

# Place without the timing- and routability-driven passes, the detailed
# placer's improvement pass and the stage reports, which take most of an
# hour at this size. The checks below judge constraints, macros, pins and
# supplies, which these passes do not change.
flow=(--no-print-directory -f flow/flow.mk FLOW_VARIANT=ci
  FLOW_ARGS="GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0 ENABLE_DPO=0 SKIP_REPORT_METRICS=1")

stage() {
  echo "ci_flow: $1 ($(( $(date +%s) - start )) s)"
}

# Build through placement; the flow stops on a disconnected supply
stage "synthesis, floorplan and placement"
if ! make "${flow[@]}" flow-place; then
  stage "FAIL: the flow stopped before a placed database"
  exit 1
fi

# Hold the placed design to the floorplan, beside the early sign-off
stage "floorplan check and early sign-off on $placed"
make "${flow[@]}" flow-check > build/ci_floorplan.log 2>&1 & check=$!

# Check constraints, exceptions and taps on the placed design
signoff run signoff/tnr.toml --early "$placed" || failed+=("early sign-off")
wait $check || failed+=("floorplan check")
cat build/ci_floorplan.log

if (( ${#failed[@]} )); then
  stage "FAIL: ${failed[*]}"
  exit 1
fi
stage "PASS"
