# ============================================================================
# cts.tcl    Top clock trees and repair at two corners
# ============================================================================

set out_dir      $::env(TOP_BUILD)/cts
file mkdir $out_dir
set stage_input  $::env(TOP_BUILD)/scan_stitch/trf_top.odb
source flow/trf_top/corners.tcl
source flow/common/procs.tcl
source flow/common/scan_order.tcl
source flow/common/hold_repair.tcl
source flow/common/settings.tcl
read_sdc $::env(TOP_SDC)

set block        [ord::get_db_block]

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------

# The partitions' clk pins leave the clk net before the tree is built, so
# that the tree builder balances only the top's own registers and gates.
# The partitions get a trunk of their own below. The builder balances the
# levels under the row clock gates against the free registers, which left
# the gated flops within 10 ps of the others and their gates' enables
# with 90 to 330 ps to repair in place of 200 to 680 ps (run T13). Its
# dummy loads are off, because its cell (CKINVDCx20) has no physical view
# in the LVT library (CTS-0118). sensor_clk gets a small tree of its own.
set partitions   {u_part0 u_part1 u_part2 u_part3}
set clk_net      [$block findNet clk]
foreach part $partitions {
  [[$block findInst $part] findITerm clk] disconnect
}

set_wire_rc -clock -layer M5
set tree_buffers [list BUFx4_ASAP7_75t_$primary_vt BUFx8_ASAP7_75t_$primary_vt BUFx12_ASAP7_75t_$primary_vt]
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_$primary_vt \
  -buf_list $tree_buffers \
  -sink_clustering_enable \
  -dont_use_dummy_load \
  -balance_levels \
  -repair_clock_nets

# ----------------------------------------------------------------------------
# Partition trunk
# ----------------------------------------------------------------------------

# The four clk pins sit on the partitions' north edge, symmetric about the
# spine: u_part1 and u_part2 20 um from its middle, u_part0 and u_part3
# 180 um. A trunk of BUFx12 every 110 um runs from the west-edge port along
# the row above the partitions to the middle of the spine, which drives an
# H of two branch buffers, each 90 um out and 70 and 90 um from its two
# pins. Every stage is under 115 um of M5 estimate.
set dbu          [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_$primary_vt]
set clock_cells  {}

proc clock_buffer {name master x y input} {
  global block dbu clock_cells
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  lappend clock_cells $inst
  return $output
}

set trunk        $clk_net
set stage        0
foreach x {2.0 112.0 224.0 336.0} {
  set trunk [clock_buffer clk_part_trunk_$stage $trunk_master $x 100.0 $trunk]
  incr stage
}
set west         [clock_buffer clk_part_branch_w $trunk_master 246.0 99.0 $trunk]
set east         [clock_buffer clk_part_branch_e $trunk_master 426.0 99.0 $trunk]

# Each clk pin gets a BUFx12 of its own 1.5 um above the partition's north
# edge. The views take the partition's insertion from a pin driven so, and
# in release 1.0 the eco stage added these buffers after the route (run
# T21), which moved the partitions' arrival against the balanced tree.
dict for {part branch} [dict create u_part0 $west u_part1 $west u_part2 $east u_part3 $east] {
  set pin     [[$block findInst $part] findITerm clk]
  set box     [$pin getBBox]
  set outline [[$block findInst $part] getBBox]
  set x       [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu - 1.0}]
  set y       [expr {([$outline yMax] + 1500) / double($dbu)}]
  $pin connect [clock_buffer clk_part_pin_[string range $part 2 end] $trunk_master $x $y $branch]
}

# ----------------------------------------------------------------------------
# Delays at the root
# ----------------------------------------------------------------------------

source flow/trf_top/clock_groups.tcl
set_propagated_clock [all_clocks]
lappend clock_cells {*}[balance_groups cts {estimate_parasitics -placement}]
estimate_parasitics -placement
retap_port_registers cts 25.0 60.0

# The chains were stitched by location before the tree existed, and links
# between leaves of the tree took 3,764 hold buffers in release 1.0
# (runs/r11_hold_classes.rst). Each chain now goes leaf by leaf, latest first.
reorder_scan_chains cts
detailed_placement

write_db $out_dir/tree.odb

# Mean, least and greatest arrival of the top's registers, those behind a
# clock gate apart, and the partitions' flops
proc arrival_report {label} {
  global corners partitions inside gated_flops
  lassign [::clock_arrival::measure clk] name pins means
  foreach corner $corners {
    set groups [dict create free {} gated {}]
    dict for {pin times} $pins {
      set inst  [[sta::sta_to_db_inst [$pin instance]] getName]
      set group [expr {[dict exists $gated_flops $inst] ? "gated" : "free"}]
      dict lappend groups $group [sta::time_sta_ui [dict get $times $corner]]
    }
    dict for {group values} $groups {
      if {[llength $values] == 0} continue
      puts [format "cts: %s, %s top registers at %s: %d, mean %.1f, %.1f to %.1f ps" $label $group $corner \
        [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
    puts [format "cts: %s, mean top register arrival %.1f ps at %s" $label [mean_clock_arrival clk $corner] $corner]
    foreach part $partitions {
      puts [format "cts: %s, %s clk pin %.1f ps, flops %.1f ps at %s" $label $part \
        [pin_arrival $part/clk $corner] \
        [expr {[pin_arrival $part/clk $corner] + [dict get $inside $corner]}] $corner]
    }
  }
}
arrival_report "tree built"
report_clock_latency -include_internal_latency -scenes SS
if {[info exists ::env(CTS_TREE_ONLY)]} {
  exit
}

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# The port budgets now count from the top flops' mean arrival
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
puts [format "cts: before repair setup %.1f ps, tns %.1f ps, hold %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_checks -path_delay max -group_path_count 30 -format end -digits 1 \
  > $out_dir/setup_before_repair.rpt
report_checks -path_delay min -group_path_count 30 -format end -digits 1 \
  > $out_dir/hold_before_repair.rpt

# ----------------------------------------------------------------------------
# Repair at SS and FF
# ----------------------------------------------------------------------------

# As in placement, the session holds slews to 150 ps and cuts wires at
# 100 um, because the partition views give their pins no slew limit.
# scan_en and test_mode are left free, so that the scan links get hold
# buffers as well as the functional paths.
set_max_transition 150 [current_design]
unset_case_analysis [get_ports {scan_en test_mode}]

repair_design -max_wire_length 100

# Setup is repaired ahead of hold. In run T11 this stalled on the load
# gates' enables, whose clock led the gated flops by 140 to 220 ps.
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
puts [format "cts: after setup repair %.1f ps, tns %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

# A hold miss left over at the buffer limit is reported rather than fatal
# (run T11 stopped there at 13,400 buffers on a deeper tree).
if {[catch {repair_hold -hold_margin 5 -setup_margin 5 -max_buffer_percent 30} message]} {
  puts "cts: hold repair stopped: $message"
}
set_case_analysis 0 [get_ports {scan_en test_mode}]

# With the spare store rows (review finding DR-27), the south strip held no
# site near 441 cells, 320 of them hold buffers (DPL-0036); the eco stage
# meets the same with a wider search
if {[catch {detailed_placement} message]} {
  puts "cts: legalisation stopped ($message), again with a wider search"
  detailed_placement -max_displacement {3000 400}
}
optimize_mirroring
check_placement -verbose
global_connect
if {[check_supply_pins]} {
  error "cts: supply pins left unconnected"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
arrival_report "after repair"

utl::teeFileBegin $out_dir/clock.rpt
foreach corner $corners {
  report_clock_skew -setup -scenes $corner
  report_clock_skew -hold -scenes $corner
}
utl::teeFileEnd

utl::teeFileBegin $out_dir/wns.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
foreach corner $corners {
  report_checks -path_delay min_max -scenes $corner -format end -group_path_count 1 -digits 1
}
utl::teeFileEnd
puts [format "cts: setup %.1f ps, tns %.1f ps, hold %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
  -digits 1 > $out_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out_dir/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt

write_db $out_dir/trf_top.odb
