#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
models=$root/model/murphi
out=${MODEL_OUT:-$root/build/model}
threads=4
limit=300

for tool in rumur gcc timeout; do
  if ! command -v $tool >/dev/null; then
    echo "run_models: $tool not found" >&2
    exit 1
  fi
done
mkdir -p "$out"

# Translates, compiles and runs one model, and fails unless it ends without error.
check() {
  local name=$1 source=$2
  rumur --threads $threads --output "$out/$name.c" "$source" || { echo "run_models: $name: rumur failed" >&2; exit 1; }
  gcc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread || { echo "run_models: $name: gcc failed" >&2; exit 1; }

  local start=$SECONDS status=0
  timeout $limit "$out/$name" >"$out/$name.log" 2>&1 || status=$?
  if [ $status -eq 124 ]; then
    echo "run_models: $name: no result within $limit s" >&2
    exit 1
  fi
  if [ $status -ne 0 ] || ! grep -q "No error found" "$out/$name.log"; then
    grep -A2 "error trace for" "$out/$name.log" >&2
    echo "run_models: $name: FAILED, trace in $out/$name.log" >&2
    exit 1
  fi
  echo "$name: $(grep -m1 ' states, ' "$out/$name.log" | sed -e 's/^[[:space:]]*//' -e 's/\.$//'), wall $((SECONDS - start)) s"
}

# MESSAGE PROTOCOL, ONE CORRUPTED FRAME
check messages_faults "$models/dl_messages.m"

# MESSAGE PROTOCOL, ONE RESET AT ANY TIME
# Sequence numbers wrap in this run, which has no corruption.
sed -e 's/^  ERRORS : 1; /  ERRORS : 0; /' \
    -e 's/^  RESETS : 0; /  RESETS : 1; /' \
    -e 's/^  FRAMES_TC0 : 3; /  FRAMES_TC0 : 5; /' \
    "$models/dl_messages.m" >"$out/dl_messages_restart.m"
check messages_restart "$out/dl_messages_restart.m"

# FRAME CHOICE PIPELINE
check frame_choice "$models/dl_frame_choice.m"

echo "run_models: all models passed"
