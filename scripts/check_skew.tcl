set database [expr {[info exists ::env(ROUTED_DB)] ? $::env(ROUTED_DB) : "build/flow/final.odb"}]
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set skew_dir [expr {[info exists ::env(SKEW_DIR)] ? $::env(SKEW_DIR) : "build/skew"}]
set limit 80.0
set failures 0

# LIBRARIES OF ONE CORNER
# One corner a session, because with both loaded lite_clk gets the slow latency up to its gate
# at the fast corner too.
set tag [dict get {slow SS fast FF} $corner]
define_corners $corner
foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*VT_${tag}_nldm_2\[12\]*]] {
  read_liberty $library
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_db $database

# PARASITICS
# A routed database is extracted. One without wires gets the flow's placement estimates, so that
# an unbuilt or unrouted tree is measured too.
source $platform/setRC.tcl
set routed [expr {[[[ord::get_db_block] findNet clk] getWire] ne "NULL"}]
# The extraction reaches the timer only through a SPEF that is written and read back.
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  file mkdir $skew_dir
  set spef $skew_dir/$corner.spef
  write_spef $spef
  read_spef $spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# REGISTER ARRIVALS
# The mean of the early and late arrival at each register's clock pin, as the port budgets use
# it, over the registers of clk and lite_clk together. Clock gates and SRAMs are not registers here.
set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]
set times {}
foreach clock {clk lite_clk} {
  if {![dict exists $arrivals $clock]} {
    puts "FAIL no register is clocked by $clock"
    exit 1
  }
  set clock_times [lmap {pin corners} [dict get $arrivals $clock] {expr {[dict get $corners $corner] * 1e12}}]
  puts [format "%s: %d registers of %s, arrival %.1f to %.1f ps" $corner [llength $clock_times] $clock \
    [tcl::mathfunc::min {*}$clock_times] [tcl::mathfunc::max {*}$clock_times]]
  lappend times {*}$clock_times
}
set low [tcl::mathfunc::min {*}$times]
set high [tcl::mathfunc::max {*}$times]
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
set skew [expr {$high - $low}]
puts [format "%s: %d registers of both clocks, mean %.1f ps, skew %.1f ps (limit %.0f)" \
  $corner [llength $times] $mean $skew $limit]
if {$skew > $limit} {
  puts "FAIL skew at $corner is [format %.1f $skew] ps"
  incr failures
}

# SRAM CLOCK PINS
# Each SRAM is tapped a little ahead of the registers of its unit, for its 50 ps input hold. The
# offset from the register mean must stay within the specification's window of -50 to +50 ps.
set earliest_sram inf
foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeram*" *] {
  set pin [get_pins [get_full_name $cell]/clk]
  set time [expr {[dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk $corner] * 1e12}]
  set offset [expr {$time - $mean}]
  set earliest_sram [expr {min($earliest_sram, $time)}]
  puts [format "%s: %s offset %+.1f ps" $corner [get_full_name $pin] $offset]
  if {$offset < -50.0 || $offset > 50.0} {
    puts "FAIL [get_full_name $pin] is [format %+.1f $offset] ps from the register mean, outside -50 to +50 ps"
    incr failures
  }
}
if {$earliest_sram == inf} {
  puts "FAIL no SRAM clock pin found"
  exit 1
}

# With the 5% derates, the latest register against the earliest register or SRAM pin. This is
# shown beside the sign-off's figure and is not a limit.
puts [format "%s: derated spread %.1f ps over registers, %.1f ps with the SRAM pins" $corner \
  [expr {1.05 * $high - 0.95 * $low}] [expr {1.05 * $high - 0.95 * min($low, $earliest_sram)}]]

if {$failures} {
  puts "SKEW CHECK FAILED: $failures"
  exit 1
}
puts "SKEW CHECK PASSED"
