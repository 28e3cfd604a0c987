# ============================================================================
# ci.tcl    Partition checks and global placement for CI
# ============================================================================

source flow/common/open.tcl
source flow/common/procs.tcl

set build_dir    $::env(PART_BUILD)
set out_dir      $build_dir/ci
file mkdir $out_dir

set mode         [expr {[info exists ::env(CI_MODE)] ? $::env(CI_MODE) : "func"}]
set database     [expr {[info exists ::env(CI_DB)] ? $::env(CI_DB) : "$build_dir/pdn/trf_part.odb"}]
set sdc_file     [expr {[info exists ::env(CI_SDC)] ? $::env(CI_SDC) : "constraints/trf_part_$mode.sdc"}]

read_db $database
source flow/common/settings.tcl

# ----------------------------------------------------------------------------
# Constraints of the mode
# ----------------------------------------------------------------------------

# In shift, OpenSTA passes no edge through a clock gate whose SE is held at
# 1, so the gated registers read as unconstrained. That mode is held to its
# names here, and sign-off times it in full.
set faults 0
incr faults [read_sdc_strict $sdc_file]
if {$mode eq "func"} {
  incr faults [check_constrained]
}
incr faults [check_macros]

if {$faults} {
  puts "ci: $mode FAIL, $faults faults"
  exit 1
}
if {$mode ne "func"} {
  puts "ci: $mode PASS"
  exit 0
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density 0.60
detailed_placement
if {[catch {check_placement -verbose} message]} {
  puts "FAIL check_placement: $message"
  incr faults
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

global_connect
incr faults [check_supply_pins]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "FAIL check_power_grid $net: $message"
    incr faults
  }
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

estimate_parasitics -placement
puts [format "ci: worst slack %.1f ps, tns %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

# A failing run writes nothing, so that make runs it again
if {$faults} {
  puts "ci: $mode FAIL, $faults faults"
  exit 1
}
write_db $out_dir/trf_part.odb
write_def $out_dir/trf_part.def
puts "ci: $mode PASS"
