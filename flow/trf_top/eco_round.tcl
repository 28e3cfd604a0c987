# ============================================================================
# eco_round.tcl    Source, tag and folders of one eco round of the top
# ============================================================================

# The top takes one eco round and a threshold swap. The round repairs the
# detailed route's database (droute) into route1/, and the swap stage
# (eco_vt.tcl) mends route1/'s last misses into final/. ECO_ROUNDS=2 adds
# a second round, which repairs route1/ into route2/ for the swap stage.
# A round's new cells and renamed nets carry its tag, so that no name
# repeats. ECO_SOURCE and ECO_TAG name another source and tag for a round
# run by hand.
set eco_round    [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
switch -- $eco_round {
  1 {
    set eco_source "$::env(TOP_BUILD)/droute/trf_top.odb"
    set eco_tag    ""
    set eco_stage  eco
    set eco_result route1
  }
  2 {
    set eco_source "$::env(TOP_BUILD)/route1/trf_top.odb"
    set eco_tag    _r2
    set eco_stage  eco2
    set eco_result route2
  }
  3 {
    set eco_source "$::env(TOP_BUILD)/route[expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 1}]/trf_top.odb"
    set eco_tag    _vt
    set eco_stage  vt
    set eco_result final
  }
  default {
    error "eco_round: no eco round $eco_round"
  }
}
if {[info exists ::env(ECO_SOURCE)]} {
  set eco_source $::env(ECO_SOURCE)
}
if {[info exists ::env(ECO_TAG)]} {
  set eco_tag    $::env(ECO_TAG)
}
set eco_extract_dir $::env(TOP_BUILD)/${eco_stage}_extract
set eco_dir         $::env(TOP_BUILD)/$eco_stage
set eco_route_dir   $::env(TOP_BUILD)/${eco_stage}_route
set eco_result_dir  $::env(TOP_BUILD)/$eco_result
