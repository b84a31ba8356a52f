#!/usr/bin/env bash
# Equivalence of a netlist from the layout with its RTL, with scan held off (scan_en 0) and the
# scan outputs, which the RTL ties low and the netlist drives from the chains, left out on both
# sides.
#
# usage: tools/equiv_netlist.sh TOP SOURCES NETLIST DIR [BOX PIN ...]
#
# SOURCES is a file naming one RTL source a line. DIR is the proof's folder; it is emptied first.
# BOX names a hardened partition, which gatesyn's reference then takes as a black box, so that
# eqcheck compares both sides at its pins; the PINs are its scan inputs, which the RTL joins to
# the top's ports and the netlist to the chains through the top's registers, and they are left
# out on both sides (scripts/equiv/drop_box_pins.py says why that holds).
#
# Environment: SYNTHESIS and EQUIVALENCE, the commands of gatesyn and eqcheck; KIT_LIBERTY, the
# kit's Liberty files separated by spaces; EQUIV_THREADS (4) and EQUIV_BUDGET_S (900), the
# threads and the wall time of the proof.
#
# eqcheck refuses paths through a link and inputs in its working folder, so DIR is resolved to
# its real path and the inputs lie one folder below it. The exit is eqcheck's: 0 equivalent,
# 1 not equivalent, 2 no answer (a time-out among them), 3 to 5 inputs refused or no run. Only 0
# passes.
set -uo pipefail

if [ $# -lt 4 ] || [ $# -eq 5 ]; then
  echo "usage: $0 TOP SOURCES NETLIST DIR [BOX PIN ...]" >&2
  exit 5
fi
top=$1
sources=$2
netlist=$3
dir=$(realpath -m "$4")
shift 4
box=${1:-}
[ $# -gt 0 ] && shift
threads=${EQUIV_THREADS:-4}
budget=${EQUIV_BUDGET_S:-900}
here=$(cd "$(dirname "$0")/.." && pwd)

rm -rf "$dir" && mkdir -p "$dir/in" || exit 5

# Reference and netlist, each without the scan outputs
blackbox=()
[ -n "$box" ] && blackbox=(--blackbox "$box")
libs=()
for lib in $KIT_LIBERTY; do
  libs+=(--lib "$lib")
done
$SYNTHESIS ref --top "$top" "${libs[@]}" --remove-port scan_out "${blackbox[@]}" -o "$dir/in/ref.v" \
  --findings "$dir/in/findings.txt" --threads "$threads" $(cat "$sources") > "$dir/ref.log" 2>&1 || {
  echo "equiv_netlist: the reference was not written, see $dir/ref.log"
  exit 5
}
python3 "$here/scripts/equiv/drop_outputs.py" "$netlist" "$dir/in/netlist.v" scan_out || exit 5
if [ -n "$box" ]; then
  pins=()
  for pin in "$@"; do
    pins+=(--pin "$pin")
  done
  python3 "$here/scripts/equiv/drop_box_pins.py" --box "$box" "${pins[@]}" --boxes "$dir/in/ref.v.boxes" \
    "$dir/in/ref.v" "$dir/in/netlist.v" || exit 5
fi

# Job
liberty=$(printf "'%s', " $KIT_LIBERTY | sed 's/, $//')
printf '%s\n' "input_paths:" \
  "  - ['in/ref.v', 'in/ref.v.boxes']" \
  "  - ['in/netlist.v', 'in/ref.v.boxes']" \
  "verilog_design1_top: '$top'" \
  "verilog_design2_top: '$top'" \
  "liberty_files: [$liberty]" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: ['clk']" \
  "constants: {scan_en: 0}" \
  "threads: $threads" \
  "budget_wall_s: $budget" > "$dir/job.yaml"

# Proof
cd "$dir" || exit 5
start=$(date +%s)
$EQUIVALENCE --config job.yaml > eqcheck.log 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
grep -o 'Verdict: .*' eqcheck.log | cut -c1-200 > verdict.txt
[ -s verdict.txt ] || echo "Verdict: none (exit $status)" > verdict.txt
echo "$top: $(cat verdict.txt) [$seconds s]"
exit $status
