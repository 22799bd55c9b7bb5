#!/bin/bash
# ==============================================================
# route_slot.sh : start a detailed route once memory allows
# ==============================================================
#
# usage: route_slot.sh STATE_DIR PEAK_GB command [argument ...]
#
# Detailed routes of the ECO rounds peak between 12 and 27 GB each
# (rev C's round 26.8 GB, rev B1's patch sessions up to 17.0 GB and its
# round sessions 12.0 GB, runs final-9, revb1-2 and revb1-3), so make
# signoff cannot start every route at once. Each route reserves its
# peak in STATE_DIR and starts when the reservations of the routes
# running, its own included, fit in ROUTE_MEMORY_GB (the machine's
# memory less 5 GB for the sign-off runs beside them unless set), or
# when no other route runs. The command's exit status is this script's.

set -u
if [ $# -lt 3 ]; then
    echo "usage: route_slot.sh STATE_DIR PEAK_GB command [argument ...]" >&2
    exit 2
fi
state=$1
peak=$2
shift 2
case $peak in
    ''|*[!0-9]*) echo "route_slot.sh: peak '$peak' is not a whole number of GB" >&2; exit 2 ;;
esac

if [ -n "${ROUTE_MEMORY_GB:-}" ]; then
    budget=$ROUTE_MEMORY_GB
else
    total_kb=$(awk '$1 == "MemTotal:" { print $2 }' /proc/meminfo)
    if [ -z "$total_kb" ]; then
        echo "route_slot.sh: no MemTotal in /proc/meminfo" >&2
        exit 2
    fi
    budget=$(( total_kb / 1048576 - 5 ))
fi

mkdir -p "$state"
slot=$state/slot.$$
trap 'rm -f "$slot"' EXIT
trap 'rm -f "$slot"; exit 143' TERM INT

waited=0
while :; do
    exec 9> "$state/lock"
    flock 9
    reserved=0
    for other in "$state"/slot.*; do
        [ -e "$other" ] || continue
        if kill -0 "${other##*.}" 2> /dev/null; then
            reserved=$(( reserved + $(cat "$other") ))
        else
            rm -f "$other"
        fi
    done
    if [ "$reserved" -eq 0 ] || [ $(( reserved + peak )) -le "$budget" ]; then
        echo "$peak" > "$slot"
        exec 9>&-
        break
    fi
    exec 9>&-
    if [ "$waited" -eq 0 ]; then
        echo "route_slot.sh: $peak GB waits, $reserved GB of $budget GB reserved ($(date +%T))" >&2
    fi
    waited=1
    sleep 20
done
if [ "$waited" -eq 1 ]; then
    echo "route_slot.sh: $peak GB starts ($(date +%T))" >&2
fi

"$@"
status=$?
rm -f "$slot"
exit $status
