set database [expr {[info exists ::env(VIEWS_DB)] ? $::env(VIEWS_DB) : "build/flow/final.odb"}]
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set parasitics [expr {[info exists ::env(VIEWS_PARASITICS)] ? $::env(VIEWS_PARASITICS) : "extract"}]
set design [expr {[info exists ::env(DESIGN_NAME)] ? $::env(DESIGN_NAME) : "jilin_bsp"}]
set corner $::env(VIEWS_CORNER)
set spef $views/${design}_$corner.spef
set liberty $views/${design}_$corner.lib
file delete $spef $liberty $spef.part $liberty.part

# LIBRARIES OF ONE CORNER
# One corner a session. With several loaded, write_timing_model merges the arrivals of all of
# them, and the fast view would carry the slow clock-to-output.
if {$corner ni {SS TT FF}} {
  error "VIEWS_CORNER is $corner, not SS, TT or FF"
}
define_corners $corner
set libraries [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*VT_${corner}_nldm_2\[12\]*]]
# Five cell groups in each of LVT, RVT and SLVT
if {[llength $libraries] != 15} {
  error "found [llength $libraries] standard-cell libraries for $corner, expected 15"
}
foreach library $libraries {
  read_liberty $library
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_db $database

# PARASITICS
# The kit has one set of extraction rules, so every corner gets the same RC. Estimates serve
# only a dry run on a database without detailed routing, and the files are then no hand-off.
if {$parasitics eq "extract"} {
  if {[[[ord::get_db_block] findNet clk] getWire] eq "NULL"} {
    error "$database has no detailed routing; VIEWS_PARASITICS=estimate allows a dry run"
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef.part
} elseif {$parasitics eq "estimate"} {
  puts "views: WARNING estimated parasitics, dry run only"
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement -spef_file $spef.part
} else {
  error "VIEWS_PARASITICS is $parasitics, not extract or estimate"
}

# The model is built from the SPEF as written, so that both views hold the same parasitics. The
# clock tree's dummy loads and the unread inputs drive no wire and stay unannotated (about 500
# drivers). More than 1% of the nets means a broken SPEF.
read_spef $spef.part
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "no annotation report for $spef"
}
set nets [llength [get_nets -hierarchical *]]
if {$unannotated > $nets / 100} {
  error "$unannotated of $nets nets have no parasitics in $spef"
}

# CLOCK FOR THE MODEL
# Only the core clock on its port is created from the functional constraints. The model has no
# use for port delays, loads or derates, and drops them itself. A driving cell on clk would be
# counted into every arc, and lite_clk declared on the gate output would leave the AXI4-Lite
# ports without arcs, because a Liberty arc needs a clock on a port. clk is propagated through
# that gate instead.
set file [open constraints/func.sdc]
set clocks [lsearch -all -inline -regexp [split [read $file] \n] {^create_clock .*get_ports clk\]}]
close $file
if {[llength $clocks] != 1} {
  error "constraints/func.sdc has [llength $clocks] clocks on port clk"
}
eval [lindex $clocks 0]
set_propagated_clock [all_clocks]

# LIBERTY
write_timing_model -library_name ${design}_$corner -cell_name $design $liberty.part

# SUPPLY PINS
# write_timing_model gives the supply ports as plain inputs, which a top would take for
# unconnected signals. They are rewritten as pg_pin groups with a voltage map.
set file [open $liberty.part]
set text [read $file]
close $file
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
  error "$liberty has no nominal voltage"
}
set voltages {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set type [$bterm getSigType]
  if {$type ni {POWER GROUND}} continue
  set name [$bterm getName]
  set pattern "pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
  set kind [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
  if {![regsub $pattern $text "pg_pin(\"$name\") {\n      pg_type : $kind;\n      voltage_name : \"$name\";\n    }" text]} {
    error "$liberty has no plain pin $name to turn into a supply pin"
  }
  append voltages "  voltage_map ($name, [expr {$type eq "POWER" ? $voltage : 0}]);\n"
}
if {![regsub {(\n\s*voltage_unit\s*:[^\n]*\n)} $text "\\1$voltages" text]} {
  error "$liberty has no voltage unit"
}
set file [open $liberty.part w]
puts -nonewline $file $text
close $file

foreach path [list $spef $liberty] {
  if {![file exists $path.part] || [file size $path.part] == 0} {
    error "$path was not written"
  }
  file rename -force $path.part $path
}
puts "views: corner $corner wrote $liberty and $spef ($parasitics parasitics, $unannotated of $nets nets unannotated)"
