#!/usr/bin/env bash
set -uo pipefail

work=${1:?usage: reset4.sh WORK_DIR TOP_NETLIST SLICE_NETLIST [required]}
top_netlist=${2:?}
slice_netlist=${3:?}
netlists_required=${4:-}

source "$(dirname "$0")/sim_common.sh"

models=$work/models
"$(dirname "$0")/sim_models.sh" "$models" || exit 1
sram_models=("$models/fakeram_256x128.v" "$models/fakeram7_256x32.v")
bench=tests/reset4/reset4_tb.sv
failed=0

# RTL
if elaborate_rtl rde_top design.json "$work/rde_top_rtl.v"; then
  run_icarus reset4_rtl reset4_tb RESET4 "$work" \
    "$bench" "$work/rde_top_rtl.v" "${sram_models[@]}" "$models/cells.v" || failed=1
else
  failed=1
fi

# NETLISTS
# The top netlist holds rde_slice as a module, which the slice netlist defines.
missing=()
for netlist in "$top_netlist" "$slice_netlist"; do
  [ -s "$netlist" ] || missing+=("$netlist")
done
if [ "${#missing[@]}" -eq 0 ]; then
  run_icarus reset4_gates reset4_tb RESET4 "$work" \
    "$bench" "$top_netlist" "$slice_netlist" "${sram_models[@]}" "$models/cells.v" || failed=1
elif [ "$netlists_required" = required ]; then
  echo "reset4_gates: FAIL, missing ${missing[*]}"
  failed=1
else
  echo "reset4_gates: NOT RUN, missing ${missing[*]}"
fi

exit $failed
