# ============================================================================
# cell_count.tcl    Placed cells of one database by kind
# ============================================================================

# Run as: CELL_COUNT_INPUT=build/trf_part/eco/trf_part.odb openroad -no_splash -exit scripts/cell_count.tcl

proc stop {text} {
  puts "cell_count: FAIL, $text"
  exit 1
}

if {![info exists ::env(CELL_COUNT_INPUT)] || ![file isfile $::env(CELL_COUNT_INPUT)]} {
  stop "no input [expr {[info exists ::env(CELL_COUNT_INPUT)] ? $::env(CELL_COUNT_INPUT) : {given}}]"
}
set input        $::env(CELL_COUNT_INPUT)

if {[catch {read_db $input} message]} {
  stop "cannot read $input: $message"
}
set block        [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  stop "$input holds no block"
}

# ============================================================================
# Classes
# ============================================================================

# Each rule is a class, an instance name pattern and a master pattern, and
# the first rule that matches both wins. Buffer classes accept buffers and
# inverters only, so a renamed repair step shows up as an unclassified cell.
# Setup repair may copy a gate to split its loads (clone<n>), which counts
# apart from the synthesized logic.
set rules {
  clock   {^(clkbuf_|clkload[0-9]|delaybuf_|macro_clk_|clk_part_(trunk|branch|pin)_|clk_delay_|clk_sink_eco_|clk_top_eco_)}  {^(BUF|INV|CKINV)}
  hold    {^hold[0-9]+$}                                    {^(BUF|HB)}
  port    {^(input|output)[0-9]+$}                          {^BUF}
  port    {^scan_(in|out)_buffer_[0-9]+$}                   {^BUF}
  repair  {^(wire|load_slew|place|rebuffer|split|max_length)[0-9]+$}  {^BUF}
  clone   {^clone[0-9]+$}                                   {.}
  logic   {^_[0-9]+_(_gate_copy)?$}                         {.}
  logic   {_reg$}                                           {^(SDF|DFF)}
  logic   {u_icg$}                                          {^ICG}
  logic   {.}                                               {^TIE(HI|LO)}
}
set labels {
  logic   "logic and flops"
  clock   "clock buffers, inverters"
  hold    "hold buffers"
  port    "port buffers"
  repair  "other repair buffers"
  clone   "gates cloned by repair"
}

# ============================================================================
# Count
# ============================================================================

set counts       [dict create]
foreach {class label} $labels {
  dict set counts $class 0
}
set apart        [dict create tap 0 fill 0 decap 0 block 0 unplaced 0]
set unknown      {}

foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]

  if {[[$inst getMaster] getType] eq "BLOCK"} {
    dict incr apart block
    continue
  }
  if {[regexp {^TAPCELL} $master]} {
    dict incr apart tap
    continue
  }
  if {[regexp {^FILLER} $master]} {
    dict incr apart fill
    continue
  }
  if {[regexp {^DECAP} $master]} {
    dict incr apart decap
    continue
  }
  if {![$inst isPlaced]} {
    dict incr apart unplaced
    continue
  }

  set found ""
  foreach {class pattern kind} $rules {
    if {[regexp $pattern $name] && [regexp $kind $master]} {
      set found $class
      break
    }
  }
  if {$found eq ""} {
    lappend unknown "$name ($master)"
    continue
  }
  dict incr counts $found
}

# ============================================================================
# Report
# ============================================================================

set total        0
puts "cell_count: [$block getName] in $input"
foreach {class label} $labels {
  set count [dict get $counts $class]
  incr total $count
  puts [format "  %-24s %8d" $label $count]
}
puts [format "  %-24s %8d" "placed cells" $total]
puts [format "  %-24s %8d" "tap cells, left out" [dict get $apart tap]]
puts [format "  %-24s %8d" "fill cells, left out" [dict get $apart fill]]
puts [format "  %-24s %8d" "decap cells, left out" [dict get $apart decap]]
puts [format "  %-24s %8d" "blocks, left out" [dict get $apart block]]
puts [format "  %-24s %8d" "unplaced cells" [dict get $apart unplaced]]

if {[llength $unknown] > 0} {
  foreach cell [lrange $unknown 0 19] {
    puts "cell_count: no class for $cell"
  }
  stop "[llength $unknown] placed cells in no class"
}
if {$total == 0} {
  stop "no placed standard cells in $input"
}
