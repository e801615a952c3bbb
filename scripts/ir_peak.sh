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
rm -f "$report" "$out"/face.result "$out"/face_V*.csv "$out"/top_*_V*.csv "$out"/bumps_V*.vsrc

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
for tool in openroad timeout; do
  command -v "$tool" >/dev/null || fail "missing tool: $tool"
done
for file in "$face_odb" "$top_odb" "$bumps" flow/hxe_face/func.sdc flow/hxe_top/func.sdc; do
  [ -f "$file" ] || fail "no file at $file"
done

# The solver gives no figure for a node that it cannot reach, so any open shape or instance fails the check.
run_level() {
  local level=$1 minutes=$2
  local log=$out/$level.log
  timeout "${minutes}m" openroad -threads 4 -no_init -exit scripts/ir_peak.tcl >"$log" 2>&1
  local status=$?
  grep -E '^(partition [^ /]+:|pair |FAIL )' "$log" | grep -v '^FAIL static'
  [ $status -ne 124 ] || fail "$level analysis stopped after $minutes minutes, see $log"
  if grep -qE '^\[ERROR|PSM-00(38|39|42)' "$log"; then
    grep -m5 -E '^\[ERROR|PSM-00(38|39|42)' "$log"
    fail "$level analysis reported errors or unconnected supply shapes, see $log"
  fi
  [ $status -eq 0 ] || [ "$level" = top ] || fail "$level analysis ended with status $status, see $log"
  return $status
}

# PARTITION
IR_LEVEL=face IR_ODB=$face_odb IR_SDC=flow/hxe_face/func.sdc IR_OUT=$out run_level face 30
[ -f "$out/face.result" ] || fail "no partition results, see $out/face.log"

# TOP
IR_LEVEL=top IR_ODB=$top_odb IR_SDC=flow/hxe_top/func.sdc IR_OUT=$out IR_BUMPS=$bumps \
  IR_FACE_RESULTS=$out/face.result run_level top 60
status=$?
[ -f "$report" ] || fail "no report written, see $out/top.log"
cat "$report"
last=$(tail -n 1 "$report")
case $last in
  PASS*) [ $status -eq 0 ] || fail "top analysis ended with status $status after a pass, see $out/top.log" ;;
  FAIL*) exit 1 ;;
  *) fail "report ends without a verdict, see $out/top.log" ;;
esac
