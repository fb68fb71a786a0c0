#!/usr/bin/env bash
# Usage: scripts/check_spares.sh [ODB] | --selftest
set -u
here=$(dirname "$0")
work=build/checks/spares
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2}

run_check() {
  local log=$1
  shift
  if ! command -v openroad >/dev/null; then
    echo "SPARES FAIL: openroad not found"
    return 1
  fi
  env "$@" timeout 1200 openroad -no_init -no_splash -exit "$here/check_spares.tcl" >"$log" 2>&1
  local status=$?
  if ! grep -q '^SPARES \(PASS\|FAIL\)' "$log"; then
    echo "SPARES FAIL: openroad exited $status without a verdict (log $log)"
    return 1
  fi
  grep '^SPARES ' "$log"
  return $status
}

mkdir -p "$work"
if [ "${1:-}" = "--selftest" ]; then
  for kind in good bad; do
    extra=()
    [ $kind = bad ] && extra=(SPARES_BUILD_BAD=1)
    if ! env PLATFORM_DIR="$platform" SPARES_BUILD="$work/selftest_$kind.odb" "${extra[@]}" \
        timeout 600 openroad -no_init -no_splash -exit "$here/check_spares.tcl" >"$work/selftest_${kind}_build.log" 2>&1; then
      echo "SPARES SELFTEST FAIL: could not build the $kind database (log $work/selftest_${kind}_build.log)"
      exit 1
    fi
  done
  echo "selftest: groups on a 100 um grid"
  run_check "$work/selftest_good.log" ODB="$work/selftest_good.odb"
  good=$?
  echo "selftest: every other group removed"
  run_check "$work/selftest_bad.log" ODB="$work/selftest_bad.odb"
  bad=$?
  if [ $good -eq 0 ] && [ $bad -ne 0 ]; then
    echo "SPARES SELFTEST PASS: the full grid passes and the thinned grid fails"
    exit 0
  fi
  echo "SPARES SELFTEST FAIL: good exit $good, bad exit $bad"
  exit 1
fi

run_check "$work/check.log" ODB="${1:-build/flow/6_final.odb}" SPARE_PREFIX="${SPARE_PREFIX:-spare_}"
