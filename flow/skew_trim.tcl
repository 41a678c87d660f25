source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/modes.tcl

# SKEW TRIM ON THE ROUTED TREE
# The tree is balanced at CTS on placement estimates (clock_balance.tcl). Routed and extracted, the
# closed database can spread its registers wider: on the layout of commit 1415d3d, 84.4 ps at SS
# against the specification's 80, with the gated branch of lane 1 and the issue unit's data gate
# early (256 to 271 ps) and the far leaves of lane 5 and of the ungated register branch late (up to
# 341 ps) at the ends of long leaf nets. This stage narrows the spread on extracted parasitics by
# threshold flavour alone: a clock buffer or clock gate whose registers all arrive before the mean
# steps one flavour slower (SLVT to LVT, LVT to RVT), one whose registers all arrive after it steps
# one flavour faster. Flavours share footprint and pin shapes, so no cell moves and no wire changes,
# and the routed database stays routed.
#
# Each round takes the earliest and then the latest register, and on the path from the root to it
# the topmost cell whose registers are all on that side of the mean and that has not been tried. The
# step is kept only if the spread over the registers of clk and lite_clk narrows by 0.3 ps or more and
# the worst setup slack at SS stays above its floor (10 ps, or the starting slack if that is less);
# otherwise it goes back and the cell is not tried again. Stepping the top of a branch rather than all
# of it keeps the common path, which the timer's pessimism removal covers, and leaves the divergent
# buffers in their flavour; stepping whole branches cost 5.7 ps of setup inside lane 1 on the layout
# above. The rounds stop once the spread is at or under the target, or when neither side has a cell
# left to try.
#
# One corner (SS, the CORNERS of this session), as in the closure sessions: with both loaded,
# lite_clk gets the slow latency up to its gate at the fast corner too. The skew check measures
# both corners on the final database.
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TRIM_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set corner $::env(CORNERS)
set scene [sta::find_scene $corner]
set target 66.0
set rounds 60

set spef $::env(RESULTS_DIR)/5_5_trim.spef
if {[[$block findNet clk] getWire] eq "NULL"} {
  utl::error FLW 150 "skew trim: the clock net has no wires, the stage takes a routed database"
}

# PARASITICS
# The extraction rewrites the wires of the database that it reads into its own order, so it runs in
# a session of its own that writes only the SPEF, and the trim session reads the closed database
# with its wires as routed.
if {$::env(TRIM_STEP) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  exit
}
proc load_parasitics {} {
  read_spef -corner $::corner $::spef
}
read_mode_sdc func load_parasitics
report_scenes "closed func"

proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} { return $iterm }
  }
  return NULL
}

proc clock_parent {inst} {
  set iterm [clock_input $inst]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return NULL }
  set driver [[$iterm getNet] getFirstOutput]
  return [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
}

proc tree_cell {inst} {
  return [regexp {^(BUF|ICG)} [[$inst getMaster] getName]]
}

# Arrival at every register of clk and lite_clk at this corner, in ps, by instance.
proc register_arrivals {} {
  set times {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      dict set times [[sta::sta_to_db_pin $pin] getInst] [expr {[dict get $corners $::corner] * 1e12}]
    }
  }
  if {![dict size $times]} {
    utl::error FLW 151 "skew trim: no register arrivals found"
  }
  return $times
}

proc spread {times} {
  set values [dict values $times]
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

proc mean {times} {
  set values [dict values $times]
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc worst_setup {} {
  return [expr {[sta::worst_slack_scene $::scene max] * 1e12}]
}

# The earliest and latest register below every tree cell.
proc bounds {times} {
  set ::low {}
  set ::high {}
  dict for {register time} $times {
    set inst [clock_parent $register]
    while {$inst ne "NULL" && [tree_cell $inst]} {
      if {![dict exists $::low $inst] || $time < [dict get $::low $inst]} { dict set ::low $inst $time }
      if {![dict exists $::high $inst] || $time > [dict get $::high $inst]} { dict set ::high $inst $time }
      set inst [clock_parent $inst]
    }
  }
}

# The tree cells above a register, top first, whose registers all lie on one side of the mean.
proc branch_cells {register side mean} {
  set cells {}
  set inst [clock_parent $register]
  while {$inst ne "NULL" && [tree_cell $inst]} {
    if {$side eq "early" && [dict get $::high $inst] >= $mean} break
    if {$side eq "late" && [dict get $::low $inst] <= $mean} break
    set cells [linsert $cells 0 $inst]
    set inst [clock_parent $inst]
  }
  return $cells
}

# One flavour slower (direction 1) or faster (-1), where the kit has it with the same width.
proc step_flavour {inst direction} {
  if {![regexp {^(.+)_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> base flavour]} { return 0 }
  set order {SL L R}
  set index [expr {[lsearch $order $flavour] + $direction}]
  if {[lsearch $order $flavour] < 0 || $index < 0 || $index > 2} { return 0 }
  set master [[ord::get_db] findMaster ${base}_ASAP7_75t_[lindex $order $index]]
  if {$master eq "NULL" || [$master getWidth] != [[$inst getMaster] getWidth]} { return 0 }
  $inst swapMaster $master
  return 1
}

set times [register_arrivals]
set start [spread $times]
set floor [expr {min(10.0, [worst_setup])}]
utl::info FLW 152 [format "skew trim: %d registers spread over %.1f ps at %s, mean %.1f ps, setup %.1f ps, floor %.1f ps" \
  [dict size $times] $start $corner [mean $times] [worst_setup] $floor]
set tried {}
set kept 0
for {set round 1} {$round <= $rounds && [spread $times] > $target} {incr round} {
  bounds $times
  set middle [mean $times]
  set sorted [lsort -real -stride 2 -index 1 $times]
  set stepped 0
  foreach side {early late} direction {1 -1} {
    set register [expr {$side eq "early" ? [lindex $sorted 0] : [lindex $sorted end-1]}]
    set cell NULL
    foreach inst [branch_cells $register $side $middle] {
      if {[dict exists $tried $inst]} continue
      set master [$inst getMaster]
      if {[step_flavour $inst $direction]} {
        set cell $inst
        break
      }
    }
    if {$cell eq "NULL"} continue
    incr stepped
    set new_times [register_arrivals]
    set setup [worst_setup]
    if {[spread $new_times] < [spread $times] - 0.3 && $setup > $floor} {
      utl::info FLW 153 [format "skew trim: round %d, %s %s to %s, spread %.1f to %.1f ps, setup %.1f ps" \
        $round $side [$cell getName] [[$cell getMaster] getName] [spread $times] [spread $new_times] $setup]
      set times $new_times
      incr kept
    } else {
      $cell swapMaster $master
      dict set tried $cell 1
      utl::info FLW 154 [format "skew trim: round %d, %s %s taken back, spread read %.1f ps, setup %.1f ps" \
        $round $side [$cell getName] [spread $new_times] $setup]
      set times [register_arrivals]
    }
  }
  if {!$stepped} break
}
set values [dict values $times]
utl::info FLW 155 [format "skew trim: %d cells stepped, spread %.1f ps at %s (from %.1f), arrivals %.1f to %.1f ps, mean %.1f ps" \
  $kept [spread $times] $corner $start [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean $times]]
if {[spread $times] > $start} {
  utl::error FLW 156 "skew trim: the spread widened"
}

# TIMING OF THE TRIMMED DATABASE
set report $::env(REPORTS_DIR)/5_5_trim_timing.rpt
file delete $report
foreach mode {func shift} {
  read_mode_sdc $mode load_parasitics
  report_scenes "trimmed $mode"
  sta::redirect_file_append_begin $report
  report_scenes "trimmed $mode"
  report_checks -path_delay max -group_path_count 10 -format end
  report_checks -path_delay min -group_path_count 20 -format end
  sta::redirect_file_end
}
write_db $::env(TRIM_OUTPUT)
