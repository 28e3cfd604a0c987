# ============================================================================
# pdn.tcl    Top rails, M7 straps and partition and sensor joins
# ============================================================================

set out_dir $::env(TOP_BUILD)/floorplan
set stage_input $out_dir/floorplan.odb
source flow/trf_top/open.tcl

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Top grid
# ============================================================================

# The M7 straps are the top's supply pins, a pair every 5.4 um, which
# keeps the M2 rails short under the row registers at the notch. Static
# analysis enters each macro's current at its centre on every M6 pin
# strip, and an M6 strip carries 1.3 ohm/um, so a partition 1.7 um from
# its nearest strap lost 17 mV (run T14). Over the centre of every
# partition and of the sensor, a comb of four narrow pairs at 0.8 um
# pitch puts a strap of each net within 0.2 um of that point, and the
# regular pairs stop short of the comb on both sides.
set block       [ord::get_db_block]
set core_x0     [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set core_x1     [ord::dbu_to_microns [[$block getCoreArea] xMax]]
set strap_width 0.544
set pair_pitch  5.4
set comb_width  0.288
set comb_pitch  0.8
set comb_pairs  4

set centres {}
foreach name {u_part0 u_part1 u_part2 u_part3 u_sensor} {
  set box [[$block findInst $name] getBBox]
  lappend centres [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins

set start [expr {$core_x0 + 1.0}]
foreach centre [lsort -real $centres] {
  set comb_x0 [expr {$centre - 0.2 - ($comb_pairs / 2) * $comb_pitch - $comb_width / 2}]
  set count   [expr {int(($comb_x0 - 0.3 - $start - $pair_pitch / 2 - $strap_width) / $pair_pitch) + 1}]
  add_pdn_stripe -grid top -layer M7 -width $strap_width -spacing [expr {$pair_pitch / 2 - $strap_width}] \
    -pitch $pair_pitch -offset [expr {$start - $core_x0}] -number_of_straps $count
  add_pdn_stripe -grid top -layer M7 -width $comb_width -spacing [expr {$comb_pitch / 2 - $comb_width}] \
    -pitch $comb_pitch -offset [expr {$comb_x0 - $core_x0}] -number_of_straps $comb_pairs
  set start [expr {$comb_x0 + $comb_pairs * $comb_pitch + 0.3}]
}
set count [expr {int(($core_x1 - 1.0 - $start - $pair_pitch / 2 - $strap_width) / $pair_pitch) + 1}]
add_pdn_stripe -grid top -layer M7 -width $strap_width -spacing [expr {$pair_pitch / 2 - $strap_width}] \
  -pitch $pair_pitch -offset [expr {$start - $core_x0}] -number_of_straps $count

add_pdn_connect -grid top -layers {M1 M2}
# V6 cuts in a wide array stand 34 nm apart by default, closer than the
# 45 nm that the DRC deck wants, so the pitch is set at 80 nm.
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.08 0.08}

# ============================================================================
# Partitions
# ============================================================================

define_pdn_grid -name partitions -voltage_domains CORE -macro -cells trf_part
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.08 0.08}

# ============================================================================
# Sensor
# ============================================================================

define_pdn_grid -name sensor -voltage_domains CORE -macro -cells trf_sensor
add_pdn_connect -grid sensor -layers {M6 M7} -cut_pitch {0.08 0.08}

pdngen

# The combs feed the macros only: their stacks in the top's rows go
source flow/trf_top/comb_stacks.tcl
lassign [remove_comb_stacks $block] comb_straps removed
puts "pdn: $comb_straps comb straps, $removed comb stack shapes removed"
if {$removed == 0} {
  error "pdn: no comb stack found"
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db $out_dir/trf_top.odb
