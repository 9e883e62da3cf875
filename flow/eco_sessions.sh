#!/bin/sh
# ===========================================================================
# eco_sessions.sh : runs an ECO stage again, in a new session, as it asks
# ===========================================================================
# Usage: flow/eco_sessions.sh RESTART_FILE LOG SCRIPT COMMAND...
#
# Runs COMMAND -log LOG SCRIPT with ECO_RESTART_FILE=RESTART_FILE. Where
# the stage's routing beside kept wiring stops on pins without access point
# (DRT-1231), flow/eco_route.tcl writes "free NET..." there and fails;
# where that routing ends with markers, it writes "all" and fails. This
# script then runs the stage again from its start in a new session, with
# those nets freed from the start (ECO_FREE_NETS) or every net routed again
# (ECO_ROUTE_ALL=1). In run r3 the router, called again in the same session
# after such a stop, kept 374 markers even through the routing of every
# net. Each session's log is kept as LOG.N. After four sessions that ask
# to free nets, the fifth routes every net again. A stage that fails
# without asking for a new session fails here, and so does a request from
# a session that routed every net or from the fifth.
set -u
restart=$1
log=$2
script=$3
shift 3
free=${ECO_FREE_NETS:-}
all=${ECO_ROUTE_ALL:-0}
session=1
while :; do
  rm -f "$restart"
  echo "eco_sessions: session $session, ECO_ROUTE_ALL=$all, ECO_FREE_NETS=$free"
  status=0
  ECO_RESTART_FILE=$restart ECO_FREE_NETS=$free ECO_ROUTE_ALL=$all "$@" -log "$log" "$script" || status=$?
  cp "$log" "$log.$session"
  if [ "$status" -eq 0 ] || [ ! -s "$restart" ]; then
    exit "$status"
  fi
  if [ "$session" -ge 5 ] || [ "$all" = 1 ]; then
    echo "eco_sessions: session $session asked for another session; stopping" >&2
    exit 1
  fi
  read -r kind nets < "$restart"
  case $kind in
    all)  all=1 ;;
    free) free="$free $nets"
          # The fifth session routes every net again.
          if [ "$session" -ge 4 ]; then all=1; fi ;;
    *)    echo "eco_sessions: unreadable request in $restart: $kind" >&2; exit 1 ;;
  esac
  session=$((session + 1))
done
