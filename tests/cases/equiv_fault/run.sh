#!/usr/bin/env bash
# Each equivalence proof of continuous integration fails on a copy of its netlist with one fault:
# the proof ends "not equivalent" (exit 1, neither a time-out nor a refused input) and names the
# point that the fault changes. That the same proofs pass on the netlists themselves is shown by
# the targets equiv-ant-place, equiv-ant-final and equiv-top-place, which `make check-equiv`
# runs first.
#
# SETTINGS
# EQUIV_FAULT_OUT    folder for the proofs [build/check_equiv]
# ANT_PLACE_NETLIST  placed partition [build/prach_ant/place/place.v]
# ANT_FINAL_NETLIST  routed partition [build/prach_ant/final/final.v]
# TOP_PLACE_NETLIST  placed top [build/prach_top/place/place.v]
# The proof script takes the tools and the kit's libraries from the environment, which
# `make check-equiv` sets (tools/equiv_netlist.sh).
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
cd "$root"
out=${EQUIV_FAULT_OUT:-build/check_equiv}
ant_place=${ANT_PLACE_NETLIST:-build/prach_ant/place/place.v}
ant_final=${ANT_FINAL_NETLIST:-build/prach_ant/final/final.v}
top_place=${TOP_PLACE_NETLIST:-build/prach_top/place/place.v}
mkdir -p "$out/netlists"
failed=0

# CASES
# check NAME TOP SOURCES NETLIST POINT FAULT... [-- BOX PIN]: the proof on NETLIST with FAULT has
# to end with exit 1 and name POINT among the points that differ
check() {
    name=$1
    top=$2
    sources=$3
    netlist=$4
    point=$5
    shift 5
    fault=()
    while [ $# -gt 0 ] && [ "$1" != "--" ]; do
        fault+=("$1")
        shift
    done
    [ $# -gt 0 ] && shift
    copy="$out/netlists/$name.v"
    if ! python3 "$here/one_fault.py" "$netlist" "$copy" "${fault[@]}"; then
        echo "FAIL  $name: the fault could not be made"
        failed=1
        return
    fi
    tools/equiv_netlist.sh "$top" "$sources" "$copy" "$out/$name" "$@" > "$out/$name.log" 2>&1
    status=$?
    if [ "$status" -ne 1 ]; then
        echo "FAIL  $name: exit $status, expected 1"
        cat "$out/$name.log"
        failed=1
    elif ! grep -q "differ.*$point\|difference for PO: $point" "$out/$name/eqcheck.log"; then
        echo "FAIL  $name: exit 1, but the proof does not name $point"
        failed=1
    else
        echo "pass  $name: exit 1, $point differs"
    fi
}

ant_sources=build/prach_ant/synth/sources.txt
top_sources=build/prach_top/synth/sources.txt
check ant_place_port prach_ant $ant_sources "$ant_place" det_valid --invert-port det_valid
check ant_final_port prach_ant $ant_sources "$ant_final" det_valid --invert-port det_valid
check top_place_port prach_top $top_sources "$top_place" rpt_valid --invert-port rpt_valid -- prach_ant scan_in
check top_place_box_pin prach_top $top_sources "$top_place" u_ant0.occ_valid --swap-pins u_ant0 occ_valid occ_lbt -- prach_ant scan_in

echo "proofs in $out"
exit $failed
