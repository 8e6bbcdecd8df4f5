#!/usr/bin/env bash
# Continuous-integration steps, in two lanes: sign-off of the sources, and the flow.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

step() {
  local name=$1
  shift
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo "PASS $name"
    return 0
  fi
  echo "FAIL $name (build/ci/$name.log)"
  tail -n 20 "build/ci/$name.log" | sed "s/^/    /"
  return 1
}

# SOURCES: lock, design, bench, mutants and coverage at every level of both revisions
# The runs go side by side, three cores each, since one after another they took about half an hour a revision.
# The bank is the same in both revisions.
sources() {
  local level
  for level in palisade grouper match_bank; do
    step "signoff_$level" signoff run "signoff/$level.toml" --only lock,design,bench,mutants,coverage -j 3 \
      --out "build/ci/signoff_$level" > "build/ci/sources_$level.out" &
  done
  for level in palisade grouper; do
    step "signoff_${level}_split" signoff run "signoff/$level.toml" -D revision=split \
      --only lock,design,bench,mutants,coverage -j 3 \
      --out "build/ci/signoff_${level}_split" > "build/ci/sources_${level}_split.out" &
  done
  wait
  cat build/ci/sources_*.out
}

# FOUR-STATE: Icarus runs of every level's RTL in both revisions, idle after reset and then under a short tile,
# and the check failing on a bad input
four_state() {
  local level
  for level in grouper match_bank palisade; do
    step "four_state_$level" env REVISION=base scripts/four_state.tcl "$level"
  done
  for level in grouper palisade; do
    step "four_state_${level}_split" env REVISION=split scripts/four_state.tcl "$level"
  done
  step four_state_fails make four-state-fails
}

# FLOW: partitions to placement, checks, views, top synthesis, early sign-off
flow() {
  step place_grouper make place-grouper || return
  step flow_checks_grouper env LEVEL=grouper STAGE_IN=build/grouper/7_place.odb openroad -exit -no_init -threads 4 scripts/flow_checks.tcl
  step flow_checks_fail_on_bad_sdc bash -c '! env LEVEL=grouper CHECK_SDC=tests/cases/grouper_bad_name.sdc STAGE_IN=build/grouper/7_place.odb openroad -exit -no_init -threads 4 scripts/flow_checks.tcl'
  step place_match_bank make place-match_bank || return
  step check_floorplan make check-floorplan
  step check_floorplan_fails_on_bad_pin make check-floorplan-fails
  step early_grouper signoff run signoff/grouper.toml --early build/grouper/7_place.odb --out build/ci/early_grouper
  step early_match_bank signoff run signoff/match_bank.toml --early build/match_bank/7_place.odb --out build/ci/early_match_bank
  step views make views VIEW_STAGE=7_place || return
  # The port budgets of both revisions from their SDCs and sign-off configurations (the pins need both revisions'
  # routed abstracts: make compare-revisions), and the comparison failing on each bad input.
  step compare_budgets python3 scripts/compare_revisions.py --toml signoff/grouper.toml --toml signoff/match_bank.toml \
    --toml signoff/palisade.toml
  step compare_revisions_fails make compare-revisions-fails
  step palisade_synth make palisade-synth VIEW_STAGE=7_place || return
  step early_palisade signoff run signoff/palisade.toml --early build/palisade/1_synth.v --out build/ci/early_palisade
}

sources > build/ci/sources.out 2>&1 &
sources_job=$!
four_state > build/ci/four_state.out 2>&1 &
four_state_job=$!
flow > build/ci/flow.out 2>&1
wait $sources_job $four_state_job
cat build/ci/flow.out build/ci/four_state.out build/ci/sources.out

passed=$(cat build/ci/flow.out build/ci/four_state.out build/ci/sources.out | grep -c '^PASS ')
failed=$(cat build/ci/flow.out build/ci/four_state.out build/ci/sources.out | grep -c '^FAIL ')
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
