# ============================================================================
# hold_repair.tcl    Hold repair with the kit's delay cells
# ============================================================================

# The platform's dont-use list bars every *xp* cell, and with it the hold
# buffers HB1xp67 to HB4xp67. HB4xp67 gives about 34 ps at FF for 1.4 times
# the area of BUFx2 (13 ps), so the repair frees them while it runs and
# then needs about a third of the cells. The arguments are repair_timing's.
proc repair_hold {args} {
  set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
  if {[llength $delay_cells] == 0} {
    error "repair_hold: no HB*xp67 delay cell in the libraries read"
  }
  unset_dont_use $delay_cells
  set failed [catch {repair_timing -hold {*}$args} message]
  set_dont_use $delay_cells
  if {$failed} {
    error $message
  }
}
