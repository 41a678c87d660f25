set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
set lanes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} { incr lanes }
}
if {$lanes != 8} {
  utl::error FLW 3 "the derivative's floorplan is for eight lanes, found $lanes context banks"
}
set column_width $::env(BANK_COLUMN_WIDTH)
set tile_width [expr {($width - $column_width) / 4}]

# Macro origins snap to the M4 pitch in y so that their pins land on tracks, and to the site in x.
# place_macro moves them onto the tracks again, so a north bank is rounded down to stay inside.
proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# STREAM BANKS
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "fakeram_256x128"} continue
  if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
    utl::error FLW 1 "stream bank [$inst getName] has no bank index"
  }
  set bank_width [ord::dbu_to_microns [$master getWidth]]
  set bank_height [ord::dbu_to_microns [$master getHeight]]
  set left [snap [expr {$width / 2 - $bank_width}] 0.054]
  set bottom [snap [expr {($height - $bank_height) / 2}] 0.048]
  if {$bank == 0} {
    place_macro -macro_name [$inst getName] -location [list $left $bottom] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list [expr {$left + $bank_width}] $bottom] -orientation MY
  }
}

# CONTEXT BANKS
# Each half holds two columns of two tiles, numbered west to east, with the even lane of a column
# in its north tile and the odd lane in its south tile. The bank stands on the west side of its
# tile in the west half and on the east side in the east half, so that its pins face the lane
# logic, and sits flush with the north or south edge.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "fakeram7_256x32"} continue
  if {![regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
    utl::error FLW 2 "context bank [$inst getName] has no lane index"
  }
  set bank_width [ord::dbu_to_microns [$master getWidth]]
  set bank_height [ord::dbu_to_microns [$master getHeight]]
  set north [expr {$lane % 2 == 0}]
  set column [expr {$lane / 2}]
  if {$lane < 4} {
    set left [snap [expr {$column * $tile_width}] 0.054]
    set orientation [expr {$north ? "MY" : "R180"}]
  } else {
    set left [snap [expr {$width - (3 - $column) * $tile_width - $bank_width}] 0.054]
    set orientation [expr {$north ? "R0" : "MX"}]
  }
  set bottom [expr {$north ? floor(($height - $bank_height) / 0.048) * 0.048 : 0}]
  place_macro -macro_name [$inst getName] -location [list $left $bottom] -orientation $orientation
}
