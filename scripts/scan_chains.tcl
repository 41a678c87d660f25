set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_SL_1x_220121a
             fakeram7_256x32 fakeram_256x128} {
  read_lef $lef_dir/$lef.lef
}
suppress_message ORD 2011
read_verilog $::env(SCAN_NETLIST)
link_design [expr {[info exists ::env(DESIGN_NAME)] ? $::env(DESIGN_NAME) : "jilin_bsp"}]
set block [ord::get_db_block]

# CELLS IN USE
set masters [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]]
set cells [open $::env(SCAN_DIR)/cells.txt w]
puts $cells [join $masters \n]
close $cells

# TRACE CHAINS
# From each stage the search runs breadth first through buffers and inverters only, because after
# repair a flop's output can feed functional inverters beside the buffer that leads to the next SI.
# Each flop and each inverter on the way inverts once.
proc next_stage {net chain} {
  set queue [list [list $net 0]]
  set visited [dict create $net 1]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inversions
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$chain\]"} {
        return [list out $inversions NULL]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list flop [expr {$inversions + 1}] [[$inst findITerm QN] getNet]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName] -> kind]} continue
      set output [[$inst getFirstOutput] getNet]
      if {$output eq "NULL" || [dict exists $visited $output]} continue
      dict set visited $output 1
      lappend queue [list $output [expr {$inversions + ($kind eq "INV")}]]
    }
  }
  return {none 0 NULL}
}

set flop_count [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] SDFH*]]
set chains [open $::env(SCAN_DIR)/chains.txt w]
for {set chain 0} {$chain < 16} {incr chain} {
  set length 0
  set inversions 0
  set kind none
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$scan_in eq "NULL" ? "NULL" : [$scan_in getNet]}]
  while {$net ne "NULL" && $length <= $flop_count} {
    lassign [next_stage $net $chain] kind stage_inversions net
    incr inversions $stage_inversions
    if {$kind eq "flop"} { incr length }
  }
  if {$kind ne "out"} {
    puts "chain $chain: no path from scan_in\[$chain\] to scan_out\[$chain\]"
    set length 0
  }
  puts $chains "$chain $length $inversions"
}
close $chains
