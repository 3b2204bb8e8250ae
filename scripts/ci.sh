#!/usr/bin/env bash
# ============================================================================
# ci.sh
# Landing checks: function, cell list, layout through placement, revision 3
# ============================================================================
set -u
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name  ($((SECONDS - start)) s), last lines of $log_dir/$name.log:"
    tail -25 "$log_dir/$name.log" | sed 's/^/      /'
  fi
}

# ---------------------------------------------------------------- function
# The bench, its coverage and mutants and the lock run beside the layout, on
# their own cores.
signoff run signoff/xdp_encoder.toml --only lock,design,bench,coverage,mutants \
  --out build/signoff/ci_function -j 4 > "$log_dir/function.log" 2>&1 &
function_job=$!

# Revision 3, the delivered design: the RTL and bench with the patches of
# both ECOs in their own copy, against the ECO configuration's lock, design
# and bench checks
if make rev3-sources > "$log_dir/rev3_sources.log" 2>&1; then
  signoff run signoff/xdp_encoder_rev3.toml --only lock,design,bench \
    --out build/signoff/ci_rev3 -j 4 > "$log_dir/rev3_function.log" 2>&1 &
  rev3_job=$!
else
  rev3_job=""
fi

# ---------------------------------------------------------------- cell list
step cells_selftest make cells-selftest

# ---------------------------------------------------------------- layout through placement
step place make place
step cells_in_layout make check-cells \
  CHECK_CELLS_FILES="build/xdp_encoder/synth/xdp_encoder.v build/xdp_encoder/place/xdp_encoder.def"
step floorplan make check-floorplan
step scan_shift make scan-shift
step scan_shift_selftest make scan-shift-selftest
step xcheck make xcheck
step xcheck_selftest make xcheck-selftest
step equivalence make equiv EQ_NETLIST=build/xdp_encoder/place/xdp_encoder.v EQ_SCAN=1 EQ_NAME=place
step early signoff run signoff/xdp_encoder.toml \
  --early build/xdp_encoder/place/xdp_encoder.def --out build/signoff/ci_early

# ---------------------------------------------------------------- function result
start=$SECONDS
if wait "$function_job"; then
  passed=$((passed + 1))
  echo "PASS  function  (lock, design, bench, coverage, mutants)"
else
  failed=$((failed + 1))
  failures+=(function)
  echo "FAIL  function, last lines of $log_dir/function.log:"
  tail -40 "$log_dir/function.log" | sed 's/^/      /'
fi

if [ -n "$rev3_job" ] && wait "$rev3_job"; then
  passed=$((passed + 1))
  echo "PASS  rev3_function  (revision 3: lock, design, bench)"
else
  failed=$((failed + 1))
  failures+=(rev3_function)
  echo "FAIL  rev3_function, last lines of $log_dir/rev3_sources.log and rev3_function.log:"
  tail -40 "$log_dir/rev3_sources.log" "$log_dir/rev3_function.log" 2>/dev/null | sed 's/^/      /'
fi

echo
[ "$failed" -eq 0 ] || echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
