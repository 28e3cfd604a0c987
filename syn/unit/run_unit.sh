#!/usr/bin/env bash
# ============================================================================
# run_unit.sh    Synthesize and time one control module alone
# ============================================================================
set -euo pipefail

top=${1:?module name}
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/h1/unit/$top
libdir=$root/build/h1/unit/lib
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$out" "$libdir"

# Run-time uncompressed copies of the RVT SS libraries
cp "$nldm/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" "$libdir/seq.lib"
for group in INVBUF_RVT_SS_nldm_220122 AO_RVT_SS_nldm_211120 OA_RVT_SS_nldm_211120 SIMPLE_RVT_SS_nldm_211120; do
  gunzip -c "$nldm/asap7sc7p5t_$group.lib.gz" > "$libdir/${group%%_*}.lib"
done

cd "$root"
export UNIT_PERIOD=${UNIT_PERIOD:-1111}
UNIT_TOP=$top UNIT_OUT=$out UNIT_LIBDIR=$libdir \
  yosys -q -l "$out/yosys.log" -c syn/unit/unit_syn.tcl
UNIT_TOP=$top UNIT_OUT=$out UNIT_LIBDIR=$libdir \
  openroad -no_init -no_splash -exit syn/unit/unit_sta.tcl > "$out/sta.log" 2>&1
grep -E "cells$" "$out/${top}_stat.txt" | head -1
grep "^instances" "$out/sta.log"
cat "$out/${top}_wns.txt"

# Fail on any setup violation or a missing report
slack=$(awk '/slack \(/ {print $1; exit}' "$out/${top}_worst.txt")
if [ -z "$slack" ]; then
  echo "FAIL $top: no timing report"
  exit 1
fi
echo "worst slack $slack ps"
if awk -v s="$slack" 'BEGIN {exit !(s < 0)}'; then
  echo "FAIL $top: setup violated"
  exit 1
fi
