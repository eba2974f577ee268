#!/bin/bash
# Usage: eco_windows.sh FLOW_DIR JOBS THREADS_PER_WINDOW SPLICE_THREADS
set -euo pipefail
flow_dir=$1
jobs=$2
threads=$3
splice_threads=$4
status=$flow_dir/reports/eco_route_status.txt
grep -qx windows "$status" || exit 0

route_window() {
    local index=$1
    if ECO_WINDOW=$index openroad -no_init -no_splash -exit -threads "$threads" flow/eco_window.tcl \
        >"$flow_dir/logs/5_3_eco_window_$index.log" 2>&1; then
        echo "eco window $index routed"
    else
        echo "eco window $index failed (logs/5_3_eco_window_$index.log)"
        return 1
    fi
}
export -f route_window
export flow_dir threads

if ! cut -d' ' -f1 "$flow_dir/reports/eco_windows.txt" | xargs -P "$jobs" -I{} bash -c 'route_window {}'; then
    failed=$(grep -L '^\[INFO DRT-0198\] Complete detail routing' "$flow_dir"/logs/5_3_eco_window_*.log | xargs -n1 basename | tr '\n' ' ')
    echo "whole-block: the route of a window failed: $failed" >"$status"
    exit 0
fi
openroad -no_init -no_splash -exit -threads "$splice_threads" flow/eco_splice.tcl 2>&1 | tee "$flow_dir/logs/5_3_eco_splice.log"
