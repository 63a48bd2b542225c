#!/usr/bin/env bash
set -uo pipefail

work=${1:?usage: scan_shift.sh WORK_DIR SLICE_ODB SLICE_NETLIST TOP_ODB TOP_NETLIST}
slice_odb=${2:?}
slice_netlist=${3:?}
top_odb=${4:?}
top_netlist=${5:?}

source "$(dirname "$0")/sim_common.sh"

for file in "$slice_odb" "$slice_netlist" "$top_odb" "$top_netlist"; do
  if [ ! -s "$file" ]; then
    echo "scan_shift: FAIL, missing $file"
    exit 1
  fi
done

models=$work/models
"$(dirname "$0")/sim_models.sh" "$models" || exit 1
sim_files=("$models/fakeram_256x128.v" "$models/fakeram7_256x32.v" "$models/cells.v")

# CHAIN LENGTHS
# A top chain is its spine flops plus the same chain of every slice it passes.
for level in slice top; do
  odb_var=${level}_odb
  ODB=${!odb_var} OUT=$work/$level.chains openroad -no_init -no_splash -exit \
    "$(dirname "$0")/scan_lengths.tcl" > "$work/$level.chains.log" 2>&1
  status=$?
  grep 'scan_lengths' "$work/$level.chains.log"
  if [ "$status" -ne 0 ] || [ ! -s "$work/$level.chains" ]; then
    echo "scan_shift: FAIL, the $level chains could not be traced (log $work/$level.chains.log)"
    exit 1
  fi
done

declare -A slice_length
slice_args=()
while read -r index flops _; do
  slice_length[$index]=$flops
  slice_args+=("+length$index=$flops")
done < "$work/slice.chains"

top_args=()
while read -r index flops blocks; do
  total=$flops
  for block in $blocks; do
    total=$((total + slice_length[$index]))
  done
  top_args+=("+length$index=$total")
done < "$work/top.chains"

echo "scan_shift: slice ${slice_args[*]}"
echo "scan_shift: top ${top_args[*]}"

# SIMULATION
failed=0
SIM_PLUSARGS="${slice_args[*]}" run_icarus scan_slice scan_shift_tb SCAN_SHIFT "$work" \
  tests/scan/scan_shift_tb.sv "$slice_netlist" "${sim_files[@]}" || failed=1
SIM_PLUSARGS="${top_args[*]}" run_icarus scan_top scan_shift_tb SCAN_SHIFT "$work" \
  -DSCAN_TOP tests/scan/scan_shift_tb.sv "$top_netlist" "$slice_netlist" "${sim_files[@]}" || failed=1
exit $failed
