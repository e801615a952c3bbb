#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

usage="usage: check_bist.sh OUT_DIR FACE_ODB_OR_NETLIST TOP_ODB_OR_NETLIST"
out=${1:?$usage}
face=${2:?$usage}
top=${3:?$usage}
mkdir -p "$out"

fail() {
  echo "FAIL $*"
  exit 1
}

for tool in iverilog vvp tclsh timeout; do
  command -v "$tool" >/dev/null || fail "missing tool: $tool"
done
for file in rtl/hxe_pkg.sv tests/cases/bist_netlist_tb.sv tb/fakeram_256x128.v "$face" "$top"; do
  [ -f "$file" ] || fail "no file at $file"
done

# NETLISTS
# A database is written out without taps and fillers. The old netlist is removed first, so that a failed
# write never leaves a stale one behind.
netlist_of() {
  local source=$1
  local name=$2
  case "$source" in
    *.v)
      echo "$source"
      ;;
    *.odb)
      command -v openroad >/dev/null || fail "missing tool: openroad"
      rm -f "$out/$name.v"
      CHECK_ODB=$source CHECK_NETLIST=$out/$name.v openroad -threads 2 -no_init -exit scripts/write_netlist.tcl \
        >"$out/$name.netlist.log" 2>&1
      [ -s "$out/$name.v" ] || fail "no netlist written from $source, see $out/$name.netlist.log"
      echo "$out/$name.v"
      ;;
    *)
      fail "$source is neither a database (.odb) nor a netlist (.v)"
      ;;
  esac
}

face_netlist=$(netlist_of "$face" hxe_face) || { echo "$face_netlist"; exit 1; }
top_netlist=$(netlist_of "$top" hxe_top) || { echo "$top_netlist"; exit 1; }
grep -q '^module hxe_face\b' "$face_netlist" || fail "no module hxe_face in $face_netlist"
grep -q '^module hxe_top\b' "$top_netlist" || fail "no module hxe_top in $top_netlist"
echo "face netlist: $face_netlist ($face)"
echo "top netlist: $top_netlist ($top)"

# BUILD
tclsh scripts/cell_models.tcl "$out/cells.v" || fail "cell models not written"
if ! iverilog -g2012 -s bist_netlist_tb -o "$out/bist.vvp" rtl/hxe_pkg.sv "$top_netlist" "$face_netlist" \
    "$out/cells.v" tb/fakeram_256x128.v tests/cases/bist_netlist_tb.sv >"$out/build.log" 2>&1; then
  grep -E 'error' "$out/build.log" | head -20
  fail "Icarus could not build the BIST simulation, see $out/build.log"
fi

# RUNS
# BIST_FAULT is FACE.HALF:WORD:BIT:VALUE. The faulted run expects DONE with the FAIL bit of that face alone,
# unless BIST_FAULT_STATUS gives another value.
fault=${BIST_FAULT:-yn.transmit_high:90:77:1}
IFS=: read -r fault_macro fault_word fault_bit fault_value <<<"$fault"
faces=(xp xn yp yn zp zn)
fault_face=-1
for index in "${!faces[@]}"; do
  [ "${faces[$index]}" = "${fault_macro%%.*}" ] && fault_face=$index
done
[ "$fault_face" -ge 0 ] && [ -n "$fault_value" ] || fail "BIST_FAULT $fault is not FACE.HALF:WORD:BIT:VALUE"
fault_status=${BIST_FAULT_STATUS:-$(printf '%08x' $(( 0x2 | 1 << (8 + fault_face) )))}
seconds=${BIST_SECONDS:-3600}

run() {
  local name=$1
  shift
  timeout "$seconds" vvp -n "$out/bist.vvp" "$@" >"$out/$name.log" 2>&1
  local status=$?
  if [ "$status" -eq 124 ]; then
    echo "BIST FAIL stopped after $seconds s of run time" >>"$out/$name.log"
  fi
  echo "vvp exit $status" >>"$out/$name.log"
}

run pass +expect_status=00000002 &
run fault +expect_status="$fault_status" +stuck_macro="$fault_macro" +stuck_word="$fault_word" \
  +stuck_bit="$fault_bit" +stuck_value="$fault_value" &
wait

result=0
for name in pass fault; do
  log=$out/$name.log
  grep -E '^BIST (fault|DONE|ERROR|FAIL)|^BIST_STATUS' "$log"
  if grep -q '^BIST PASS$' "$log"; then
    echo "PASS $name: $(grep -c '^BIST macro .* 1280 writes, 1280 reads, 0 unknown' "$log") macros ran March C-"
  else
    [ -n "$(grep '^BIST' "$log")" ] || tail -5 "$log"
    echo "FAIL $name, see $log"
    result=1
  fi
done
exit $result
