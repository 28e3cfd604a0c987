# ============================================================================
# unit_syn.tcl    Unit synthesis of one control module at SS
# ============================================================================

yosys -import

set top    $::env(UNIT_TOP)
set out    $::env(UNIT_OUT)
set libdir $::env(UNIT_LIBDIR)

read_slang rtl/trf_pkg.sv rtl/${top}.sv --top $top
hierarchy -check -top $top
synth -top $top -flatten
opt_clean -purge
yosys rename -wire

# Map to RVT SS, flops first
set libs {}
foreach group {SIMPLE INVBUF AO OA} {
  lappend libs -liberty $libdir/$group.lib
}
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7*} {
  lappend dont_use -dont_use $pattern
}

dfflibmap -liberty $libdir/seq.lib {*}$dont_use -dont_use DFFHQx* -dont_use SDF* -dont_use ICG*
abc -D 1111 -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$libs {*}$dont_use
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
opt_clean

tee -o $out/${top}_stat.txt stat {*}$libs -liberty $libdir/seq.lib
write_verilog -noattr $out/${top}.v
