# ============================================================================
# ir.tcl    Static IR drop estimate of the placed partition
# ============================================================================

source flow/common/open.tcl

set build_dir    $::env(PART_BUILD)
set out_dir      $build_dir/ir
file mkdir $out_dir

read_db $build_dir/place/trf_part.odb
source flow/common/settings.tcl
read_sdc constraints/trf_part_func.sdc
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# No workload activity exists at placement, so every input and register
# output is taken to toggle in 20% of the cycles
set_power_activity -global -activity 0.2

# Each macro counts 1.5 mW at full activity, as the specification states.
# Its Liberty view carries no power.
set block        [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power 1.5e-3
  }
}

utl::teeFileBegin $out_dir/power.rpt
report_power
utl::teeFileEnd

# ----------------------------------------------------------------------------
# Drop
# ----------------------------------------------------------------------------

# The top lands on the M6 straps, which are the partition's supply pins
set supply       [dict get {SS 0.63 TT 0.70 FF 0.77} $corner]
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  utl::teeFileBegin $out_dir/$net.rpt
  analyze_power_grid -net $net -source_type FULL \
    -voltage_file $out_dir/$net.voltage.csv
  utl::teeFileEnd
}
