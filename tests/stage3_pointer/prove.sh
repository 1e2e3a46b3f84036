#!/bin/bash
# Proves the stage 3 properties, and shows that the same proof refuses a
# false one. Usage: prove.sh BUILD_FOLDER
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$1
mkdir -p "$out"

ROOT=$root DEFINES="" PROPERTIES=3 yosys -q -l "$out/proof.log" -c "$root/tests/stage3_pointer/prove.tcl" > /dev/null 2>&1
proof=$?
ROOT=$root DEFINES="-D NEGATIVE" PROPERTIES=1 yosys -q -l "$out/negative.log" -c "$root/tests/stage3_pointer/prove.tcl" > /dev/null 2>&1
negative=$?

status=0
if [ $proof -eq 0 ] && grep -q "Induction step proven: SUCCESS" "$out/proof.log"; then
  echo "stage 3 pointer properties: proved (3 properties)"
else
  echo "stage 3 pointer properties: NOT PROVED, see $out/proof.log"
  status=1
fi
if [ $negative -ne 0 ] && grep -q "model found for base case: FAIL" "$out/negative.log"; then
  echo "false property refused: counterexample found"
else
  echo "false property NOT refused, see $out/negative.log"
  status=1
fi
exit $status
