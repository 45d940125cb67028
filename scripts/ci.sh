#!/usr/bin/env bash
# Landing checks
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
rm -f build/ci/*.status

# Check that the tools are installed
for tool in signoff yosys openroad sta verilator iverilog klayout python3; do
  if ! command -v "$tool" >/dev/null; then
    echo "ci: missing tool $tool"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Run one step, keep its log and its outcome
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "ci: start $name"
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo pass > "build/ci/$name.status"
    echo "ci: pass  $name ($((SECONDS - start)) s)"
  else
    echo fail > "build/ci/$name.status"
    echo "ci: FAIL  $name ($((SECONDS - start)) s), last lines of its log:"
    tail -25 "build/ci/$name.log" | sed 's/^/    /'
  fi
}

# Accept a sign-off verdict only where nothing failed
signoff_step() {
  signoff run "$@" -j 4 || return 1
}

# Each level's testbench and mutants, beside the flow
step function_partition signoff_step signoff/ecs_partition.toml \
  --only lock,design,bench,mutants,coverage --out build/signoff/ci_function_partition &
step function_top signoff_step signoff/ecs_top.toml \
  --only lock,design,bench,mutants,coverage --out build/signoff/ci_function_top &

# Partition through global placement, its floorplan check and the own checks' bad inputs, then early sign-off
{
  step flow_partition make ci-flow
  step check_tests make check-tests
  step early_partition signoff_step signoff/ecs_partition.toml \
    --early build/ecs_partition/scan_stitch.odb --out build/signoff/ci_early_partition
} &

# Four-state reset run, top synthesis and its early sign-off
{
  step reset_sim make reset-sim
  step synth_top make synth-top
  step early_top signoff_step signoff/ecs_top.toml \
    --early build/ecs_top/synth.v --out build/signoff/ci_early_top
} &

wait

# The reset ports' assertion paths on both levels' synthesized netlists, which the steps above built
step reset_paths make reset-paths

passed=$(grep -l pass build/ci/*.status | wc -l)
failed=$(grep -l fail build/ci/*.status | wc -l)
for status in build/ci/*.status; do
  echo "ci: $(basename "$status" .status): $(cat "$status")"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 9 ]
