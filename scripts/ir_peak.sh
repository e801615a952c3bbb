#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

usage="usage: ir_peak.sh OUT_DIR PARTITION_ODB TOP_ODB BUMPS_TOML"
fail() {
  echo "FAIL $*"
  [ -n "${report:-}" ] && echo "FAIL $*" >>"$report"
  exit 1
}

[ $# -eq 4 ] || fail "$usage"
for argument in "$@"; do
  [ "${argument#-}" = "$argument" ] || fail "no options are taken ($argument); $usage"
done
out=$1
face_odb=$2
top_odb=$3
bumps=$4
mkdir -p "$out" || fail "cannot make $out"
report=$out/ir_peak.rpt
sim=$out/sim
rm -rf "$sim"
rm -f "$report" "$out"/*.log "$out"/*.result "$out"/*.vcd "$out"/clock_nets_*.txt "$out"/face_*.csv "$out"/top_*.csv "$out"/bumps_*.vsrc \
  "$out"/map_*.txt "$out"/outline.txt "$out"/worst_*.txt "$out"/probe_*.txt "$out"/split.args "$out"/ir_split.rpt
mkdir -p "$sim" || fail "cannot make $sim"

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
for tool in openroad timeout verilator yosys tclsh python3; do
  command -v "$tool" >/dev/null || fail "missing tool: $tool"
done
for file in "$face_odb" "$top_odb" "$bumps" flow/hxe_face/func.sdc flow/hxe_top/func.sdc designs/hxe_top.json \
    tb/power_window_tb.sv tb/power_fakeram_256x128.v; do
  [ -f "$file" ] || fail "no file at $file"
done

# BUMPS
# Checked on the top's straps first, so that a wrong bump file fails before the simulation.
IR_LEVEL=bumps IR_ODB=$top_odb IR_SDC=flow/hxe_top/func.sdc IR_OUT=$out IR_BUMPS=$bumps timeout 10m \
  openroad -threads 4 -no_init -exit scripts/ir_peak.tcl >"$out/bumps.log" 2>&1
grep -E '^(bumps|FAIL)' "$out/bumps.log"
grep -q '^bumps: ' "$out/bumps.log" || fail "bump feed points of $bumps not accepted, see $out/bumps.log"

# NETLISTS
# Both are written from the databases under test, so the dump's instance names are the databases' own.
for level in face top; do
  odb=$face_odb
  [ $level = top ] && odb=$top_odb
  CHECK_ODB=$odb CHECK_NETLIST=$sim/hxe_$level.v timeout 10m openroad -threads 4 -no_init -exit \
    scripts/write_netlist.tcl >"$sim/netlist_$level.log" 2>&1
  grep -q '^netlist of hxe_'$level' ' "$sim/netlist_$level.log" || fail "no netlist of hxe_$level from $odb, see $sim/netlist_$level.log"
done
mapfile -t copies < <(grep -oE '^ *hxe_face +\\?[A-Za-z0-9_]+' "$sim/hxe_top.v" | awk '{print $2}' | tr -d '\\')
[ ${#copies[@]} -eq 6 ] || fail "expected six hxe_face copies in $top_odb, found ${#copies[@]}"

timeout 10m tclsh scripts/ir_cell_models.tcl "$sim/cells.v" "$sim" "$sim/hxe_face.v" "$sim/hxe_top.v" \
  || fail "no cell models for the netlists"

# WORKLOAD RUN
# The bench's workload run on both netlists, each partition copy a compiled copy of the one partition module.
mapfile -t bench < <(python3 -c '
import json
design = json.load(open("designs/hxe_top.json"))
print(" ".join(f for f in design["files"] if f not in ("rtl/hxe_face.sv", "rtl/hxe_top.sv")))
print(" ".join(design["bench"]["files"]))
print(next(p for p in design["bench"]["plusargs"] if "test=workload" in p))
print(design["clocks"][0]["period_ns"])
') || fail "designs/hxe_top.json not read"
[ ${#bench[@]} -eq 4 ] || fail "designs/hxe_top.json gave no workload run"
read -ra rtl <<<"${bench[0]}"
read -ra bench_files <<<"${bench[1]}"
read -ra workload <<<"${bench[2]}"
period=${bench[3]}
printf '`verilator_config\nno_inline -module "hxe_face"\n' >"$sim/netlists.vlt"

build_start=$(date +%s)
timeout 35m verilator --binary --timing --trace --trace-underscore -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module power_window_tb \
  -Mdir "$sim/obj" -o power_window -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" "$sim/netlists.vlt" "${rtl[@]}" "$sim/hxe_top.v" "$sim/hxe_face.v" "$sim/cells.v" \
  tb/power_fakeram_256x128.v "${bench_files[@]}" tb/power_window_tb.sv >"$sim/build.log" 2>&1
status=$?
[ $status -ne 124 ] || fail "Verilator build stopped after 35 minutes, see $sim/build.log"
[ $status -eq 0 ] && [ -x "$sim/obj/power_window" ] || fail "Verilator could not build the netlist run, see $sim/build.log"
echo "netlist run built in $(( $(date +%s) - build_start )) s"

timeout 10m "$sim/obj/power_window" "${workload[@]}" +period_ns="$period" >"$sim/workload.log" 2>&1
grep -E '^FIGURE (exchange_cycles|peak_)' "$sim/workload.log"
[ "$(grep -v '^- ' "$sim/workload.log" | grep -v '^$' | tail -n 1)" = "BENCH PASS" ] \
  || fail "the workload run on the netlists does not pass, see $sim/workload.log"
from=$(awk '/^FIGURE peak_start_ns /{print $3}' "$sim/workload.log")
to=$(awk '/^FIGURE peak_end_ns /{print $3}' "$sim/workload.log")
[[ "$from" =~ ^[0-9]+$ && "$to" =~ ^[0-9]+$ ]] && [ "$to" -gt "$from" ] || fail "no peak window in $sim/workload.log"

timeout 10m "$sim/obj/power_window" "${workload[@]}" +period_ns="$period" +window_from_ns="$from" \
  +window_to_ns="$to" +dump="$sim/window.vcd" >"$sim/window.log" 2>&1
grep -q "^WINDOW $from.000 $to.000 " "$sim/window.log" && [ -s "$sim/window.vcd" ] \
  || fail "no dump of the window $from to $to ns, see $sim/window.log"

run_level() {
  local level=$1 minutes=$2
  local log=$out/$level.log
  timeout "${minutes}m" openroad -threads 4 -no_init -exit scripts/ir_peak.tcl >"$log" 2>&1
  local status=$?
  grep -E '^(partition [^ /]+|pair |FAIL )' "$log" | grep -v '^FAIL static'
  [ $status -ne 124 ] || fail "$level analysis stopped after $minutes minutes, see $log"
  if grep -qE '^\[ERROR|PSM-00(38|39|42)' "$log"; then
    grep -m5 -E '^\[ERROR|PSM-00(38|39|42)' "$log"
    fail "$level analysis reported errors or unconnected supply shapes, see $log"
  fi
  [ $status -eq 0 ] || [ "$level" = top ] || fail "$level analysis ended with status $status, see $log"
  return $status
}

# PARTITION
scope=power_window_tb/bench/dut
IR_LEVEL=window IR_ODB=$face_odb IR_SDC=flow/hxe_face/func.sdc IR_OUT=$out IR_VCD=$sim/window.vcd IR_SCOPE=$scope \
  IR_COPIES="${copies[*]}" run_level window 20
[ -f "$out/window.result" ] || fail "no window figures, see $out/window.log"
read -ra streaming < <(awk '$1 == "streaming" {gsub(/[{}]/, ""); $1 = ""; print}' "$out/window.result")
[ ${#streaming[@]} -eq 2 ] || fail "no streaming pair in $out/window.result"
face_results=()
for copy in "${streaming[@]}"; do
  factor=$(awk -v key="factor_$copy" '$1 == key {print $2}' "$out/window.result")
  [ -n "$factor" ] || fail "no scale for $copy in $out/window.result"
  IR_LEVEL=face IR_ODB=$face_odb IR_SDC=flow/hxe_face/func.sdc IR_OUT=$out IR_VCD=$sim/window.vcd IR_SCOPE=$scope \
    IR_COPY=$copy IR_FACTOR=$factor run_level face_$copy 20
  [ -f "$out/face_$copy.result" ] || fail "no partition results for $copy, see $out/face_$copy.log"
  face_results+=("$out/face_$copy.result")
done

# TOP
IR_LEVEL=top IR_ODB=$top_odb IR_SDC=flow/hxe_top/func.sdc IR_OUT=$out IR_VCD=$sim/window.vcd IR_SCOPE=$scope \
  IR_WINDOW="$from to $to ns" IR_BUMPS=$bumps IR_WINDOW_RESULTS=$out/window.result \
  IR_FACE_RESULTS="${face_results[*]}" IR_FACE_ODB=$face_odb IR_COPIES="${copies[*]}" run_level top 30
status=$?
[ -f "$report" ] || fail "no report written, see $out/top.log"
cat "$report"

# DROP SPLIT AND MAPS
# From the worst pair's node dump and the probe solve that the top level leaves for each net.
split=$out/ir_split.rpt
rm -f "$split"
[ -f "$out/split.args" ] || fail "no drop split requested, see $out/top.log"
while read -r net instance drop supply probe margin width height; do
  timeout 20m python3 scripts/ir_report.py split "$out" --net "$net" --instance "$instance" --expect "$drop" \
    --bumps "$bumps" --supply "$supply" --probe-w "$probe" --margin "$margin" --die "$width" "$height" >>"$split" \
    || { cat "$split"; fail "no drop split of $net"; }
  rm -f "$out"/worst_"$net"_*.txt "$out"/probe_"$net"_*.txt
done <"$out/split.args"
[ "$(grep -c '^split ' "$split")" -eq 2 ] || fail "the drop split does not cover both nets, see $split"
cat "$split"
last=$(tail -n 1 "$report")
case $last in
  PASS*) [ $status -eq 0 ] || fail "top analysis ended with status $status after a pass, see $out/top.log" ;;
  FAIL*) exit 1 ;;
  *) fail "report ends without a verdict, see $out/top.log" ;;
esac
