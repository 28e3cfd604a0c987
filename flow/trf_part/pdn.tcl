# ============================================================================
# pdn.tcl    Partition power grid, M1 to M6
# ============================================================================

source flow/common/open.tcl
source flow/common/procs.tcl

set build_dir    $::env(PART_BUILD)
set out_dir      $build_dir/pdn
file mkdir $out_dir

read_db $build_dir/floorplan/trf_part.odb
source flow/common/settings.tcl

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Rails on M1 and M2, M5 straps across everything, M6 straps as the block's
# own supply pins for the top grid to land on
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe  -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe  -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe  -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 2.700 -offset 0.300
add_pdn_stripe  -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Register files
# ----------------------------------------------------------------------------

# The macros' supply pins are M4 bars across their full width. Each macro
# draws 1.5 mW, so it gets M5 straps of its own at 2.16 um pitch, tied down
# to the bars and up to the M6 straps.
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells fakeregfile_64x64 -orient {R0 MY} -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe  -grid macros -layer M5 -width 0.120 -spacing 0.072 -pitch 2.160 -offset 0.300
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Checks and save
# ----------------------------------------------------------------------------

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
write_db $out_dir/trf_part.odb
