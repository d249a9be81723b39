#!/bin/bash
# ============================================================================
# route_attempts_test.sh : the routing-attempt driver on good and bad statuses
# ============================================================================
# flow/route_attempts.sh has to stop the stage whenever the attempts' status is missing,
# out of order or past the attempt limit, or an attempt's process fails, and to end the
# stage only on "routed". Each case stands in for openroad with a small command.
set -u
driver="$(cd "$(dirname "$0")/../.." && pwd)/flow/route_attempts.sh"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
mkdir -p "$work/logs"
export BUILD_DIR=$work FLOW_DIR=$work REPAIR_OUT=stage ROUTE_MAX_ATTEMPTS=3
status="$work/stage_route.status"

# Stand-in attempt: writes the status that NEXT_STATUS gives (with N the next attempt)
cat > "$work/attempt.sh" <<'SH'
#!/bin/bash
case $NEXT_STATUS in
  none) ;;
  next) echo "route $((ROUTE_ATTEMPT + 1))" > "$BUILD_DIR/${REPAIR_OUT}_route.status" ;;
  *)    echo "$NEXT_STATUS" > "$BUILD_DIR/${REPAIR_OUT}_route.status" ;;
esac
SH

failures=0
expect() {
  local want=$1 name=$2 start=$3 next=$4; shift 4
  if [[ $start == none ]]; then rm -f "$status"; else echo "$start" > "$status"; fi
  NEXT_STATUS=$next timeout 20 bash "$driver" "$@" > "$work/out" 2>&1
  local rc=$?
  if (( rc == 124 )); then
    echo "FAIL $name: the driver did not stop within 20 s"
    failures=$((failures + 1))
  elif { [[ $want == pass ]] && (( rc == 0 )); } || { [[ $want == fail ]] && (( rc != 0 )); }; then
    echo "ok   $name (exit $rc)"
  else
    echo "FAIL $name: expected $want, exit $rc"; cat "$work/out"
    failures=$((failures + 1))
  fi
}

expect pass "routed by the repair pass"         routed    none   false
expect pass "routed by the first attempt"       "route 1" routed bash "$work/attempt.sh"
expect fail "status missing"                    none      none   bash "$work/attempt.sh"
expect fail "attempt writes no status"          "route 1" none   bash "$work/attempt.sh"
expect fail "status out of order"               "route 2" routed bash "$work/attempt.sh"
expect fail "status unreadable"                 "done"    routed bash "$work/attempt.sh"
expect fail "attempts past the limit"           "route 1" next   bash "$work/attempt.sh"
expect fail "attempt process fails"             "route 1" routed false
if (( failures > 0 )); then
  echo "route_attempts_test: $failures cases failed"
  exit 1
fi
echo "route_attempts_test: all cases behaved as expected"
