#!/usr/bin/env bash
# Shows that each own check fails on a bad input: every case below builds a
# deliberately broken input in WORK_DIR, runs the check on it, and passes only
# when the check fails and prints the expected miss. The inputs are the
# databases and netlists of the current build, which must exist.
set -uo pipefail

work=${1:?usage: run_faults.sh WORK_DIR}
slice_placed=${SLICE_PLACED_ODB:-build/rde_slice/place.odb}
slice_final=${SLICE_FINAL_ODB:-build/rde_slice/final.odb}
slice_netlist=${SLICE_FINAL_NETLIST:-build/rde_slice/final.v}
top_final=${TOP_FINAL_ODB:-build/rde_top/final.odb}
top_netlist=${TOP_FINAL_NETLIST:-build/rde_top/final.v}
openroad=(openroad -no_init -no_splash -exit)
root=$(pwd)

rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)
for file in "$slice_placed" "$slice_final" "$slice_netlist" "$top_final" "$top_netlist"; do
  [ -s "$file" ] || { echo "faults: FAIL, missing $file"; exit 1; }
done

caught=0
missed=0
# expect NAME PATTERN COMMAND...: the command must fail and print PATTERN.
expect() {
  local name=$1 pattern=$2
  shift 2
  "$@" > "$work/$name.log" 2>&1
  local status=$?
  if [ "$status" -ne 0 ] && grep -qE "$pattern" "$work/$name.log"; then
    echo "fault $name: caught ($(grep -m1 -E "$pattern" "$work/$name.log" | sed 's/^ *//'))"
    caught=$((caught + 1))
  else
    echo "fault $name: MISSED, exit $status, no line matching '$pattern' (log $work/$name.log)"
    missed=$((missed + 1))
  fi
}

# A copy of the working tree with one patch applied, for the RTL checks.
patched_tree() {
  local dir=$1 patch=$2
  mkdir -p "$dir"
  tar -C "$root" --exclude=./build --exclude=./.git -cf - . | tar -C "$dir" -xf -
  patch -s -p1 -d "$dir" < "$patch" || { echo "faults: FAIL, $patch does not apply"; exit 1; }
}

# FLOORPLAN
cp "$slice_placed" "$work/flip.odb"
ODB=$work/flip.odb "${openroad[@]}" scripts/faults/flip_bank_macro.tcl > "$work/flip_make.log" 2>&1
expect check_floorplan_orientation 'FAIL  orientation u_bank0_ram0' \
  env LEVEL=slice ODB="$work/flip.odb" SIGNAL_TOP_LAYER=M6 "${openroad[@]}" scripts/check_floorplan.tcl

cp "$slice_placed" "$work/crowd.odb"
ODB=$work/crowd.odb "${openroad[@]}" scripts/faults/crowd_channel.tcl > "$work/crowd_make.log" 2>&1
expect check_floorplan_density 'FAIL  density channel 0' \
  env LEVEL=slice ODB="$work/crowd.odb" SIGNAL_TOP_LAYER=M6 "${openroad[@]}" scripts/check_floorplan.tcl

cp "$slice_placed" "$work/drop.odb"
ODB=$work/drop.odb "${openroad[@]}" scripts/faults/drop_cells.tcl > "$work/drop_make.log" 2>&1
expect check_floorplan_utilization 'FAIL  utilization' \
  env LEVEL=slice ODB="$work/drop.odb" SIGNAL_TOP_LAYER=M6 "${openroad[@]}" scripts/check_floorplan.tcl

# SLICE CLOCK WINDOW
# One leaf clock buffer of the routed slice made a weak delay cell (same pins)
# in a copy of its netlist, so its flops land far after the others.
leaf=$(grep -m1 -o 'BUFx8_ASAP7_75t_L clkbuf_leaf_[0-9]*_gated_clk' "$slice_netlist" | cut -d' ' -f2)
[ -n "$leaf" ] || { echo "faults: FAIL, no leaf clock buffer in $slice_netlist"; exit 1; }
sed "s/BUFx8_ASAP7_75t_L $leaf /HB1xp67_ASAP7_75t_R $leaf /" "$slice_netlist" > "$work/window_bad.v"
expect slice_window 'clock_window: FAIL' \
  make --no-print-directory slice-window SLICE_FINAL_NETLIST="$work/window_bad.v"

# HOLD AND VT SHARES
cp "$slice_final" "$work/hold.odb"
ODB=$work/hold.odb "${openroad[@]}" scripts/faults/hold_buffers.tcl > "$work/hold_make.log" 2>&1
expect hold_share 'FAIL' \
  env SHARE=hold LEVEL=rde_slice ODB="$work/hold.odb" LIMIT_PCT=10 "${openroad[@]}" scripts/cell_share.tcl

cp "$slice_final" "$work/slvt.odb"
ODB=$work/slvt.odb "${openroad[@]}" scripts/faults/slvt_swap.tcl > "$work/slvt_make.log" 2>&1
expect vt_share 'FAIL' \
  env SHARE=slvt LEVEL=rde_slice ODB="$work/slvt.odb" LIMIT_PCT=32 "${openroad[@]}" scripts/cell_share.tcl

# SCAN SHIFT
cp "$slice_final" "$work/scan.odb"
ODB=$work/scan.odb NETLIST=$work/scan.v "${openroad[@]}" scripts/faults/scan_enable_cut.tcl > "$work/scan_make.log" 2>&1
expect scan_shift 'FAIL|mismatch' \
  scripts/scan_shift.sh "$work/scan_work" "$work/scan.odb" "$work/scan.v" "$top_final" "$top_netlist"

# RESET (GATE LEVEL)
# The egress clock gate's enable tied low in a copy of the synthesized top,
# the netlist form of tests/reset4/fault_egress_gate_reset.patch: the egress
# flops then keep their power-up X.
top_synth=${TOP_SYNTH:-build/rde_top/synth.v}
slice_synth=${SLICE_SYNTH:-build/rde_slice/synth.v}
sed 's/\.ENA(\\u_egress\.enable_q )/.ENA(1'"'"'b0)/' "$top_synth" > "$work/reset4_top.v"
if ! grep -q "ENA(1'b0)" "$work/reset4_top.v"; then
  echo "faults: FAIL, the egress clock gate's enable was not found in $top_synth"
  exit 1
fi
expect reset4 'reset4_gates: FAIL' \
  scripts/reset4.sh "$work/reset4_work" "$work/reset4_top.v" "$slice_synth"

# RESET DISTRIBUTION
# Slice 1's rst_n moved onto slice 0's reset net in a copy of the routed top's
# netlist, so one register drives two slices.
python3 - "$top_netlist" "$work/reset_tree_bad.v" <<'PYTHON' || { echo "faults: FAIL, no slice rst_n pins in $top_netlist"; exit 1; }
import re, sys
text = open(sys.argv[1]).read()
nets = {}
for name in ("u_slice0", "u_slice1"):
    match = re.search(r"\brde_slice\s+" + name + r"\s*\((.*?)\);", text, re.S)
    pin = re.search(r"\.rst_n\s*\(([^()]*)\)", match.group(1)) if match else None
    if not pin:
        sys.exit(1)
    nets[name] = (match, pin)
match, pin = nets["u_slice1"]
start = match.start(1) + pin.start(1)
text = text[:start] + nets["u_slice0"][1].group(1) + text[match.start(1) + pin.end(1):]
open(sys.argv[2], "w").write(text)
PYTHON
expect reset_tree 'reset_tree: FAIL .* drives rst_n of u_slice0 and u_slice1' \
  python3 scripts/reset_tree.py --branches "$work/reset_tree_bad.v"

# SCAN PORTS IN THE TOP'S VIEWS
# The function set, written with scan_en held at 0, in place of the shift set.
func_views=()
for corner in ss tt ff; do
  func_views+=("${TOP_VIEWS:-build/rde_top/views}/rde_top_$corner.lib")
done
expect view_arcs 'view_arcs: FAIL .*scan_out\[0\] has no arc from core_clk' \
  python3 scripts/view_arcs.py --chains 8 "${func_views[@]}"

# WRITE-BACK (RTL)
patched_tree "$work/wb_tree" tests/wb_latency/fault_lost_row_write.patch
expect wb_latency 'FAIL' \
  bash -c "cd '$work/wb_tree' && scripts/wb_latency.sh '$work/wb_work'"

patched_tree "$work/row_swap_tree" tests/wb_latency/fault_row_pair_swap.patch
expect wb_latency_row_pair_swap 'wb_latency: FAIL at .* slot 44: row 44 element' \
  bash -c "cd '$work/row_swap_tree' && scripts/wb_latency.sh '$work/row_swap_work'"

# CLOCK GATING (RTL)
patched_tree "$work/slice_gate_tree" tests/gating/fault_slice_gate_open.patch
expect gating_slice_gate_open 'gating: FAIL, open while quiet: u_slice0.u_root_gate' \
  bash -c "cd '$work/slice_gate_tree' && scripts/gating.sh '$work/slice_gate_work'"

patched_tree "$work/egress_stuck_tree" tests/gating/fault_egress_gate_stuck.patch
expect gating_egress_gate_stuck 'gating: FAIL, open while quiet: u_egress.u_clock_gate' \
  bash -c "cd '$work/egress_stuck_tree' && scripts/gating.sh '$work/egress_stuck_work'"

patched_tree "$work/egress_busy_tree" tests/gating/fault_egress_gate_busy.patch
expect gating_egress_gate_busy 'gating: FAIL, open while quiet: u_egress.u_clock_gate' \
  bash -c "cd '$work/egress_busy_tree' && scripts/gating.sh '$work/egress_busy_work'"

# FLAT TIMING
# The function SDC with 400 ps of setup uncertainty in place of 25.
sed 's/^set_clock_uncertainty -setup 25 /set_clock_uncertainty -setup 400 /' \
  constraints/rde_top_func.sdc > "$work/flat_bad.sdc"
grep -q 'setup 400' "$work/flat_bad.sdc" || { echo "faults: FAIL, no setup uncertainty in the top SDC"; exit 1; }
expect flat_timing 'FAIL' \
  make --no-print-directory flat-timing FLAT_DIR="$work/flat" TOP_SDC="$work/flat_bad.sdc"

# The slice SDC with its former 150 ps of pin latency in place of the budget.
sed 's/^set slice_pin_latency_ps .*/set slice_pin_latency_ps 150/' constraints/rde_slice_func.sdc > "$work/slice_bad.sdc"
grep -q 'slice_pin_latency_ps 150' "$work/slice_bad.sdc" || { echo "faults: FAIL, no pin latency in the slice SDC"; exit 1; }
expect flat_slice_pin_latency 'FAIL flat_slice_pin_latency' \
  make --no-print-directory flat-timing FLAT_DIR="$work/flat_pin" SLICE_SDC="$work/slice_bad.sdc"

# IDLE POWER
# The check's judgement on reports where the idle run draws 40% of full load.
for run in signoff_power_full:30.0:10.0 signoff_power_idle:14.0:10.0 \
           signoff_power_full_slice:30.0:10.0 signoff_power_idle_slice:18.0:10.0; do
  IFS=: read -r folder power macros <<< "$run"
  mkdir -p "$work/power/$folder"
  echo "{\"figures\": {\"power_mw\": $power, \"macro_power_mw\": $macros}}" > "$work/power/$folder/report.json"
done
expect idle_power 'idle_power: FAIL' \
  scripts/idle_power.py --reuse --build "$work/power"

echo "faults: $caught caught, $missed missed"
[ "$missed" -eq 0 ]
