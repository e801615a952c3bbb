#!/usr/bin/env bash
set -uo pipefail

usage="usage: flat_timing.sh [--bad-input] OUTPUT TOP_NETLIST TOP_SPEF FACE_NETLIST FACE_SPEF"
bad_input=0
if [[ ${1:-} == --bad-input ]]; then
  bad_input=1
  shift
fi
if (( $# != 5 )); then
  echo "$usage" >&2
  exit 2
fi
output=$1
top_netlist=$2
top_spef=$3
face_netlist=$4
face_spef=$5
script=$(cd "$(dirname "$0")" && pwd)/flat_timing.tcl
parallel=${FLAT_JOBS:-3}
limit=${FLAT_TIMEOUT:-2400}
if (( parallel < 1 || parallel > 4 )); then
  echo "FLAT_JOBS must be 1 to 4" >&2
  exit 2
fi

mkdir -p "$output"
for file in "$top_netlist" "$top_spef" "$face_netlist" "$face_spef"; do
  if [[ ! -f $file || ! -r $file ]]; then
    echo "FAIL cannot read $file" | tee "$output/summary.txt"
    exit 1
  fi
done

# PHYSICAL-ONLY CELLS
# Taps, fillers and decaps have no Liberty model, so their instances are dropped from copies of the netlists.
# Only single-line instances without connections are dropped, and any other cell without a model stops the link.
physical='^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\);\s*$'
mkdir -p "$output/netlists"
grep -v -E "$physical" "$top_netlist" > "$output/netlists/hxe_top.v"
grep -v -E "$physical" "$face_netlist" > "$output/netlists/hxe_face.v"

# DELIBERATELY BAD INPUT
# The partition SPEF is cut in the middle of a net, and only one session runs, which must fail.
sessions="slow:func typical:func fast:func slow:shift typical:shift fast:shift"
if (( bad_input )); then
  mkdir -p "$output/bad"
  head -c $(( $(stat -c %s "$face_spef") / 2 )) "$face_spef" > "$output/bad/hxe_face.spef"
  face_spef=$output/bad/hxe_face.spef
  sessions="slow:func"
fi

# SESSIONS
# Plain OpenSTA links the hierarchy from Liberty alone, where OpenROAD would also need a LEF for every master.
# One corner per session, because OpenSTA mixes clock latencies between loaded corners. Each session uses
# one thread.
run_session() {
  local corner=$1 mode=$2
  local name=${corner}_${mode}
  rm -f "$output/$name.rc"
  FLAT_CORNER=$corner FLAT_MODE=$mode \
    FLAT_TOP_NETLIST=$output/netlists/hxe_top.v FLAT_TOP_SPEF=$top_spef \
    FLAT_FACE_NETLIST=$output/netlists/hxe_face.v FLAT_FACE_SPEF=$face_spef \
    FLAT_REPORT=$output/$name.rpt \
    timeout "$limit" /usr/bin/time -f "%e %M" -o "$output/$name.time" \
    sta -no_init -no_splash -exit -threads 1 "$script" > "$output/$name.log" 2>&1
  echo $? > "$output/$name.rc"
}

for session in $sessions; do
  while (( $(jobs -rp | wc -l) >= parallel )); do
    wait -n
  done
  run_session "${session%:*}" "${session#*:}" &
done
wait

# SUMMARY
# The table is written from a pipeline, so the verdict is read back from its last line.
verdict=PASS
{
  printf "%-8s %-6s %10s %12s %10s %12s %6s %6s %8s %8s  %s\n" corner mode "setup WNS" "setup TNS" \
    "hold WNS" "hold TNS" slew cap minutes "peak GB" result
  for session in $sessions; do
    corner=${session%:*}
    mode=${session#*:}
    name=${corner}_${mode}
    status=$(cat "$output/$name.rc" 2>/dev/null || echo missing)
    read -r seconds memory < <(tail -1 "$output/$name.time" 2>/dev/null | grep -E '^[0-9.]+ [0-9]+$' || echo "0 0")
    figures=$(grep -m1 '^RESULT ' "$output/$name.log" | cut -d' ' -f4-)
    [[ -n $figures ]] || figures="- - - - - -"
    if [[ $status == 0 ]] && grep -q "^PASS $corner $mode$" "$output/$name.log"; then
      result=PASS
    elif [[ $status == 124 ]]; then
      result="FAIL time-out after $limit s"
    else
      message=$(grep -m1 -E '^(FAIL|Error)' "$output/$name.log" | sed 's/^FAIL //')
      result="FAIL ${message:-exit status $status}"
    fi
    [[ $result == PASS ]] || verdict=FAIL
    printf "%-8s %-6s %10s %12s %10s %12s %6s %6s %8.1f %8.1f  %s\n" "$corner" "$mode" $figures \
      "$(echo "$seconds / 60" | bc -l)" "$(echo "$memory / 1048576" | bc -l)" "$result"
  done
  echo
  echo "WNS is the worst slack and TNS the sum of negative slacks, both in ps. Slew and cap count violating pins."
  echo "$verdict"
} | tee "$output/summary.txt"

[[ $(tail -1 "$output/summary.txt") == PASS ]]
