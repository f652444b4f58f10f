#!/bin/bash
# Sign-off of release 1.2: the partition's 1.1 configuration, the top's 1.2 configuration, and our own
# checks on the 1.2 databases. Every check runs even when an earlier one fails, and each prints one line:
# PASS or FAIL, its time, and the line of its log that states its result. The exit status is non-zero if
# any check failed.
set -uo pipefail
cd "$(dirname "$0")/../.."
export TMPDIR=${TMPDIR:-/tmp}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

log=${SIGNOFF_LOG:-build/bist/signoff}
mkdir -p $log
failed=0
total=0

# Machine paths stay out of what we print, as in scripts/signoff_all.sh.
checkout=$(pwd -P)
build=$(readlink -f build)
build=${build:-$checkout/build}
local_paths() {
  sed -E -e "s#$checkout/##g" -e "s#$build/#build/#g" -e "s#$build\\b#build#g" \
      -e 's#(^|[^[:alnum:]_.-])/(var|tmp|root|work)(/[^/ ,;:()'"'"'"]+)*/([^/ ,;:()'"'"'"]+)#\1.../\4#g'
}

# The line of a log that states the result: signoff's verdict, a bench's or a check's own verdict line
result_line() {
  local file=$1 line
  line=$(grep -E '^(SIGNOFF |SIM-[A-Z]+ |BIST-[A-Z-]+ |FLAT |CLOCK |UTILIZATION |PASS|FAIL)' "$file" | tail -1)
  [ -n "$line" ] || line=$(grep -v '^make\(\[[0-9]*\]\)\?: \(Entering\|Leaving\)' "$file" | grep -v '^\s*$' | tail -1)
  local_paths <<< "${line:-no output, see $file}"
}

check() {
  local name=$1
  shift
  local start=$SECONDS verdict=PASS
  total=$((total + 1))
  if ! "$@" > $log/$name.log 2>&1; then
    failed=$((failed + 1))
    verdict=FAIL
  fi
  echo "$verdict $name ($((SECONDS - start)) s): $(result_line $log/$name.log)"
}

# signoff exits 0 on an OPEN verdict too, so a level passes on a last line of SIGNOFF PASS alone.
level() {
  local output
  output=$(signoff run "$@" 2>&1)
  echo "$output"
  [[ $(tail -1 <<< "$output") == "SIGNOFF PASS"* ]]
}

# A run with --only ends SIGNOFF PARTIAL, so it passes when no check failed or stopped.
partial() {
  local output
  output=$(signoff run "$@" 2>&1)
  echo "$output"
  [[ $(tail -1 <<< "$output") == "SIGNOFF PARTIAL"* ]] && ! grep -q '^\(FAIL\|ERROR\)' <<< "$output"
}

# A target that must fail, since it plants a fault
fails() {
  ! "$@"
}

# The partition of release 1.1 first, since the top's levels check reads its report
check signoff-core-eco level signoff/cbe_core_eco.toml
check signoff-top-bist level signoff/cbe_top_bist.toml
check timing-top-bist-platform partial signoff/cbe_top_bist.toml -D cells=$FLOW_HOME/platforms/ihp-sg13g2/lib \
    --only timing --out build/signoff/cbe_top_bist_platform

# Our own checks on the 1.2 databases
check bist-flat-timing make bist-flat-timing
check bist-clock-report make bist-clock-report
check bist-utilization make bist-utilization
check bist-compare-check make bist-compare-check
check bist-faults make bist-faults
check bist-sim-scan make bist-sim-scan
check bist-sim-reset make bist-sim-reset
check bist-sim-power make bist-sim-power
check bist-sim-bist make bist-sim-bist

echo "$((total - failed)) of $total checks passed"
[ $failed -eq 0 ]
