# ============================================================================
# ir.tcl    Static drop estimate of the placed top
# ============================================================================

set out_dir $::env(TOP_BUILD)/ir
file mkdir $out_dir
set stage_input $::env(TOP_BUILD)/place/trf_top.odb
source flow/trf_top/open.tcl
source flow/common/settings.tcl
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

set block [ord::get_db_block]

# ============================================================================
# Power
# ============================================================================

# No workload activity exists at placement, so every input and register
# output is taken to toggle in 20% of the cycles.
set_power_activity -global -activity 0.2

# The partition views carry no power. Each copy counts its 16 macros at
# 1.5 mW and 12 mW of logic, the partition's own estimate at this activity.
# The sensor's views carry none either, and none is counted.
set part_power [expr {16 * 1.5e-3 + 12.0e-3}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "trf_part"} {
    set_pdnsim_inst_power -inst [$inst getName] -power $part_power
  }
}

utl::teeFileBegin $out_dir/power.rpt
report_power
utl::teeFileEnd

# ============================================================================
# Drop
# ============================================================================

# The M7 straps are the top's supply pins, and the whole layer is fed.
set supply [dict get {SS 0.63 TT 0.70 FF 0.77} $corner]
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  utl::teeFileBegin $out_dir/$net.rpt
  analyze_power_grid -net $net -source_type FULL -voltage_file $out_dir/$net.voltage.csv
  utl::teeFileEnd
}

# ============================================================================
# Sensor supply pins
# ============================================================================

# Worst drop at the sensor's own supply terminals
foreach net {VDD VSS} {
  set handle [open $out_dir/$net.voltage.csv]
  set worst 0.0
  set nodes 0
  gets $handle
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] inst terminal layer x y voltage
    if {$inst ne "u_sensor"} {
      continue
    }
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    set worst [expr {max($worst, $drop)}]
    incr nodes
  }
  close $handle
  puts [format "ir: %s at the sensor pins, %d nodes, worst drop %.2f mV (%.3f%%)" \
    $net $nodes [expr {1000 * $worst}] [expr {100 * $worst / $supply}]]
}
