#!/usr/bin/env bash
# The agreement check passes within 5 ps and fails on a figure 10 ps off or missing.
set -u
cd "$(dirname "$0")"
out=$(mktemp -d)
check=../../../scripts/measure/stage_agreement.py
status=0
python3 $check --stage stage --signoff report.json --out $out/pass.txt > /dev/null
[ $? -eq 0 ] || { echo "FAIL agreeing figures were not passed"; status=1; }
python3 $check --stage stage --signoff report_off.json --out $out/off.txt > /dev/null
[ $? -eq 1 ] || { echo "FAIL a hold figure 10 ps off was not failed"; status=1; }
python3 $check --stage missing --signoff report.json --out $out/missing.txt > /dev/null
[ $? -eq 1 ] || { echo "FAIL missing stage files were not failed"; status=1; }
python3 $check --stage stage --signoff none.json --out $out/none.txt > /dev/null
[ $? -eq 2 ] || { echo "FAIL a missing sign-off report was not failed"; status=1; }
rm -rf $out
[ $status -eq 0 ] && echo "PASS stage agreement check: passes within the bound, fails off it and on missing inputs"
exit $status
