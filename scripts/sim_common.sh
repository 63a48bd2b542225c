SIM_TIMEOUT=${SIM_TIMEOUT:-900}

# Source files of a design description, one a line.
design_files() {
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$1"
}

# Elaborates a design's RTL into plain Verilog for Icarus.
elaborate_rtl() {
  local top=$1 description=$2 out=$3
  local files
  files=$(design_files "$description" | tr '\n' ' ')
  if [ -z "${files// }" ]; then
    echo "$top: no RTL files in $description"
    return 1
  fi
  mkdir -p "$(dirname "$out")"
  if ! TOP=$top FILES=$files OUT=$out yosys -q -l "$out.log" -c "$(dirname "${BASH_SOURCE[0]}")/rtl_to_sim.tcl" > /dev/null 2>&1; then
    grep -i -A2 ': error:' "$out.log" | head -12
    echo "$top: FAIL, the RTL did not elaborate (log $out.log)"
    return 1
  fi
}

# Compiles and runs one bench, and passes when the log's last verdict line is
# "<TAG> PASS". A compile error, a crash or a time-out fails.
run_icarus() {
  local name=$1 top=$2 tag=$3 work=$4
  shift 4
  mkdir -p "$work"
  local log=$work/$name.log

  if ! iverilog -g2012 -o "$work/$name.vvp" -s "$top" "$@" > "$work/$name.compile.log" 2>&1; then
    grep -v 'ifnone with an edge-sensitive path' "$work/$name.compile.log" | head -20
    echo "$name: FAIL, the bench did not compile (log $work/$name.compile.log)"
    return 1
  fi

  local status=0
  timeout "$SIM_TIMEOUT" vvp -n "$work/$name.vvp" ${SIM_PLUSARGS:-} > "$log" 2>&1 || status=$?
  grep -v '^VCD info' "$log" | grep -E "FAIL|FIGURE|^$tag|^[a-z_0-9]+:" | head -40
  if [ "$status" -eq 124 ]; then
    echo "$name: FAIL, no verdict within $SIM_TIMEOUT s (log $log)"
    return 1
  fi
  if [ "$status" -ne 0 ]; then
    echo "$name: FAIL, vvp exited with $status (log $log)"
    return 1
  fi
  local verdict
  verdict=$(grep -E "^$tag (PASS|FAIL)" "$log" | tail -1)
  if [ "$verdict" != "$tag PASS" ] || grep -q "^$tag FAIL" "$log"; then
    echo "$name: FAIL (log $log)"
    return 1
  fi
  echo "$name: pass"
}
