#!/usr/bin/env bash
# usage: tb/probe/probe.sh NAME [--out DIR] [--replace RTL_FILE=COPY]... [+plusarg]...
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

name=${1:?probe name}
shift
verdict=$(echo "$name" | tr a-z A-Z)
out=build/$name/run
replacements=()
plusargs=()
while [ $# -gt 0 ]; do
  case "$1" in
    --out) out=$2; shift 2 ;;
    --replace) replacements+=("$2"); shift 2 ;;
    +*) plusargs+=("$1"); shift ;;
    *) echo "$name: unknown argument $1" >&2; exit 2 ;;
  esac
done

fail() {
  echo "$verdict FAIL: $*"
  exit 1
}

for tool in verilator make "${PYTHON:-python3}"; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

rm -rf "$out"
mkdir -p "$out"

# file list of the top, with any replacements swapped in
mapfile -t files < <("${PYTHON:-python3}" -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
[ ${#files[@]} -gt 0 ] || fail "no RTL files in design.json"
for pair in "${replacements[@]}"; do
  original=${pair%%=*}
  copy=${pair#*=}
  [ -f "$copy" ] || fail "replacement $copy not found"
  found=0
  for i in "${!files[@]}"; do
    if [ "${files[$i]}" = "$original" ]; then
      files[$i]=$copy
      found=1
    fi
  done
  [ $found -eq 1 ] || fail "$original is not in the file list"
  echo "$name: $copy stands in for $original"
done

probe=tb/probe
for file in "${files[@]}" views/*.v tb/cobia_tb.sv "$probe/$name.sv" "$probe/icg_cell.sv"; do
  [ -f "$file" ] || fail "$file not found"
done

# build with the probe as a second top beside the bench
if ! timeout 600 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP \
    -j 3 --output-split 20000 --MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" --Mdir "$out/obj" -o "$name" \
    "$probe/icg_cell.sv" views/*.v "${files[@]}" tb/cobia_tb.sv "$probe/$name.sv" > "$out/build.log" 2>&1; then
  tail -40 "$out/build.log"
  fail "verilator did not build the probe, see $out/build.log"
fi

# simulate
status=0
timeout "${PROBE_SECONDS:-300}" "$out/obj/$name" "${plusargs[@]}" +period_ns=0.941 > "$out/sim.log" 2>&1 \
  || status=$?
grep "^$name: \|^$verdict \|^BENCH " "$out/sim.log" || true
[ $status -eq 0 ] || fail "the simulation ended with status $status, see $out/sim.log"
grep -q "^$verdict FAIL" "$out/sim.log" && exit 1
[ "$(grep -c "^$verdict PASS" "$out/sim.log")" -eq 1 ] || fail "no PASS line in $out/sim.log"
exit 0
