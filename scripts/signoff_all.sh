#!/bin/bash
# Sign-off of release 1.0 on the 1.0 databases and of release 1.1 on the ECO databases, at both levels, then
# the project's own checks on the ECO databases. Every check runs even when an earlier one fails, and each
# prints one line: PASS or FAIL, its time, and the line of its log that states its result. The exit status
# is non-zero if any check failed.
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=${TMPDIR:-/tmp}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

log=${SIGNOFF_ALL_LOG:-build/signoff_all}
mkdir -p $log
failed=0
total=0

# Machine paths stay out of what we print: the checkout and the build folder's target become relative
# paths, and any other path under /var, /tmp, /root or /work keeps only its file name.
checkout=$(pwd -P)
build=$(readlink -f build)
build=${build:-$checkout/build}
local_paths() {
  sed -E -e "s#$checkout/##g" -e "s#$build/#build/#g" -e "s#$build\\b#build#g" \
      -e 's#(^|[^[:alnum:]_.-])/(var|tmp|root|work)(/[^/ ,;:()'"'"'"]+)*/([^/ ,;:()'"'"'"]+)#\1.../\4#g' \
      -e 's#(^|[^[:alnum:]_.-])/(var|tmp|root|work)\b#\1...#g'
}

# The line of a log that states the result, by kind of check
result_line() {
  local kind=$1 file=$2 line=""
  case $kind in
    signoff)
      # The verdict with its count of passed checks is signoff's last SIGNOFF line.
      line=$(grep '^SIGNOFF ' "$file" | tail -1) ;;
    flat)
      # The first session that failed, else the one with the least setup slack, with the count of sessions
      line=$(awk '$1 ~ /^(func|shift|mbist)$/ && NF >= 10 && $3 ~ /^-?[0-9.]+$/ {
            n++; verdict = $10; for (i = 11; i <= NF; i++) verdict = verdict " " $i
            text = sprintf("%s %s setup %s ns, hold %s ns, %s unannotated: %s", $1, $2, $3, $5, $9, verdict)
            if ($10 == "FAIL") { failed++; if (first == "") first = text }
            if (worst == "" || $3 + 0 < least) { least = $3 + 0; worst = text } }
          END { if (n) printf "%s (%d of %d sessions failed)\n", (failed ? first : worst), failed, n }' "$file") ;;
    clock)
      # The first level and corner that failed, else the clock farthest from its mean
      line=$(awk '$1 ~ /^(core|top|flat)$/ && ($3 == "PASS" || $3 == "FAIL") {
            n++; if ($3 == "FAIL") { failed++; if (first == "") first = $0 } }
          $1 ~ /^(core|top|flat)$/ && $4 == "all" && /farthest/ {
            for (i = 1; i <= NF; i++) if ($i == "farthest") offset = $(i + 1) + 0
            if (worst == "" || offset > most) {
              most = offset; worst = $1 " " $2 " " $3 ": " substr($0, index($0, "farthest")) } }
          END { if (n) { gsub(/ +/, " ", first); printf "%s (%d of %d sessions failed)\n", (failed ? first : worst), failed, n } }' "$file") ;;
    utilization)
      # The verdict and the figure
      local figure verdict
      figure=$(grep -o 'utilization [0-9.]*% (target [^)]*)' "$file" | tail -1)
      verdict=$(grep -E '^(PASS|FAIL)' "$file" | tail -1)
      [ -n "$verdict$figure" ] && line="$verdict${figure:+, $figure}" ;;
    sim)
      # The bench's verdict line, or the simulation target's note that it found none
      line=$(grep -E '^SIM-[A-Z]+ |^[a-z_]+: no ' "$file" | tail -1) ;;
  esac
  # Without one, the last line that is not make's own
  [ -n "$line" ] || line=$(grep -v '^make\(\[[0-9]*\]\)\?: \(Entering\|Leaving\)' "$file" | grep -v '^\s*$' | tail -1)
  local_paths <<< "${line:-no output, see $file}"
}

check() {
  local name=$1 kind=$2
  shift 2
  local start=$SECONDS verdict=PASS
  total=$((total + 1))
  if ! "$@" > $log/$name.log 2>&1; then
    failed=$((failed + 1))
    verdict=FAIL
  fi
  echo "$verdict $name ($((SECONDS - start)) s): $(result_line $kind $log/$name.log)"
}

# signoff exits 0 on an OPEN verdict too, so a level passes on a last line of SIGNOFF PASS alone.
level() {
  local output
  output=$(signoff run "$1" 2>&1)
  echo "$output"
  [[ $(tail -1 <<< "$output") == "SIGNOFF PASS"* ]]
}

# Timing alone, on the flow platform's cell views
# A run with --only ends SIGNOFF PARTIAL, so it passes when no check failed or stopped.
platform_timing() {
  local output
  output=$(signoff run "$1" -D cells=$FLOW_HOME/platforms/ihp-sg13g2/lib --only timing --out "$2" 2>&1)
  echo "$output"
  [[ $(tail -1 <<< "$output") == "SIGNOFF PARTIAL"* ]] && ! grep -q '^\(FAIL\|ERROR\)' <<< "$output"
}

# Release 1.0 on the 1.0 databases
check signoff-core signoff level signoff/cbe_core.toml
check signoff-top signoff level signoff/cbe_top.toml

# Release 1.1 on the ECO databases. The top's levels check reads the partition's report in
# build/signoff/cbe_core_eco, so the partition runs first.
check signoff-core-eco signoff level signoff/cbe_core_eco.toml
check signoff-top-eco signoff level signoff/cbe_top_eco.toml
check timing-core-eco-platform signoff platform_timing signoff/cbe_core_eco.toml build/signoff/cbe_core_eco_platform
check timing-top-eco-platform signoff platform_timing signoff/cbe_top_eco.toml build/signoff/cbe_top_eco_platform

# Our own checks on the ECO databases (eco/checks.mk)
check eco-flat-timing flat make eco-flat-timing
check eco-clock-report clock make eco-clock-report
check eco-utilization utilization make eco-utilization
check eco-sim-scan sim make eco-sim-scan
check eco-sim-reset sim make eco-sim-reset
check eco-sim-power sim make eco-sim-power
check eco-sim-bist sim make eco-sim-bist

echo "$((total - failed)) of $total checks passed"
[ $failed -eq 0 ]
