#!/usr/bin/env bash
# Reads each hand-off SDC in a plain OpenSTA session on the hand-off netlist.
set -uo pipefail

fail() {
  echo "HANDOFF SDC FAIL: $*"
  exit 1
}

[ $# -ge 2 ] || fail "usage: check_handoff_sdc.sh VIEW_DIR NAME [SDC ...]"
dir=$1
name=$2
shift 2
command -v sta >/dev/null || fail "sta not found"

# One file per mode and corner unless named
if [ $# -gt 0 ]; then
  sdcs=("$@")
else
  sdcs=()
  for mode in func shift; do
    for corner in SS TT FF; do
      sdcs+=("$dir/${name}_${mode}_$corner.sdc")
    done
  done
fi

status=0
for sdc in "${sdcs[@]}"; do
  [ -f "$sdc" ] || fail "no SDC at $sdc"
  # Only SDC commands: a sourced file or a procedure of the flow would need its installation
  if grep -n -E '^\s*(source|package|proc)\b|at_mean_arrival|::' "$sdc" | head -3 | grep .; then
    echo "FAIL  $sdc: needs more than SDC commands"
    status=1
    continue
  fi

  corner=$(basename "$sdc" .sdc)
  corner=${corner##*_}
  libs=$dir/logs/libs_$corner.txt
  [ -s "$libs" ] || fail "no library list at $libs"
  [ -f "$dir/$name.v" ] || fail "no netlist at $dir/$name.v"

  log=$dir/logs/handoff_$(basename "$sdc" .sdc).log
  {
    while read -r lib; do echo "read_liberty $lib"; done < "$libs"
    echo "read_verilog $dir/$name.v"
    echo "link_design winkle_dl"
    echo "puts \"HANDOFF SDC START\""
    echo "read_sdc $sdc"
    echo "report_checks -path_delay max -group_path_count 1 -format end"
    echo "puts \"HANDOFF SDC READ [llength [all_clocks]] clocks\""
  } > "$log.tcl"
  sta -no_init -exit "$log.tcl" > "$log" 2>&1
  # The kit's Liberty warns before the marker; nothing may after it
  if sed -n '/^HANDOFF SDC START/,$p' "$log" | grep -q -E '^(Error|Warning)' || ! grep -q '^HANDOFF SDC READ [1-9]' "$log"; then
    echo "FAIL  $sdc: see $log"
    sed -n '/^HANDOFF SDC START/,$p' "$log" | grep -m3 -E '^(Error|Warning)'
    status=1
  else
    echo "PASS  $sdc"
  fi
done
exit $status
