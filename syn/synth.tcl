# ============================================================================
# synth.tcl    Yosys synthesis of one level to ASAP7
# ============================================================================

yosys -import
source flow/common/platform.tcl

set top          $::env(LEVEL)
set out_dir      $::env(OUT_DIR)
set rtl_files    $::env(SYNTH_FILES)
set black_boxes  $::env(SYNTH_BLACKBOXES)
set period_ps    $::env(CLOCK_PS)
set slow_libs    [corner_libs SS]
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

read_liberty -overwrite -setattr liberty_cell -lib {*}$slow_libs {*}$macro_libs

set threads      [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 6}]
set slang_args   [list --top $top --ignore-assertions --threads $threads]
foreach name $black_boxes {
  lappend slang_args --blackboxed-module $name
}
read_slang {*}$slang_args {*}$rtl_files

# Flops have no initial value in silicon
setattr -unset init

hierarchy -check -top $top

# Register arrays are mapped to flops here, one word at a time, with no
# read register moved into a port and no words joined. The flops then keep
# the RTL's names (u_rename.count_q[5][0]), by which sign-off pairs them
# with the RTL.
memory -nordff -nowiden

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

# The stock ABC pass inside synth is skipped. The delay-driven pass below
# maps the whole netlist against the slow corner instead.
synth -flatten -top $top -noabc
opt -purge

# Registers take the names of the wires they drive, which the floorplan and
# the scan checks look up
yosys rename -wire -suffix _reg {t:$_*DFF*}

# ----------------------------------------------------------------------------
# Flops
# ----------------------------------------------------------------------------

set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}

# Flops come from the first flavour alone, so that every flop has an SDFH twin
set flop_lib [lsearch -inline -glob $slow_libs *SEQ_*]
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# ----------------------------------------------------------------------------
# Logic mapping
# ----------------------------------------------------------------------------

setundef -zero

set constraint_file $out_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell $buffer_cell"
# Four BUFx2 inputs as the load, the platform's figure for ABC
puts $handle "set_load 3.898"
close $handle

set lib_args {}
foreach lib $slow_libs {
  lappend lib_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script \
  {*}$lib_args {*}$dont_use_args -constr $constraint_file -D $period_ps

splitnets
opt_clean -purge

# ----------------------------------------------------------------------------
# Ties, buffers and checks
# ----------------------------------------------------------------------------

hilomap -singleton -hicell {*}$tie_hi_cell H -locell {*}$tie_lo_cell L
insbuf -buf {*}$buffer_cell A Y

tee -o $out_dir/check.rpt check
check -assert -mapped
tee -o $out_dir/stat.rpt stat {*}$lib_args -liberty [lindex $macro_libs 0]

set handle [open $out_dir/stat.rpt]
regexp {(\d+)\s+\S+\s+cells\n} [read $handle] -> cell_count
close $handle
set handle [open $out_dir/cells.txt w]
puts $handle $cell_count
close $handle
puts "synth: $top has $cell_count cells"

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------

write_verilog -noattr -noexpr -nohex -nodec $out_dir/$top.v
