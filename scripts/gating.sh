#!/usr/bin/env bash
set -uo pipefail

work=${1:?usage: gating.sh WORK_DIR}

source "$(dirname "$0")/sim_common.sh"

fail() {
  echo "gating: FAIL, $*"
  exit 1
}

models=$work/models
"$(dirname "$0")/sim_models.sh" "$models" || fail "the simulation models were not made"

# BUILD
# Icarus can't read the top's bench (unpacked structs), so Verilator builds
# it. The C++ is compiled without optimisation because that compile is most of
# the run time.
rtl=$(design_files design.json | tr '\n' ' ')
[ -n "${rtl// }" ] || fail "no RTL files in design.json"
build_log=$work/build.log
if ! verilator --binary --timing --timescale 1ns/1ps -j 2 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-SPECIFYIGN -Wno-ZERODLY \
    --Mdir "$work/obj" --top-module rde_tb -o gating_bench \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    $rtl tb/rde_model.sv tb/rde_tb.sv tests/gating/gating_monitor.sv \
    "$models/fakeram_256x128.v" "$models/fakeram7_256x32.v" "$models/cells.v" \
    > "$build_log" 2>&1; then
  grep -E '^%Error' "$build_log" | head -12
  fail "the bench did not build (log $build_log)"
fi

# RUN
log=$work/gating.log
status=0
timeout "$SIM_TIMEOUT" "$work/obj/gating_bench" +test=idle > "$log" 2>&1 || status=$?
grep -E '^gating |^ERROR' "$log" | head -20

[ "$status" -ne 124 ] || fail "no verdict within $SIM_TIMEOUT s (log $log)"
[ "$status" -eq 0 ] || fail "the bench exited with $status (log $log)"
grep -q '^BENCH PASS' "$log" || fail "the bench did not pass, so its quiet window proves nothing (log $log)"
verdict=$(grep -E '^GATING (PASS|FAIL)' "$log" | tail -1)
[ -n "$verdict" ] || fail "the bench never reached the end of its quiet window (log $log)"
[ "$verdict" = "GATING PASS" ] || fail "${verdict#GATING FAIL }"
echo "gating: PASS"
