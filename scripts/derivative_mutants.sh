#!/bin/bash
# ----------------------------------------------------------------------
# derivative_mutants.sh : 256x128 carry table mutants against both benches
# ----------------------------------------------------------------------

set -euo pipefail

work_dir=${1:-build/kanpur_sst_256x128/derivative_mutants}
threads=${THREADS:-4}
run_seconds=${RUN_SECONDS:-120}
runs=${MUTANT_RUNS:-}
mutant_dir=${MUTANT_DIR:-tests/cases/mutants/derivative}
known_list=${KNOWN_SURVIVORS:-$mutant_dir/known_survivors.txt}
source_root=${SOURCE_ROOT:-build/kanpur_sst_256x128/src}
design_json=${DESIGN_JSON:-design_256x128.json}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
  echo "FAIL: $*"
  exit 1
}

# ======================================================================
# Tools and inputs
# ======================================================================

for tool in verilator patch make g++ python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
(( threads >= 1 && threads <= 4 )) || fail "THREADS is $threads, it must lie from 1 to 4"

kit_ram=$flow_home/platforms/asap7/verilog/fakeram_256x128.v
for file in "$design_json" "$source_root/rtl_256x128/carry_table.sv" "$source_root/rtl_256x128/sram_sp_256x128.sv" \
            tb_256x128/carry_record_check_256x128.sv views/channel_pll_model.sv views/fakeregfile_128x64.sv \
            tests/cases/mutants/kit_cells.sv "$kit_ram" scripts/carry_table_bench.sh tests/carry_table/carry_table_tb.sv; do
  [[ -s $file ]] || fail "missing $file"
done

shopt -s nullglob
mutants=("$mutant_dir"/*.patch)
shopt -u nullglob
(( ${#mutants[@]} > 0 )) || fail "no mutants in $mutant_dir"

# Listed survivors still run. Each must name a mutant and still survive.
known=""
if [[ -e $known_list ]]; then
  known=" $(sed 's/#.*//' "$known_list" | xargs) "
  for name in $known; do
    [[ -s $mutant_dir/$name.patch ]] || fail "$known_list lists $name, which is no mutant in $mutant_dir"
  done
fi

mkdir -p "$work_dir"
work_dir=$(cd "$work_dir" && pwd)

# ======================================================================
# Bench files and runs from the design description
# ======================================================================

# The derivative's description names the files of the patched copy from
# the project root. Names here count from the copy, which every mutant
# gets afresh. An empty run list takes every run of the description.
python3 - "$design_json" "$source_root" "$runs" > "$work_dir/bench.txt" <<'EOF' || fail "cannot read $design_json"
import json, os, sys
design = json.load(open(sys.argv[1]))
root = os.path.normpath(sys.argv[2])
bench = design["bench"]

def relative(name):
    name = os.path.normpath(name)
    if not name.startswith(root + os.sep):
        sys.exit(f"{name} lies outside {root}")
    return os.path.relpath(name, root)

files = [relative(name) for name in design["files"]]
bench_files = [relative(name) for name in bench["files"]]
rtl = [name for name in files if not name.endswith("/channel_pll.sv")]
packages = [name for name in rtl if name.endswith("_pkg.sv")]
print("top", bench["top"])
print("period", design["clocks"][0]["period_ns"])
for name in packages + bench_files[:-1]:
    print("head", name)
for name in rtl:
    if name not in packages:
        print("body", name)
print("tail", bench_files[-1])
wanted = sys.argv[3].split()
found = []
for args in bench["plusargs"]:
    test = [word[6:] for word in args.split() if word.startswith("+test=")]
    if not wanted or test and test[0] in wanted:
        print("run", args)
        found += test
missing = [name for name in wanted if name not in found]
if missing:
    sys.exit("runs not in the design description: " + " ".join(missing))
EOF

top=$(awk '$1 == "top" {print $2}' "$work_dir/bench.txt")
period=$(awk '$1 == "period" {print $2}' "$work_dir/bench.txt")
mapfile -t head_files < <(awk '$1 == "head" {print $2}' "$work_dir/bench.txt")
mapfile -t body_files < <(awk '$1 == "body" {print $2}' "$work_dir/bench.txt")
mapfile -t tail_files < <(awk '$1 == "tail" {print $2}' "$work_dir/bench.txt")
mapfile -t run_args < <(sed -n 's/^run //p' "$work_dir/bench.txt")
(( ${#run_args[@]} > 0 )) || fail "no bench runs in $design_json"

# ======================================================================
# Macro and cell models
# ======================================================================

# The kit model ORs a write into the stored word. The copy stores the
# word as the macro does, and the build stops if the kit line changes.
mkdir -p "$work_dir/models"
sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= (wd_in);/' "$kit_ram" \
  > "$work_dir/models/fakeram_256x128.v"
grep -q 'mem\[addr_in\] <= (wd_in);' "$work_dir/models/fakeram_256x128.v" \
  || fail "the kit SRAM model has no write line to correct"

model_files=(
  "$root/views/channel_pll_model.sv"
  "$work_dir/models/fakeram_256x128.v"
  "$root/tb_256x128/carry_record_check_256x128.sv"
  "$root/views/fakeregfile_128x64.sv"
  "$root/tests/cases/mutants/kit_cells.sv"
)

# ======================================================================
# One copy: build and runs
# ======================================================================

# The options are those of the sign-off bench build. The C++ is compiled
# without optimisation, which takes a quarter of the time.
build_copy() {
  local copy=$1
  (
    cd "$copy"
    verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
      -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
      --Mdir obj --cc --main --exe --prefix Vbench --top-module "$top" -o bench \
      --x-initial unique --x-assign unique --output-groups "$threads" --output-split-cfuncs 1000 \
      "${head_files[@]}" "${model_files[@]}" "${body_files[@]}" "${tail_files[@]}" \
      > build.log 2>&1
    make -s -C obj -f Vbench.mk -j "$threads" OPT_FAST=-O0 OPT_GLOBAL=-O0 > compile.log 2>&1
  )
}

# A run passes as in sign-off: exit status 0, BENCH PASS as the last
# verdict, and no BENCH FAIL or simulator error. A time-out is a hang.
# Each failing run prints its name and first error line.
run_copy() {
  local copy=$1
  local failed=0
  local args
  for args in "${run_args[@]}"; do
    local name
    name=$(sed 's/^+//; s/ +/,/g' <<< "$args")
    local log=$copy/run.$name.log
    local status=0
    (cd "$copy" && timeout "$run_seconds" obj/bench +verilator+seed+1 $args +period_ns="$period") \
      > "$log" 2>&1 || status=$?
    if (( status == 0 )) && ! grep -qE '^BENCH FAIL|%Error' "$log" \
       && [[ $(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1) == "BENCH PASS" ]]; then
      continue
    fi
    failed=$((failed + 1))
    if (( status == 124 )); then
      echo "  $name: hang, no verdict in $run_seconds s"
    else
      echo "  $name: $(grep -m1 -E ' ERROR |%Error|^BENCH FAIL' "$log" || echo "exit $status, no verdict")"
    fi
  done
  return $failed
}

# The unit bench of the carry table builds and runs beside the bench runs,
# which take one thread, so its build gets the others. A mutant's build
# takes the objects of the clean build and compiles only what changed.
unit_threads=$(( threads > 1 ? threads - 1 : 1 ))

unit_start() {
  local copy=$1
  local reuse=$2
  shift 2
  (
    status=0
    for table in "$@"; do
      THREADS=$unit_threads FLOW_HOME=$flow_home REUSE_BUILD=${reuse:+$reuse/unit_$table} \
        scripts/carry_table_bench.sh "$table" "$copy" "$copy/unit_$table" \
        || status=$(( $? > status ? $? : status ))
    done
    exit "$status"
  ) > "$copy/unit.txt" 2>&1 &
  unit_pid=$!
}

unit_finish() {
  local status=0
  wait "$unit_pid" || status=$?
  return "$status"
}

fresh_copy() {
  local copy=$1
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$source_root"/rtl "$source_root"/rtl_256x128 "$source_root"/tb "$source_root"/model "$copy"/
}

# ======================================================================
# Design as it stands
# ======================================================================

echo "runs: ${run_args[*]}"
clean=$work_dir/clean
fresh_copy "$clean"
build_copy "$clean" || fail "the bench does not build without a mutant, see $clean/build.log and $clean/compile.log"
unit_start "$clean" "" 256x128 256x64
run_copy "$clean" || fail "runs fail without a mutant"
for log in "$clean"/run.*.log; do
  grep -q 'carry records compared: [1-9]' "$log" || fail "$(basename "$log" .log) compares no carry record"
done
echo "no mutant: every run passes"
unit_finish || { cat "$clean/unit.txt"; fail "the unit bench fails without a mutant"; }
sed 's/^PASS: /no mutant: unit bench /' "$clean/unit.txt"
grep -q '^PASS: carry table 256x128,' "$clean/unit.txt" || fail "the unit bench did not pass on the 256x128 table"
grep -q '^PASS: carry table 256x64,' "$clean/unit.txt" || fail "the unit bench did not pass on the 256x64 table"

# ======================================================================
# Mutants
# ======================================================================

caught=0
survivors=""
misses=""
stale=""
table=""
for mutant in "${mutants[@]}"; do
  name=$(basename "$mutant" .patch)
  copy=$work_dir/$name
  fresh_copy "$copy"
  patch -d "$copy" -p1 --quiet --forward --no-backup-if-mismatch < "$mutant" \
    || fail "$name does not apply to the RTL"
  if diff -rq "$clean/rtl_256x128" "$copy/rtl_256x128" > /dev/null; then
    fail "$name leaves the carry table and its wrapper unchanged"
  fi
  build_copy "$copy" || fail "$name does not build, see $copy/build.log and $copy/compile.log"

  # A mutant is caught when either bench fails on it.
  unit_start "$copy" "$clean" 256x128
  failed_runs=0
  report=$(run_copy "$copy") || failed_runs=$?
  unit_status=0
  unit_finish || unit_status=$?
  (( unit_status != 2 )) || fail "$name: $(tail -1 "$copy/unit.txt")"
  unit_caught=no
  (( unit_status == 0 )) || unit_caught=yes

  if (( failed_runs == 0 )) && [[ $unit_caught == no ]]; then
    if [[ $known == *" $name "* ]]; then
      echo "$name: SURVIVED, listed miss"
      misses="$misses $name"
    else
      echo "$name: SURVIVED"
      survivors="$survivors $name"
    fi
  else
    [[ $known == *" $name "* ]] && stale="$stale $name"
    if (( failed_runs > 0 )) && [[ $unit_caught == yes ]]; then
      echo "$name: caught by $failed_runs of ${#run_args[@]} bench runs and the unit bench"
    elif (( failed_runs > 0 )); then
      echo "$name: caught by $failed_runs of ${#run_args[@]} bench runs, not by the unit bench"
    else
      echo "$name: caught by the unit bench only"
    fi
    [[ -z $report ]] || echo "$report"
    [[ $unit_caught == no ]] || echo "  unit bench: $(tail -1 "$copy/unit.txt" | sed 's/^FAIL: //')"
    caught=$((caught + 1))
  fi
  table+=$(printf '%-28s  %-10s  %s' "$name" "$failed_runs of ${#run_args[@]}" "$unit_caught")$'\n'
  rm -rf "$copy/obj" "$copy"/unit_*/obj
done

echo
printf '%-28s  %-10s  %s\n' "mutant" "bench runs" "unit bench"
printf '%s' "$table"
echo
echo "$caught of ${#mutants[@]} mutants caught"
[[ -z $survivors ]] || fail "mutants survived:$survivors"
[[ -z $stale ]] || fail "listed in $known_list but caught:$stale"
if [[ -n $misses ]]; then
  echo "MISS: listed survivors:$misses"
else
  echo "PASS: every derivative mutant is caught"
fi
