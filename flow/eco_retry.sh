#!/bin/sh
# Runs an ECO session that ends in a detailed route and, while the router stops on a pin without
# an access point (DRT-1231), runs it again with that pin's net among the nets routed afresh. The
# session reads the pins from PINS_FILE. The router keeps routed nets for its first iterations and
# stops on such a pin when it later rips one of them up; a net that loses its wires before the
# router starts gets its access computed with the new cells in place.
# With ECO_REROUTE = all in the environment, every net is already routed afresh, so it does not retry.
#   usage: eco_retry.sh PINS_FILE LOG_FILE COMMAND...
pins=$1
log=$2
shift 2
: > "$pins"
for attempt in 1 2 3 4; do
  if "$@"; then
    exit 0
  fi
  test -f "$log" || { echo "eco_retry.sh: no log $log"; exit 1; }
  found=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' "$log")
  if [ -z "$found" ]; then
    echo "eco_retry.sh: attempt $attempt failed without DRT-1231"
    exit 1
  fi
  if [ "$ECO_REROUTE" = all ]; then
    echo "eco_retry.sh: DRT-1231 on $found with every net routed afresh; no retry helps"
    exit 1
  fi
  cp "$log" "$log.attempt$attempt"
  before=$(wc -l < "$pins")
  printf '%s\n' $found >> "$pins"
  sort -u -o "$pins" "$pins"
  if [ "$(wc -l < "$pins")" -le "$before" ]; then
    echo "eco_retry.sh: attempt $attempt stopped again on a pin whose net was already routed afresh"
    exit 1
  fi
  echo "eco_retry.sh: attempt $attempt stopped at DRT-1231 on $found; its net is routed afresh next"
done
echo "eco_retry.sh: four attempts stopped at DRT-1231"
exit 1
