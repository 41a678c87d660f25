set database [expr {[info exists ::env(ROUTED_DB)] ? $::env(ROUTED_DB) : "build/flow/final.odb"}]

proc fail {message} {
  puts "FAIL $message"
  puts "LANE LOCALITY NOT MEASURED"
  exit 1
}

if {![info exists ::env(BANK_COLUMN_WIDTH)] || ![string is double -strict $::env(BANK_COLUMN_WIDTH)]} {
  fail "BANK_COLUMN_WIDTH of the flow settings is not given"
}
set column $::env(BANK_COLUMN_WIDTH)
# Rows of tiles in each half: 1 for the base's full-height tiles, 2 for the derivative
set tile_rows [expr {[info exists ::env(LANE_TILE_ROWS)] ? $::env(LANE_TILE_ROWS) : 1}]
if {![string is integer -strict $tile_rows] || $tile_rows < 1} {
  fail "LANE_TILE_ROWS is $tile_rows, not a row count"
}
read_db $database
set block [ord::get_db_block]

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Manhattan distance from a point to the nearest point of a box
proc distance {x y box} {
  lassign $box left bottom right top
  set dx [expr {$x < $left ? $left - $x : ($x > $right ? $x - $right : 0.0)}]
  set dy [expr {$y < $bottom ? $bottom - $y : ($y > $top ? $y - $top : 0.0)}]
  return [expr {$dx + $dy}]
}

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# MACROS
set context_banks [dict create]
set stream_banks [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram7_256x32" && [regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
    dict set context_banks $lane [box_of $inst]
  } elseif {$master eq "fakeram_256x128" && [regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
    dict set stream_banks $bank [box_of $inst]
  }
}
set lanes [dict size $context_banks]
if {$lanes < 2 || $lanes % (2 * $tile_rows)} {
  fail "found $lanes context banks (fakeram7_256x32 under g_lane), expected a multiple of [expr {2 * $tile_rows}]"
}
if {[dict size $stream_banks] != 2} {
  fail "found [dict size $stream_banks] stream banks (fakeram_256x128 under g_bank), expected 2"
}

# LANE CELLS
# Cells are counted by their centres. Taps and fillers belong to no lane.
set cells [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {![regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} continue
  if {![dict exists $context_banks $lane]} {
    fail "cell [$inst getName] belongs to lane $lane, which has no context bank"
  }
  set box [$inst getBBox]
  dict lappend cells $lane [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                                 [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# TILES
# Lanes fill the columns of tiles west to east, half of the columns on each side of the bank
# column, and a column's lanes run from its north tile down. The first half of the lanes reads
# from stream bank 0, the rest from bank 1.
set die [$block getDieArea]
set width [microns [$die dx]]
set height [microns [$die dy]]
set columns [expr {$lanes / $tile_rows}]
set tile_width [expr {($width - $column) / $columns}]
set tile_height [expr {$height / $tile_rows}]
puts [format "database %s, %d lanes, tiles %.2f x %.2f um" $database $lanes $tile_width $tile_height]
puts [format "%-6s %7s %9s %9s %9s %9s %9s" lane cells "in tile" "to ctx" "to str" "to ctx" farthest]
puts [format "%-6s %7s %9s %9s %9s %9s %9s" "" "" "%" "mean um" "mean um" "median" "um"]
set total 0
set inside_total 0
for {set lane 0} {$lane < $lanes} {incr lane} {
  if {![dict exists $cells $lane]} {
    fail "lane $lane has no cells"
  }
  set tile_column [expr {$lane / $tile_rows}]
  set left [expr {$tile_column < $columns / 2 ? $tile_column * $tile_width : $width - ($columns - $tile_column) * $tile_width}]
  set right [expr {$left + $tile_width}]
  set top [expr {$height - ($lane % $tile_rows) * $tile_height}]
  set bottom [expr {$top - $tile_height}]
  set context [dict get $context_banks $lane]
  set stream [dict get $stream_banks [expr {$lane / ($lanes / 2)}]]
  set inside 0
  set to_context {}
  set to_stream 0.0
  foreach cell [dict get $cells $lane] {
    lassign $cell x y
    if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} { incr inside }
    lappend to_context [distance $x $y $context]
    set to_stream [expr {$to_stream + [distance $x $y $stream]}]
  }
  set count [llength $to_context]
  set sorted [lsort -real $to_context]
  set mean [expr {[tcl::mathop::+ {*}$to_context] / $count}]
  puts [format "%-6d %7d %9.1f %9.1f %9.1f %9.1f %9.1f" $lane $count [expr {100.0 * $inside / $count}] \
    $mean [expr {$to_stream / $count}] [lindex $sorted [expr {$count / 2}]] [lindex $sorted end]]
  incr total $count
  incr inside_total $inside
}
puts [format "all lanes: %.1f%% of %d cells in their own tile" [expr {100.0 * $inside_total / $total}] $total]
