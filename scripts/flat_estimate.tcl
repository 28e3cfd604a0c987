# ============================================================================
# flat_estimate.tcl    Netlist and estimated parasitics of one placed level
# ============================================================================

# Run as: FLAT_DB=build/trf_part/place/trf_part.odb FLAT_OUT=build/flat_timing/estimate \
#           openroad -no_splash -exit scripts/flat_estimate.tcl

source flow/common/platform.tcl

foreach name {FLAT_DB FLAT_OUT} {
  if {![info exists ::env($name)]} {
    puts "flat_estimate: FAIL, $name is not set"
    exit 1
  }
}
if {![file isfile $::env(FLAT_DB)]} {
  puts "flat_estimate: FAIL, no database $::env(FLAT_DB)"
  exit 1
}
file mkdir $::env(FLAT_OUT)

# ----------------------------------------------------------------------------
# Database and the kit's slow views
# ----------------------------------------------------------------------------

read_db $::env(FLAT_DB)
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [corner_libs SS] $macro_libs] {
  read_liberty $lib
}
source $platform_dir/setRC.tcl

set block        [ord::get_db_block]
set design       [$block getName]

# ----------------------------------------------------------------------------
# Netlist without physical cells
# ----------------------------------------------------------------------------

# Taps and fill have no signal pin and no timing view, so they stay out of
# the netlist that the flat session links.
set physical     {}
set masters      {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    lappend physical $name
  }
}
write_verilog -remove_cells $physical $::env(FLAT_OUT)/$design.v

# ----------------------------------------------------------------------------
# Parasitics from placement
# ----------------------------------------------------------------------------

# The wire model of the flow's settings holds at every corner, so one file
# serves SS, TT and FF.
estimate_parasitics -placement -spef_file $::env(FLAT_OUT)/$design.spef
puts "flat_estimate: $design netlist and placement parasitics written to $::env(FLAT_OUT)"
