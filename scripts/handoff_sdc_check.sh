#!/bin/bash
# Reads a hand-off SDC in OpenSTA, the timer of OpenROAD, and fails on any warning or error
# usage: handoff_sdc_check.sh TOP NETLIST SDC LOG LIB...
set -o pipefail
top=$1 netlist=$2 sdc=$3 log=$4
shift 4

CHECK_TOP=$top CHECK_NETLIST=$netlist CHECK_SDC=$sdc CHECK_LIBS="$*" \
  sta -no_init -no_splash -threads 1 -exit "$(dirname "$0")/handoff_sdc_check.tcl" > "$log" 2>&1
status=$?

messages=$(sed -n "\|^reading $sdc\$|,\$p" "$log" | grep -Ei 'warning|error' | head -5)
if [ $status -ne 0 ] || [ -n "$messages" ] || ! grep -qx "read $sdc" "$log"; then
  echo "FAIL: $sdc on $netlist (exit $status, see $log)"
  [ -n "$messages" ] && echo "$messages"
  exit 1
fi
echo "PASS: $sdc reads on $netlist"
