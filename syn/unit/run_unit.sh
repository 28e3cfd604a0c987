#!/usr/bin/env bash
# ============================================================================
# run_unit.sh    Synthesize and time one control module alone
# ============================================================================
set -euo pipefail

top=${1:?module name}
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/unit/$top
libdir=$root/build/unit/lib
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$out" "$libdir"

# Run-time uncompressed copies of the RVT SS libraries
cp "$nldm/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" "$libdir/seq.lib"
for group in INVBUF_RVT_SS_nldm_220122 AO_RVT_SS_nldm_211120 OA_RVT_SS_nldm_211120 SIMPLE_RVT_SS_nldm_211120; do
  gunzip -c "$nldm/asap7sc7p5t_$group.lib.gz" > "$libdir/${group%%_*}.lib"
done

cd "$root"
UNIT_TOP=$top UNIT_OUT=$out UNIT_LIBDIR=$libdir \
  yosys -q -l "$out/yosys.log" -c syn/unit/unit_syn.tcl
UNIT_TOP=$top UNIT_OUT=$out UNIT_LIBDIR=$libdir \
  openroad -no_init -no_splash -exit syn/unit/unit_sta.tcl > "$out/sta.log" 2>&1
grep -E "Chip area|cells$" "$out/${top}_stat.txt" | head -3
cat "$out/${top}_wns.txt"
grep "^instances" "$out/sta.log"
