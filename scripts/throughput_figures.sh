#!/usr/bin/env bash
# Workload and latency figures of a netlist run against their limits
# usage: scripts/throughput_figures.sh WORKLOAD_LOG LATENCY_LOG
set -uo pipefail

workload=${1:?log of the workload run}
latency=${2:?log of the latency run}
failures=0

# Run results
# A run passes when its last line of its own is BENCH PASS and no line says
# BENCH FAIL or %Error. The lines that start with "- " are Verilator's.
for log in "$workload" "$latency"; do
    if [ ! -s "$log" ]; then
        echo "FAIL run: $log is missing or empty"
        failures=$((failures + 1))
        continue
    fi
    last=$(grep -v '^- ' "$log" | tail -1)
    if [ "$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|^%Error' "$log"; then
        echo "PASS run: $log"
    else
        echo "FAIL run: $log, $(grep -m1 -E 'BENCH FAIL|%Error' "$log" || echo "last line '$last'")"
        failures=$((failures + 1))
    fi
done

# Figures
judge() {
    local name=$1 log=$2 relation=$3 limit=$4 unit=$5 value bound
    bound="at least $limit$unit"
    [ "$relation" = le ] && bound="at most $limit$unit"
    value=$(awk -v name="$name" '$1 == "FIGURE" && $2 == name { value = $3 } END { print value }' "$log" 2>/dev/null)
    if ! [[ $value =~ ^[0-9]+$ ]]; then
        echo "FAIL $name: no FIGURE line in $log"
        failures=$((failures + 1))
    elif [ "$value" "-$relation" "$limit" ]; then
        echo "PASS $name: $value$unit, $bound"
    else
        echo "FAIL $name: $value$unit, $bound"
        failures=$((failures + 1))
    fi
}

judge request_rate_pct "$workload" ge 100 %
judge record_rate_pct "$workload" ge 100 %
judge first_fetch_cycles "$latency" le 28 " cycles"

if [ "$failures" -ne 0 ]; then
    echo "throughput: FAIL ($failures)"
    exit 1
fi
echo "throughput: PASS"
