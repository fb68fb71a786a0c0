#!/usr/bin/env bash
# Usage: scripts/check_utilization.sh [ODB] | --selftest
set -u
here=$(dirname "$0")
work=build/checks/utilization
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2}

run_check() {
  local log=$1
  shift
  if ! command -v openroad >/dev/null; then
    echo "UTILIZATION FAIL: openroad not found"
    return 1
  fi
  env "$@" timeout 900 openroad -no_init -no_splash -exit "$here/check_utilization.tcl" >"$log" 2>&1
  local status=$?
  if ! grep -q '^UTILIZATION \(PASS\|FAIL\)' "$log"; then
    echo "UTILIZATION FAIL: openroad exited $status without a verdict (log $log)"
    return 1
  fi
  grep '^UTILIZATION ' "$log"
  return $status
}

build() {
  local kind=$1 width=$2 height=$3
  if ! env PLATFORM_DIR="$platform" UTILIZATION_BUILD="$work/selftest_$kind.odb" UTILIZATION_BUILD_WIDTH=$width \
      UTILIZATION_BUILD_HEIGHT=$height timeout 600 openroad -no_init -no_splash -exit "$here/check_utilization.tcl" \
      >"$work/selftest_${kind}_build.log" 2>&1; then
    echo "UTILIZATION SELFTEST FAIL: could not build the $kind database (log $work/selftest_${kind}_build.log)"
    exit 1
  fi
}

mkdir -p "$work"
if [ "${1:-}" = "--selftest" ]; then
  build good 1280 800
  build bad 1000 1000
  echo "selftest: 56% of a 1280 by 800 um core"
  run_check "$work/selftest_good.log" ODB="$work/selftest_good.odb"
  good=$?
  echo "selftest: 56% of a square core"
  run_check "$work/selftest_bad.log" ODB="$work/selftest_bad.odb"
  bad=$?
  if [ $good -eq 0 ] && [ $bad -ne 0 ]; then
    echo "UTILIZATION SELFTEST PASS: the 1.6:1 outline passes and the square one fails"
    exit 0
  fi
  echo "UTILIZATION SELFTEST FAIL: good exit $good, bad exit $bad"
  exit 1
fi

run_check "$work/check.log" ODB="${1:-build/flow/3_place.odb}"
