#!/usr/bin/env bash
set -euo pipefail

out_dir=${1:?usage: sim_models.sh OUT_DIR}
platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
mkdir -p "$out_dir"

# SRAM MODELS
# The kit's fakeram models OR a write into the old word. The copies write the
# word as given, which is what the macro does. Their specify blocks are
# dropped because Icarus can't parse the edge path, and the runs have no
# delays anyway.
for macro in fakeram_256x128 fakeram7_256x32; do
  source_file=$platform/verilog/$macro.v
  if ! grep -q '<= (wd_in) | (mem\[addr_in\]);' "$source_file"; then
    echo "sim_models: the write line of $source_file is not the one expected" >&2
    exit 1
  fi
  { echo '`timescale 1ns/1ps'
    sed -e 's/<= (wd_in) | (mem\[addr_in\]);/<= wd_in;/' \
        -e '/^ *specify/,/^ *endspecify/d' "$source_file"
  } > "$out_dir/$macro.v"
  if grep -q '| (mem\[addr_in\])' "$out_dir/$macro.v"; then
    echo "sim_models: $macro.v still ORs writes" >&2
    exit 1
  fi
done

# CELL MODELS
# The kit ships RVT models only. LVT and SLVT cells have the same function, so
# their models are renamed copies.
cell_dir=$platform/verilog/stdcell
rvt_files=(
  "$cell_dir"/asap7sc7p5t_AO_RVT_TT_201020.v
  "$cell_dir"/asap7sc7p5t_INVBUF_RVT_TT_201020.v
  "$cell_dir"/asap7sc7p5t_OA_RVT_TT_201020.v
  "$cell_dir"/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
  "$cell_dir"/asap7sc7p5t_SEQ_RVT_TT_220101.v
  "$cell_dir"/empty.v
)
cat "${rvt_files[@]}" > "$out_dir/cells_rvt.v"

# Flop and latch outputs get 10 ps. With none, a lock-up latch or clock-gate
# latch that closes on a rising edge races the flop that changes on it.
sed -i 's/^\([[:space:]]*\)buf (\(QN\?, int_fwire_IQN\?\));/\1buf #0.01 (\2);/' "$out_dir/cells_rvt.v"
for flavour in L SL; do
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$out_dir/cells_rvt.v"
done > "$out_dir/cells_other_vt.v"
cat "$out_dir/cells_rvt.v" "$out_dir/cells_other_vt.v" > "$out_dir/cells.v"
rm "$out_dir/cells_rvt.v" "$out_dir/cells_other_vt.v"
