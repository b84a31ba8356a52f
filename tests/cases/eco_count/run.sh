#!/bin/sh

# SETTINGS
# ECO_COUNT_OUT  folder for the reports [a new temporary folder]
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
counter="$root/scripts/eco/count_changes.py"
out=${ECO_COUNT_OUT:-$(mktemp -d)}
mkdir -p "$out"
failed=0

# CASES
# Expected exit: 0 within the bound, 1 over it, 2 on an input that cannot be read
check() {
    name=$1
    expected=$2
    shift 2
    python3 "$counter" "$@" --out "$out/$name.txt" > "$out/$name.log" 2>&1
    status=$?
    if [ "$status" -eq "$expected" ]; then
        echo "pass  $name: exit $status"
    else
        echo "FAIL  $name: exit $status, expected $expected"
        cat "$out/$name.log"
        failed=1
    fi
}

check same         0 --frozen "$here/frozen.def" --eco "$here/frozen.def"
check within_bound 0 --frozen "$here/frozen.def" --eco "$here/eco_pass.def" --max-share 0.02
check over_bound   1 --frozen "$here/frozen.def" --eco "$here/eco_fail.def" --max-share 0.02
check bad_count    2 --frozen "$here/frozen.def" --eco "$here/bad_count.def"
check bad_line     2 --frozen "$here/bad_line.def" --eco "$here/frozen.def"
check missing_file 2 --frozen "$here/frozen.def" --eco "$here/no_such.def"

# FIGURES OF THE PASSING PAIR
grep -q "^changed       2 instances, 2.000% of 100" "$out/within_bound.txt" || {
    echo "FAIL  within_bound: expected 2 changed instances of 100"
    failed=1
}
grep -q "^moved         1" "$out/within_bound.txt" && grep -q "^resized       1" "$out/within_bound.txt" || {
    echo "FAIL  within_bound: expected one instance moved and resized"
    failed=1
}

echo "reports in $out"
exit $failed
