source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/modes.tcl

# DESIGN
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SETUP_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set step $::env(SETUP_STEP)
set corner $::env(CORNERS)
set scene [sta::find_scene $corner]

# PARASITICS
define_process_corner -ext_model_index 0 X
proc extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set ::spef $::env(RESULTS_DIR)/$name.spef
  write_spef $::spef
}
proc load_parasitics {} {
  read_spef -corner $::corner $::spef
}

proc worst {side} {
  return [expr {[sta::worst_slack_scene $::scene $side] * 1e12}]
}

# FASTER FLAVOUR ON FAILING PATHS
# The derivative's detailed route left setup at SS about 20 ps short on the stream input's ring
# write pointers and in two lanes, after the closure's leakage swap had held its floor. Every
# combinational cell on a path under the margin steps one flavour faster, RVT to LVT and then LVT
# to SLVT, and the timing is recomputed in full before the next round. The flavours share footprints
# and pin shapes, so the swap needs no new wires.
set setup_margin 10.0
set faster {R L L SL}

proc path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    set inst [$pin instance]
    dict set cells [get_full_name $inst] $inst
  }
  return $cells
}

proc swap_target {cell} {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL" || [$inst isFixed] || [$inst isDoNotTouch]} {
    return {}
  }
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isSequential]} {
    return {}
  }
  if {![regexp {^(.+)_ASAP7_75t_(R|L|SL)$} [$master getName] -> base flavour] || [string match ICG* $base]} {
    return {}
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return {}
    }
  }
  if {![dict exists $::faster $flavour]} {
    return {}
  }
  set target [[ord::get_db] findMaster ${base}_ASAP7_75t_[dict get $::faster $flavour]]
  if {$target eq "NULL" || [$target getWidth] != [$master getWidth]} {
    return {}
  }
  return [list [$master getName] [$target getName]]
}

set report $::env(REPORTS_DIR)/5_5_setup_${step}_timing.rpt
file delete $report
proc report_timing_state {title} {
  sta::redirect_file_append_begin $::report
  report_scenes $title
  report_checks -path_delay max -group_path_count 20 -format end
  report_checks -path_delay min -group_path_count 10 -format end
  sta::redirect_file_end
  report_scenes $title
}

# The fanout count of OpenSTA crashed in this session, so the violations are counted in the report.
proc electrical_violations {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  return [regexp -all {\(VIOLATED\)} [sta::redirect_string_end]]
}

# SLEW AFTER THE CLOSURE ROUTE
# The closure's full re-route lengthened the wires of a buffer in lane 2 that drives 71 decoder
# inputs, which then broke the slew limit (323 ps at SS, 342 ps at FF). repair_design reported the
# net and inserted nothing. The driver of every net over three quarters of the library's 320 ps at
# SS is therefore cloned here where it is a buffer or an inverter, and the clone takes the eastern
# half of the loads. At FF such nets read up to 10% above SS, and another route can lengthen them
# again, so the margin is wide. Nets driven by logic gates keep their drivers. Clock nets are the
# tree's.
set slew_limit 240
set clone_count 0

proc slew_nets {} {
  set_max_transition $::slew_limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set nets {}
  foreach {match name} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $text] {
    set pin [sta::sta_to_db_pin [sta::find_pin $name]]
    if {$pin eq "NULL"} {
      utl::warn FLW 92 "slew at $name is not on an instance pin and is left as it is"
      continue
    }
    if {[[$pin getNet] getSigType] ne "SIGNAL"} continue
    dict set nets [[$pin getNet] getName] [$pin getNet]
  }
  return $nets
}

proc split_net {net} {
  set driver {}
  set inputs {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y $iterm]
    }
  }
  if {$driver eq "" || [llength [$net getBTerms]] || [llength $loads] < 4} {
    return {}
  }
  set inst [$driver getInst]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] != 1} {
    return {}
  }

  # Plain numbered names, since a net named after a bus bit with a suffix (head[2]_split) stops
  # OpenSTA's VCD reader.
  set input [lindex $inputs 0]
  set name slew_clone_[incr ::clone_count]
  set clone [odb::dbInst_create $::block [$inst getMaster] $name]
  set output [odb::dbNet_create $::block ${name}_net]
  [$clone findITerm [[$input getMTerm] getName]] connect [$input getNet]
  [$clone findITerm [[$driver getMTerm] getName]] connect $output
  set moved [lrange [lsort -integer -index 0 $loads] [expr {[llength $loads] / 2}] end]
  set sum_x 0
  set sum_y 0
  foreach entry $moved {
    lassign $entry x y iterm
    $iterm disconnect
    $iterm connect $output
    incr sum_x $x
    incr sum_y $y
  }
  $clone setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
  $clone setPlacementStatus PLACED
  utl::info FLW 94 "[$net getName]: [llength $moved] of [llength $loads] loads moved to a clone of [$inst getName]"
  return $clone
}

proc route {arguments} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$arguments} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    return {}
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
  if {![llength $pins]} {
    error $message
  }
  return [lmap {match pin} $pins {set pin}]
}

# A route of the changed nets alone, against the old wires of the others, found over a million
# violations a third into its first pass, as in the closure. Every signal and clock wire is
# therefore removed, and all nets are routed again along their guides.
proc repair_slew {} {
  set violating [slew_nets]
  global_route -start_incremental
  set clones {}
  dict for {name net} $violating {
    lappend clones {*}[split_net $net]
  }
  utl::info FLW 84 "[dict size $violating] nets over $::slew_limit ps of slew at SS, [llength $clones] drivers cloned"
  if {![llength $clones]} {
    global_route -end_incremental
    return 0
  }

  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $clones} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_5_setup_congestion.rpt
  foreach net [$::block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  # The router can stop with DRT-1231 on a pin that it finds no access to, on a net that was not
  # touched. Those nets lose their wires too, and the route runs once more.
  set arguments [list -output_drc $::env(REPORTS_DIR)/5_5_setup_drc.rpt -verbose 1]
  append_env_var arguments dbProcessNode -db_process_node 1
  append_env_var arguments OR_SEED -or_seed 1
  append_env_var arguments OR_K -or_k 1
  append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  set pins [route $arguments]
  if {[llength $pins]} {
    foreach name $pins {
      set slash [string last / $name]
      set inst [$::block findInst [string range $name 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        utl::error FLW 85 "no access to pin $name, which is not found in the database"
      }
      set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
      utl::info FLW 86 "no access to pin $name, net [$net getName] routed again"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    if {[llength [route $arguments]]} {
      utl::error FLW 87 "the detailed route found pins without access twice"
    }
  }
  if {![design_is_routed]} {
    utl::error FLW 88 "unrouted nets remain after the slew repair"
  }
  return 1
}

# ROUTE SESSION
# Extraction rewrites the wires of the database in memory and drops the router's patches, which
# then cost 26,538 V1 enclosure errors in the GDS. No session therefore writes a database that it
# has extracted, unless every wire is routed again after the extraction.
if {$step eq "route"} {
  extract 5_5_setup_closed
  read_mode_sdc func load_parasitics
  report_timing_state "closed func"
  utl::info FLW 89 "[electrical_violations] slew, capacitance and fanout violations at SS before the repair"
  remove_fillers
  if {![repair_slew]} {
    file copy -force $::env(SETUP_INPUT) $::env(SETUP_OUTPUT)
    exit
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  write_db $::env(SETUP_OUTPUT)
  exit
}

# SWAP SESSION
# The swaps are chosen on the routed database at SS and written to a list, which the fast session
# applies to the unextracted database.
if {$step eq "swap"} {
  extract 5_5_setup_repaired
  read_mode_sdc func load_parasitics
  report_timing_state "repaired func"
  report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/5_5_setup_worst_path.rpt

  set swaps {}
  for {set round 1} {$round <= 12} {incr round} {
    if {[worst max] >= $setup_margin} break
    set cells {}
    foreach path [find_timing_paths -path_delay max -slack_max $setup_margin \
                    -group_path_count 100000 -endpoint_path_count 1] {
      set cells [dict merge $cells [path_cells $path]]
    }
    set count 0
    dict for {name cell} $cells {
      set masters [swap_target $cell]
      if {![llength $masters]} continue
      replace_cell $cell [lindex $masters 1]
      lappend swaps [list [[sta::sta_to_db_inst $cell] getName] {*}$masters]
      incr count
    }
    if {!$count} {
      utl::warn FLW 81 [format "round %d: no cell left to swap on %d cells of failing paths" $round [dict size $cells]]
      break
    }
    read_mode_sdc func load_parasitics
    utl::info FLW 80 [format "round %d: %d of %d cells on paths under %.0f ps one flavour faster, setup at SS %.1f ps" \
      $round $count [dict size $cells] $setup_margin [worst max]]
  }
  set file [open $::env(SETUP_SWAPS) w]
  foreach entry $swaps {
    puts $file $entry
  }
  close $file
  utl::info FLW 82 [format "%d swaps, setup at SS %.1f ps" [llength $swaps] [worst max]]
}

# FAST SESSION
if {$step eq "fast"} {
  set file [open $::env(SETUP_SWAPS)]
  set count 0
  foreach line [split [read $file] "\n"] {
    if {$line eq ""} continue
    lassign $line name from to
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
      utl::error FLW 95 "swap of $name from $from does not match the database"
    }
    $inst swapMaster [[ord::get_db] findMaster $to]
    incr count
  }
  close $file
  utl::info FLW 96 "$count swaps applied"
  write_db $::env(SETUP_OUTPUT)
  extract 5_5_setup_fast
}

# TIMING AFTER THE STAGE
# Faster cells and new buffers can take hold slack, so the fast session reads hold and the
# electrical limits in both modes at FF, the swap session setup and the limits at SS, and either
# stops the stage on a miss.
foreach mode {func shift} {
  read_mode_sdc $mode load_parasitics
  report_timing_state "tuned $mode"
  sta::redirect_file_append_begin $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  sta::redirect_file_end
  set violations [electrical_violations]
  utl::info FLW 91 "tuned $mode $corner: $violations slew, capacitance and fanout violations"
  if {$step eq "fast" && ([worst min] < 0 || $violations)} {
    utl::error FLW 83 [format "at FF in %s after the stage: hold %.1f ps, %d electrical violations" $mode [worst min] $violations]
  }
  if {$step eq "swap" && ([worst max] < 0 || $violations)} {
    utl::error FLW 97 [format "at SS in %s after the stage: setup %.1f ps, %d electrical violations" $mode [worst max] $violations]
  }
}
