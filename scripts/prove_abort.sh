#!/usr/bin/env bash
set -uo pipefail

usage() {
  echo "usage: $0 [--bad]" >&2
  exit 2
}

# Exit 1 is kept for a property shown false. Anything that gives no verdict exits 2.
error() {
  echo "PROVE ABORT ERROR: $*"
  exit 2
}

repo=$(cd "$(dirname "$0")/.." && pwd)

# ARGUMENTS
# The bad case adds a property that is false, from tests/cases.
task=proof
case $# in
  0) ;;
  1) [ "$1" = --bad ] || usage; task=sof ;;
  *) usage ;;
esac

for tool in sby yosys yosys-smtbmc yices-smt2 timeout; do
  command -v $tool >/dev/null || error "$tool not found"
done

out=${PROVE_ABORT_OUT:-$repo/build/prove_abort}
mkdir -p "$out" || error "cannot create $out"
out=$(cd "$out" && pwd)
work=$out/$task
log=$out/$task.log

# PROOF
# The sby file names its sources from the top of the checkout. It stops the engines itself at
# 300 s, and the outer limit covers a hang outside them.
yosys -V
cd "$repo" || error "cannot enter $repo"
timeout 330 sby -f -d "$work" scripts/prove_abort.sby $task > "$log" 2>&1
status=$?
grep -E 'Assert failed|Temporal induction|summary|DONE' "$log"
case $status in
  124|8) error "time-out, no verdict (see $log)" ;;
  4) error "the induction did not close, no verdict (see $log)" ;;
esac

# PROPERTIES IN THE MODEL
# A property file that elaborates to no assertion would let the proof pass on nothing.
model=$work/model/design_prep.il
[ -f "$model" ] || error "no model was built (see $log)"
files=(prove_abort.sv)
[ $task = sof ] && files+=(prove_abort_sof.sv)
for file in "${files[@]}"; do
  count=$(awk -v file="$file" '
    /attribute \\src / { source = $3 }
    /^ *cell \$assert / { if (index(source, "\"" file ":") || index(source, "|" file ":")) total++ }
    END { print total + 0 }' "$model")
  echo "$file: $count assertions in the model"
  [ "$count" -gt 0 ] || error "$file gives no assertion in the model"
done

# VERDICT
case $status in
  0)
    grep -q 'successful proof by k-induction' "$log" || error "sby passed without a closed induction (see $log)"
    echo "PROVE ABORT PASS: the properties hold by k-induction"
    exit 0
    ;;
  2)
    grep -q 'Assert failed' "$log" || error "sby failed without a failing assertion (see $log)"
    echo "PROVE ABORT FAIL: a property is false, trace in $work/engine_0/trace.vcd"
    exit 1
    ;;
  *)
    error "sby gave no verdict (exit $status, see $log)"
    ;;
esac
