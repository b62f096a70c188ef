#!/bin/bash
# ----------------------------------------------------------------------
# carry_table_bench.sh : carry table unit bench on one table
# ----------------------------------------------------------------------
#
# Usage: carry_table_bench.sh TABLE SOURCE_ROOT WORK_DIR
#
# TABLE is 256x128 (rtl_256x128/ of SOURCE_ROOT, one 256x128 macro a way)
# or 256x64 (rtl/ of SOURCE_ROOT, two 256x64 macros a way). Exit status 0
# is a pass, 1 a failing bench and 2 a missing input or a failed build.
# REUSE_BUILD may name the work folder of an earlier build.

set -euo pipefail

table=${1:?table, 256x128 or 256x64}
source_root=${2:?source root}
work_dir=${3:?work folder}
threads=${THREADS:-4}
seed=${SEED:-1}
run_seconds=${RUN_SECONDS:-60}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
root=$(cd "$(dirname "$0")/.." && pwd)

stop() {
  echo "FAIL: $*"
  exit 2
}

for tool in verilator make g++ timeout; do
  command -v "$tool" > /dev/null || stop "$tool not found"
done
(( threads >= 1 && threads <= 4 )) || stop "THREADS is $threads, it must lie from 1 to 4"

case $table in
  256x128) table_files=(rtl_256x128/sram_sp_256x128.sv rtl_256x128/carry_table.sv) ;;
  256x64)  table_files=(rtl/sram_sp_256x64.sv rtl/carry_table.sv) ;;
  *)       stop "unknown table $table" ;;
esac

files=(
  "$source_root/rtl/sst_pkg.sv"
  "$source_root/rtl/clock_gate.sv"
  "$root/tests/cases/mutants/kit_cells.sv"
  "$flow_home/platforms/asap7/verilog/fakeram_$table.v"
)
for name in "${table_files[@]}"; do
  files+=("$source_root/$name")
done
files+=("$root/tests/carry_table/carry_table_tb.sv")
for file in "${files[@]}"; do
  [[ -s $file ]] || stop "missing $file"
done

# ======================================================================
# Build
# ======================================================================

rm -rf "$work_dir"
mkdir -p "$work_dir"

# An earlier build lends its objects. When the generated make files come
# out the same, every generated file that is unchanged gets its old time
# back, so make compiles only the files that a change of the RTL touched.
# The make file names the sources relative to the build, so the earlier
# work folder must lie at the same depth.
reuse=${REUSE_BUILD:-}
if [[ -n $reuse ]]; then
  [[ -s $reuse/obj/Vbench.mk ]] || stop "no earlier build in $reuse"
  cp -a "$reuse/obj" "$work_dir/obj"
fi

verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
  --Mdir "$work_dir/obj" --cc --main --exe --prefix Vbench --top-module carry_table_tb -o bench \
  --x-initial unique --x-assign unique "${files[@]}" > "$work_dir/build.log" 2>&1 \
  || stop "the unit bench does not build, see $work_dir/build.log"
if [[ -n $reuse ]] && cmp -s "$reuse/obj/Vbench.mk" "$work_dir/obj/Vbench.mk" \
   && cmp -s "$reuse/obj/Vbench_classes.mk" "$work_dir/obj/Vbench_classes.mk"; then
  for file in "$work_dir"/obj/*; do
    earlier=$reuse/obj/${file##*/}
    if [[ -f $earlier ]] && cmp -s "$earlier" "$file"; then
      touch -r "$earlier" "$file"
    fi
  done
fi
make -s -C "$work_dir/obj" -f Vbench.mk -j "$threads" OPT_FAST=-O0 OPT_GLOBAL=-O0 \
  > "$work_dir/compile.log" 2>&1 \
  || stop "the unit bench does not compile, see $work_dir/compile.log"

# ======================================================================
# Run
# ======================================================================

# The kit macro model ORs a write into the stored word, so the memories
# must start at zero, which is Verilator's reset value 0.
status=0
timeout "$run_seconds" "$work_dir/obj/bench" +seed="$seed" +verilator+seed+"$seed" \
  +verilator+rand+reset+0 > "$work_dir/run.log" 2>&1 || status=$?

log=$work_dir/run.log
compared=$(sed -n 's/^carry table records compared: \([0-9]*\),.*/\1/p' "$log" | tail -1)
verdict=$(grep -E '^(PASS|FAIL): carry table$|^FAIL: carry table,' "$log" | tail -1 || true)
if (( status == 0 )) && [[ $verdict == "PASS: carry table" ]] && ! grep -qE '^FAIL|%Error' "$log" \
   && (( ${compared:-0} >= 2048 )); then
  echo "PASS: carry table $table, $compared records compared"
  exit 0
fi

if (( status == 124 )); then
  echo "FAIL: carry table $table, no verdict in $run_seconds s"
else
  echo "FAIL: carry table $table, $(grep -m1 -E ' ERROR |%Error|^FAIL' "$log" || echo "exit $status, no verdict")"
fi
exit 1
