set database [expr {[info exists ::env(VIEWS_DB)] ? $::env(VIEWS_DB) : "build/flow/final.odb"}]
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
set design [expr {[info exists ::env(DESIGN_NAME)] ? $::env(DESIGN_NAME) : "jilin_bsp"}]
set lef $views/$design.lef
set netlist $views/$design.v
set power_netlist $views/${design}_pg.v
file delete $lef $netlist $power_netlist $lef.part $netlist.part $power_netlist.part
read_db $database
set block [ord::get_db_block]
if {[$block getName] ne $design} {
  error "$database holds the block [$block getName], not $design"
}

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $lef.part

# NETLISTS
# Fillers, taps and decaps have only supply pins, so the simulation netlist leaves them out.
# The master class is no guide here, because the tie cells are of class CORE TIELOW. The
# netlist with supplies keeps every instance for LVS and power analysis.
set physical {}
foreach name [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  set types [lmap mterm [[[ord::get_db] findMaster $name] getMTerms] {$mterm getSigType}]
  if {![llength [lsearch -all -inline -not -regexp $types {^(POWER|GROUND)$}]]} {
    lappend physical $name
  }
}
write_verilog -remove_cells $physical $netlist.part
write_verilog -include_pwr_gnd $power_netlist.part

# OUTPUT CHECK
set ports [llength [$block getBTerms]]
set instances [llength [$block getInsts]]
set file [open $lef.part]
set text [read $file]
close $file
set pins [regexp -all -line {^\s*PIN } $text]
if {![regexp -line "^MACRO $design\\s*$" $text] || $pins != $ports} {
  error "$lef holds $pins pins for $ports ports"
}
set die [$block getDieArea]
set width [format %.3f [ord::dbu_to_microns [$die dx]]]
set height [format %.3f [ord::dbu_to_microns [$die dy]]]
if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> lef_width lef_height]
    || [format %.3f $lef_width] ne $width || [format %.3f $lef_height] ne $height
    || [$die xMin] != 0 || [$die yMin] != 0} {
  error "the LEF outline is not the die of $width x $height um at the origin"
}
foreach path [list $lef $netlist $power_netlist] {
  if {![file exists $path.part] || [file size $path.part] == 0} {
    error "$path was not written"
  }
  file rename -force $path.part $path
}
puts "views: abstract $ports pins, [$block getName] outline $lef_width x $lef_height um, equal to the die"
puts "views: netlists $instances instances with physical cells, left out for simulation: [join $physical {, }]"
