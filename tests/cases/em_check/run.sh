#!/bin/sh
# The current density check on a small layout of two drive-4 buffers in two rows about their
# shared VSS rail, with a Metal4, Metal5 and TopMetal1 strap crossing at one point, where the
# TopVia1 via stands beside the Via4 via. The drop analysis's segments of ir/ lie on the rails,
# on both buffers' VSS fingers (one segment runs from one buffer's finger across the rail into
# the other's), on the straps and on both vias, as the solver lays them. The check passes on the
# whole layout and fails, with more than 1% of the current on no shape, where the TopVia1 via,
# the rail over the buffers or the special net's join of the cells' VSS pins is missing, and
# where VSS current runs on the VDD rail.

# SETTINGS
# EM_CHECK_OUT  folder for the reports [a new temporary folder]
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
checker="$root/scripts/measure/em_check.py"
out=${EM_CHECK_OUT:-$(mktemp -d)}
mkdir -p "$out"
failed=0

# CASES
# Expected exit: 0 within the limits and the 1% bound, 1 over them or on a missing file
check() {
    name=$1
    expected=$2
    shift 2
    python3 "$checker" --spef "$here/case.spef" --out "$out/$name" "$@" > "$out/$name.log" 2>&1
    status=$?
    if [ "$status" -eq "$expected" ]; then
        echo "pass  $name: exit $status"
    else
        echo "FAIL  $name: exit $status, expected $expected"
        cat "$out/$name.log"
        failed=1
    fi
}

check whole_layout   0 --def "$here/pass.def" --ir "$here/ir"
check no_topvia1     1 --def "$here/via_missing.def" --ir "$here/ir"
check no_rail        1 --def "$here/rail_missing.def" --ir "$here/ir"
check pins_unjoined  1 --def "$here/pins_unjoined.def" --ir "$here/ir"
check wrong_net      1 --def "$here/pass.def" --ir "$here/ir_wrong_net"
check missing_file   1 --def "$here/pass.def" --ir "$here/no_such_folder"

# FIGURES OF THE WHOLE LAYOUT
grep -q "^VSS.current.csv: 1.120 mA .* 0.070 mA of them on the standard cells' pin shapes, 0.00% not matched" \
    "$out/whole_layout.log" || {
    echo "FAIL  whole_layout: expected 1.120 mA of VSS current, 0.070 mA on the buffers' fingers, all matched"
    failed=1
}
grep -q "^grid    TopVia1 .* 2 cuts  VSS (10.00, 12.00)" "$out/whole_layout.log" || {
    echo "FAIL  whole_layout: expected the TopVia1 segment on the 2 cuts of the TopVia1 via"
    failed=1
}
grep -q "^pin     Metal1 .* 0.26 um  VSS" "$out/whole_layout.log" || {
    echo "FAIL  whole_layout: expected the VSS fingers at their width of 0.26 um"
    failed=1
}
grep -q "^VSS.current.csv: .* 17.86% not matched" "$out/no_topvia1.log" || {
    echo "FAIL  no_topvia1: expected the TopVia1 segment's 17.86% unmatched, not matched to the Via4 via beside it"
    failed=1
}

echo "reports in $out"
exit $failed
