set database [expr {[info exists ::env(VIEWS_DB)] ? $::env(VIEWS_DB) : "build/flow/final.odb"}]
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set design [expr {[info exists ::env(DESIGN_NAME)] ? $::env(DESIGN_NAME) : "jilin_bsp"}]
set mode $::env(VIEWS_MODE)
set output $views/${design}_$mode.sdc
file delete $output
if {$mode ni {func shift}} {
  error "VIEWS_MODE is $mode, not func or shift"
}

# DESIGN AT SS
# The port budgets count from the mean clock arrival at the registers, so the SDC is read on the
# routed block with the SS parasitics written beside it, as sign-off reads it at SS.
define_corners SS
foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2\[12\]*]] {
  read_liberty $library
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_db $database
read_spef $views/${design}_SS.spef

# CONSTRAINTS
# Written back as plain SDC, so that the helper procedures behind the budgets are not needed at
# the top. Each budget keeps the register clock pin that it was measured from.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
write_sdc -no_timestamp $output.part

set file [open $output.part]
set text [read $file]
close $file
file delete $output.part
foreach command {create_clock set_input_delay set_output_delay} {
  if {![regexp -line "^$command " $text]} {
    error "$output has no $command"
  }
}

# UNITS
# write_sdc gives times and loads in the library units, ps and fF here, and states them nowhere.
# A tool that assumes ns would read every budget a thousand times too long.
set file [open $output w]
puts $file "set_units -time ps -capacitance fF"
puts -nonewline $file $text
close $file
puts "views: mode $mode wrote $output, [regexp -all -line {^set_input_delay } $text] input and [regexp -all -line {^set_output_delay } $text] output delays"
