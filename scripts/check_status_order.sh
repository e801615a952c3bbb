#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

usage="usage: check_status_order.sh OUT_DIR SDC"
out=${1:?$usage}
sdc=${2:?$usage}
mkdir -p "$out"

fail() {
  echo "FAIL $*"
  exit 1
}

for tool in verilator timeout awk; do
  command -v "$tool" >/dev/null || fail "missing tool: $tool"
done
bench=tests/cases/status_order_tb.sv
rtl=(rtl/hxe_pkg.sv rtl/hxe_sync.sv rtl/hxe_cmd_sync.sv rtl/hxe_apb_regs.sv rtl/hxe_exchange_ctrl.sv)
for file in "$sdc" "$bench" "${rtl[@]}"; do
  [ -f "$file" ] || fail "no file at $file"
done

# BOUNDS FROM THE SDC
# Continued lines are joined into one command each. Exactly one set_max_delay must end in each
# synchronizer's first stage, in picoseconds.
grep -qE '^set_units .*-time ps' "$sdc" || fail "$sdc does not set its time unit to ps"
commands=$(awk '{ if (sub(/\\[[:space:]]*$/, "")) { joined = joined $0; next } print joined $0; joined = "" }' "$sdc")

bound_into() {
  local stage=$1
  local found
  found=$(grep -E '^[[:space:]]*set_max_delay[[:space:]]' <<<"$commands" | grep -F "$stage" \
    | awk '{ for (i = 2; i <= NF; i++) if ($i ~ /^[0-9]+(\.[0-9]+)?$/) { print $i; break } }')
  if [ "$(grep -c . <<<"$found")" != 1 ]; then
    echo "FAIL $sdc: expected one set_max_delay into $stage, found '${found//$'\n'/ }'" >&2
    return 1
  fi
  printf '%.0f\n' "$found"
}

status_bound=$(bound_into u_apb_regs.u_status_sync.meta) || exit 1
acknowledge_bound=$(bound_into u_cmd_sync.u_acknowledge_sync.meta) || exit 1
echo "bounds from $sdc: status $status_bound ps, acknowledge $acknowledge_bound ps"

# BUILD AND RUN
# Width warnings come from the usual (value & BIT) tests, and the delays are variables by design.
rm -rf "$out/obj"
if ! timeout 600 verilator --binary --timing -j 2 --timescale 1ns/100fs -Wno-WIDTH -Wno-ZERODLY \
    --top-module status_order_tb -Mdir "$out/obj" "${rtl[@]}" "$bench" >"$out/build.log" 2>&1; then
  grep -E '^%(Error|Warning)' "$out/build.log" | head -20
  fail "Verilator could not build the bench, see $out/build.log"
fi
timeout 300 "$out/obj/Vstatus_order_tb" +status_bound_ps="$status_bound" \
  +acknowledge_bound_ps="$acknowledge_bound" ${STATUS_ORDER_PLUSARGS:-} >"$out/run.log" 2>&1
status=$?
grep -E '^(bounds|trials|reads|ERROR|STATUS ORDER)' "$out/run.log" | head -20
[ "$status" = 124 ] && fail "the run timed out after 300 s"
[ "$status" = 0 ] || fail "the simulation ended with status $status"
grep -q '^STATUS ORDER FAIL' "$out/run.log" && fail "status order, see $out/run.log"
grep -qx 'STATUS ORDER PASS' "$out/run.log" || fail "the run ended without a verdict, see $out/run.log"
echo "PASS status order"
