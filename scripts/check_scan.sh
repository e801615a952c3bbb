#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

out=${1:?usage: check_scan.sh OUT_DIR DATABASE [NETLIST]}
database=${2:?usage: check_scan.sh OUT_DIR DATABASE [NETLIST]}
netlist=${3:-}
mkdir -p "$out"

fail() {
  echo "FAIL $*"
  exit 1
}

# PARTITION_CHAINS (NAME=chains.txt of the partition's own run) and PARTITION_NETLISTS let a top's chains pass
# through its hardened partitions.
for netlist_file in ${PARTITION_NETLISTS:-}; do
  [ -f "$netlist_file" ] || fail "no partition netlist at $netlist_file"
done

for tool in openroad iverilog vvp tclsh; do
  command -v "$tool" >/dev/null || fail "missing tool: $tool"
done
[ -f "$database" ] || fail "no database at $database"

# CHAINS AND NETLIST
CHECK_ODB=$database CHECK_OUT=$out openroad -threads 2 -no_init -exit scripts/scan_chains.tcl >"$out/chains.log" 2>&1
grep -E '^(chain|FAIL)' "$out/chains.log"
grep -q '^chains of ' "$out/chains.log" || fail "scan chains not traced in $database, see $out/chains.log"
# A netlist given on the command line is simulated in place of the one written from the database.
[ -n "$netlist" ] || netlist=$out/netlist.v
[ -f "$netlist" ] || fail "no netlist at $netlist"

design=$(awk '/^module /{print $2; exit}' "$netlist")
[ -n "$design" ] || fail "no module in $netlist"
chains=$(wc -l <"$out/chains.txt")
defines=(-DDESIGN="$design" -DCHAINS="$chains")
if grep -qE '^ *input +pclk;' "$netlist"; then
  defines+=(-DAPB_CLOCK)
fi

# SIMULATION
tclsh scripts/cell_models.tcl "$out/cells.v" || fail "cell models not written"
log=$out/shift.log
if ! iverilog -g2012 "${defines[@]}" -s scan_tb -o "$out/shift.vvp" \
    tests/cases/scan_tb.sv "$netlist" ${PARTITION_NETLISTS:-} "$out/cells.v" tests/cases/fakeram_256x128.v >"$log" 2>&1; then
  grep -E 'error' "$log" | head -20
  fail "Icarus could not build the shift simulation, see $log"
fi
vvp -n "$out/shift.vvp" +chains="$out/chains.txt" >>"$log" 2>&1
grep '^SCAN' "$log" | head -60
if grep -q '^SCAN PASS$' "$log"; then
  echo "PASS scan shift through $chains chains of $design ($database)"
else
  fail "scan shift of $design ($netlist), see $log"
fi
