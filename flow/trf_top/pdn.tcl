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

# The M7 straps are the top's supply pins. A pair every 5.4 um keeps the
# M2 rails short enough for the 1.0% share of the drop under the row
# registers at the notch, and puts both nets over the 12 um sensor.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.0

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

check_power_grid -net VDD
check_power_grid -net VSS

write_db $out_dir/trf_top.odb
