#!/usr/bin/env bash
# usage: scripts/reset_four_state.sh [--out DIR] [--replace RTL_FILE=COPY]... [+plusarg]...
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

out=build/reset_x/run
replacements=()
plusargs=()
while [ $# -gt 0 ]; do
  case "$1" in
    --out) out=$2; shift 2 ;;
    --replace) replacements+=("$2"); shift 2 ;;
    +*) plusargs+=("$1"); shift ;;
    *) echo "reset_four_state: unknown argument $1" >&2; exit 2 ;;
  esac
done

fail() {
  echo "RESET_X FAIL: $*"
  exit 1
}

for tool in iverilog vvp "${PYTHON:-python3}"; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

rm -rf "$out"
mkdir -p "$out/rtl"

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
  echo "reset_four_state: $copy stands in for $original"
done

for file in "${files[@]}" views/*.v; do
  [ -f "$file" ] || fail "$file not found"
done

# compile
bench=scripts/reset_four_state
if ! timeout 300 iverilog -g2012 -s reset_tb -o "$out/reset_tb.vvp" \
    "$bench/reset_tb.sv" "$bench/icg_model.v" views/*.v "${files[@]}" > "$out/compile.log" 2>&1; then
  grep -v 'sorry: constant selects in always_\* processes' "$out/compile.log" | head -40
  fail "iverilog did not compile the design, see $out/compile.log"
fi

# simulate
status=0
timeout "${RESET_X_SECONDS:-120}" vvp -n "$out/reset_tb.vvp" "${plusargs[@]}" > "$out/sim.log" 2>&1 || status=$?
grep '^reset_x: \|^RESET_X ' "$out/sim.log" || true
[ $status -eq 0 ] || fail "vvp ended with status $status, see $out/sim.log"
grep -q '^RESET_X FAIL' "$out/sim.log" && exit 1
[ "$(grep -c '^RESET_X PASS' "$out/sim.log")" -eq 1 ] || fail "no PASS line in $out/sim.log"
exit 0
