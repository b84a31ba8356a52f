#!/bin/bash
set -e

# SETTINGS
# READBACK_DIR          results [build/handoff_scratch/readback]
# READBACK_MAX_USED_GB  a routed session starts only below this use in free -g [20]
out=${READBACK_DIR:-build/handoff_scratch/readback}
limit=${READBACK_MAX_USED_GB:-20}
sta=${STA:-sta}

# MEMORY GATE
memory_free() {
    used=$(free -g | awk '/^Mem:/ {print $3}')
    if [ "$used" -ge "$limit" ]; then
        echo "readback: $used GB in use, not below $limit GB: routed session not started" >&2
        exit 1
    fi
}

# ONE SESSION
session() {
    name=$1
    shift
    mkdir -p "$out/$name"
    env "$@" READBACK_OUT="$out/$name" "$sta" -no_init -no_splash -threads 1 \
        scripts/handoff/readback.tcl > "$out/$name/session_$READBACK_CORNER.log" 2>&1 || {
        echo "readback: session $name at $READBACK_CORNER failed, see $out/$name/session_$READBACK_CORNER.log" >&2
        exit 1
    }
    echo "readback: $name $READBACK_CORNER done"
}

# SESSIONS
for corner in slow fast; do
    export READBACK_CORNER=$corner
    session view READBACK_LEVEL=view READBACK_REFERENCE=port
    memory_free
    session routed_port READBACK_LEVEL=routed READBACK_REFERENCE=port
    memory_free
    session routed_mean READBACK_LEVEL=routed READBACK_REFERENCE=mean
    memory_free
    session routed_views READBACK_LEVEL=routed READBACK_REFERENCE=port \
        READBACK_NETLIST=build/prach_top/views/prach_top.v READBACK_SPEF=build/prach_top/views/prach_top_$corner.spef
done

# COMPARISON
python3 scripts/handoff/compare.py "$out" | tee "$out/comparison.txt"
