#!/usr/bin/env bash
set -uo pipefail

fail() {
  echo "RESET XCHECK FAIL: $*"
  exit 1
}

repo=$(cd "$(dirname "$0")/.." && pwd)
cases="$repo/tests/cases"
root=$(cd "${1:-$repo}" && pwd) || fail "no project at ${1:-}"   # another checkout or a copy may be given
out=${RESET_XCHECK_OUT:-$root/build/reset_xcheck}
mkdir -p "$out" || fail "cannot create $out"

command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp >/dev/null || fail "vvp not found"

# FILE LIST
# The testbench goes first, so its timescale covers the RTL, which has none.
rtl_files=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json") \
  || fail "cannot read the file list of $root/design.json"
# The integrity bench's macro model writes package variables, which Icarus cannot compile, so
# that copy may name the base's model instead.
model=${RESET_XCHECK_MODEL:-$root/tb/models/fakeregfile_128x64.sv}
sources=("$cases/reset_xcheck_tb.sv" "$cases/ICGx1_ASAP7_75t_L.v" "$model")
while read -r file; do
  sources+=("$root/$file")
done <<< "$rtl_files"

# COMPILE
iverilog -V 2>&1 | head -n 1
iverilog -g2012 -s reset_xcheck_tb -o "$out/reset_xcheck.vvp" "${sources[@]}" > "$out/compile.log" 2>&1
status=$?
cat "$out/compile.log"
[ $status -eq 0 ] || fail "iverilog could not compile the design (exit $status)"

# SIMULATE
timeout 300 vvp -n "$out/reset_xcheck.vvp" > "$out/sim.log" 2>&1
status=$?
cat "$out/sim.log"
[ $status -eq 0 ] || fail "vvp stopped with exit $status"

summary=$(grep '^RESET XCHECK DONE' "$out/sim.log") || fail "the simulation did not complete"
unknowns=${summary##*unknown=}
[ "$unknowns" = "0" ] || fail "$unknowns unknown control output samples after reset"

echo "RESET XCHECK PASS: ${summary#RESET XCHECK DONE }"
