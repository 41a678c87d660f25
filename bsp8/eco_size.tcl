source $::env(PROJECT_DIR)/eco/eco_stage.tcl

# SETUP OF THE NEW CELLS AT SS
# At eight lanes the eco1 decode hangs on sequencer next-state nets that arrive later than at six
# lanes, and the edit session's gates at their smallest drives miss setup in front of the range
# registers. Only the ECO's own cells may change here: every base cell and every untouched net is
# dont_touch, so repair can size new cells and buffer nets whose loads are all new.
global_route -start_incremental
read_mode_sdc func load_parasitics
report_scenes "size func before repair"
set before [instance_names]

set frozen {}
foreach inst [$block getInsts] {
  if {![dict exists $added [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend frozen $inst
  }
}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && [$net getSigType] in {SIGNAL CLOCK} && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend frozen $net
  }
}
repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning -verbose
foreach object $frozen {
  $object setDoNotTouch 0
}
utl::info FLW 140 "size: [adopt_new_instances $before] cells added by setup repair"

# LEGALIZATION
# Sized cells may overlap their neighbours, so every new cell is legalized again, with the fill
# around all of them taken out.
set legal [dict create]
legalize_new_cells
route_globally
write_db $::env(ECO_OUTPUT)

set misses [touched_ends max 0]
if {[llength $misses]} {
  utl::warn FLW 141 [format "size: %d touched endpoints still miss setup on placement estimates, worst %.1f ps" \
    [llength $misses] [lindex $misses 0 1]]
}
save_changes
report_change
