# ============================================================================
# droute.tcl    Detailed route and fill of the top
# ============================================================================

set out_dir      $::env(TOP_BUILD)/droute
file mkdir $out_dir
set stage_input  $::env(TOP_BUILD)/groute/trf_top.odb
source flow/trf_top/corners.tcl
source flow/common/procs.tcl
source flow/common/settings.tcl
read_guides $::env(TOP_BUILD)/groute/trf_top.guide

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# The eco stages route every net again from the repaired placement, so this
# route only has to give them an extraction, and it stops after 11 passes,
# before the router's first stubborn-tile pass. In run T20 the violations
# stood at 87 from the eighth pass on, and that pass outgrew the machine's
# 47 GB on 12 threads.
detailed_route \
  -droute_end_iter 11 \
  -output_drc $out_dir/drc.rpt \
  -output_maze $out_dir/maze.log \
  -drc_report_iter_step 10 \
  -verbose 1

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Fill and decap cells close every row gap, so that the wells run through
# from tap to tap. The taps stay where they are. Each flavour needs its
# own fill beside its cells (DPL-0050 otherwise).
set fill_cells   {}
foreach vt $vt_list {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
check_placement -verbose

global_connect
if {[check_supply_pins]} {
  error "droute: supply pins left unconnected"
}

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------

# Written before any extraction, which drops the router's patches
write_db  $out_dir/trf_top.odb

set violations   0
if {[file exists $out_dir/drc.rpt]} {
  set handle     [open $out_dir/drc.rpt]
  set violations [llength [regexp -all -inline -line {^violation type} [read $handle]]]
  close $handle
}
puts "droute: routed database written, $violations router violations left"
