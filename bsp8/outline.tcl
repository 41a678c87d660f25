# Outline of the derivative by the specification's rule: the scan-swapped standard-cell area at 46%
# utilization plus the area that the macros and their halos keep out, 1.6 wide to 1 tall, in whole
# rows and sites.
set database $::env(SYNTH_DB)
read_db $database
set block [ord::get_db_block]
set db [ord::get_db]

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# CELL AREA
# Each DFFHQN becomes the SDFH of the same drive and threshold after floorplan.
set cells 0
set cell_area 0.0
set scan_area 0.0
set flops 0
set context_banks 0
set stream_banks 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name eq "fakeram7_256x32"} {
    incr context_banks
    set context_master $master
    continue
  }
  if {$name eq "fakeram_256x128"} {
    incr stream_banks
    set stream_master $master
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [area $master]}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavour]} {
    incr flops
    set scan_area [expr {$scan_area + [area [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]]}]
  } else {
    set scan_area [expr {$scan_area + [area $master]}]
  }
}
puts [format "netlist %d cells, %d flops, %.0f um2, %.0f um2 after the scan swap" $cells $flops $cell_area $scan_area]
puts "macros $context_banks context banks, $stream_banks stream banks"

# KEPT-OUT AREA
# A context bank sits flush with the north or south edge, so its halo is 2 um on three sides and
# 6 um on its pin edge, cut off at the die edge. The stream banks stand back to back with their
# pin edges outward. The empty edge rows take two rows of the die width.
set context_width [microns [$context_master getWidth]]
set context_height [microns [$context_master getHeight]]
set stream_width [microns [$stream_master getWidth]]
set stream_height [microns [$stream_master getHeight]]
set context_kept [expr {$context_banks * ($context_width + 8.0) * ($context_height + 2.0)}]
set stream_kept [expr {($stream_banks * $stream_width + 12.0) * ($stream_height + 4.0)}]
set macro_kept [expr {$context_kept + $stream_kept}]
puts [format "kept out by macros and halos %.0f um2 (context banks %.0f, stream banks %.0f)" $macro_kept $context_kept $stream_kept]

# OUTLINE
# With 0.27 um rows and a height of n rows, the width 1.6 x 0.27 n = 8 n sites of 0.054 um, so
# every row count gives the exact ratio. The smallest row count whose free area holds the cells at
# 46% is taken.
set rows 1
while {1} {
  set height [expr {0.27 * $rows}]
  set width [expr {1.6 * $height}]
  set free [expr {$width * ($height - 2 * 0.27) - $macro_kept}]
  if {$free > 0 && $scan_area / $free <= 0.46} break
  incr rows
}
puts [format "outline %.3f x %.3f um (%d rows, %d sites), die %.0f um2, utilization %.2f%%" \
  $width $height $rows [expr {8 * $rows}] [expr {$width * $height}] [expr {100.0 * $scan_area / $free}]]
