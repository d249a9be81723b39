#!/bin/bash
# ============================================================================
# route_attempts.sh : the detailed-routing attempts of a repair pass
# ============================================================================
# Usage: REPAIR_OUT=<stage> ROUTE_MAX_ATTEMPTS=<n> route_attempts.sh <openroad command...>
#
# Runs route_attempt.tcl in a new openroad process for each attempt (route_repair.tcl,
# Detailed routing, gives the reason) until the status file that the repair pass and
# each attempt write says "routed". A missing or unreadable status, an attempt number
# out of order, or a failed process stops the stage.
set -euo pipefail
: "${BUILD_DIR:?}" "${FLOW_DIR:?}" "${REPAIR_OUT:?}" "${ROUTE_MAX_ATTEMPTS:?}"
status_file="$BUILD_DIR/${REPAIR_OUT}_route.status"
expected=1
while true; do
  if [[ ! -f $status_file ]]; then
    echo "route_attempts: $status_file is missing" >&2
    exit 1
  fi
  status=$(<"$status_file")
  case $status in
    routed)
      exit 0 ;;
    "route $expected")
      ;;
    *)
      echo "route_attempts: status '$status', expected 'route $expected' or 'routed'" >&2
      exit 1 ;;
  esac
  if (( expected > ROUTE_MAX_ATTEMPTS )); then
    echo "route_attempts: attempt $expected is past the limit of $ROUTE_MAX_ATTEMPTS" >&2
    exit 1
  fi
  log="$BUILD_DIR/logs/${REPAIR_OUT}_route_$expected"
  rm -f "$status_file"
  ROUTE_ATTEMPT=$expected /usr/bin/time -f '%e' -o "$log.seconds" \
    "$@" "$FLOW_DIR/route_attempt.tcl" > "$log.log"
  expected=$((expected + 1))
done
