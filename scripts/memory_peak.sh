#!/usr/bin/env bash
# Runs a command and logs the machine's memory in use every few seconds, with
# the largest processes at each new peak; prints the peak at the end.
# Usage: scripts/memory_peak.sh LOG COMMAND [ARGS...]
set -u
log=$1
shift
interval=${MEMORY_INTERVAL:-5}
mkdir -p "$(dirname "$log")"
: > "$log"

used_kb() {
    awk '/^MemTotal:/ {total = $2} /^MemAvailable:/ {free = $2} END {print total - free}' /proc/meminfo
}

watch() {
    local peak=0 used
    while sleep "$interval"; do
        used=$(used_kb)
        printf '%s %d\n' "$(date -u +%FT%TZ)" "$used" >> "$log"
        if [ "$used" -gt "$peak" ]; then
            peak=$used
            {
                printf 'peak %s %d kB, largest processes (RSS kB):\n' "$(date -u +%FT%TZ)" "$used"
                ps -eo rss=,comm= --sort=-rss | head -12 | sed 's/^/  /'
            } > "$log.peak"
        fi
    done
}

watch &
watcher=$!
"$@"
status=$?
kill "$watcher" 2>/dev/null
wait "$watcher" 2>/dev/null

if [ -s "$log.peak" ]; then
    cat "$log.peak" >> "$log"
    awk '$1 ~ /^[0-9]+-[0-9]+-[0-9]+T/ && $2 > peak {peak = $2; at = $1} END {printf "memory: peak %.1f GB in use at %s\n", peak / 1048576, at}' "$log" | tee -a "$log"
else
    echo "memory: no sample taken (the command ended within ${interval} s)" | tee -a "$log"
fi
exit "$status"
