#!/usr/bin/env bash
set -uo pipefail

work=${1:?usage: wb_latency.sh WORK_DIR}

source "$(dirname "$0")/sim_common.sh"

models=$work/models
"$(dirname "$0")/sim_models.sh" "$models" || exit 1

elaborate_rtl rde_slice designs/rde_slice.json "$work/rde_slice_rtl.v" || exit 1

run_icarus wb_latency wb_latency_tb WB_LATENCY "$work" \
  tests/wb_latency/wb_latency_tb.sv "$work/rde_slice_rtl.v" \
  "$models/fakeram_256x128.v" "$models/fakeram7_256x32.v" "$models/cells.v"
