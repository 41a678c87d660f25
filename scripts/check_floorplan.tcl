set database [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "build/flow/placed.odb"}]
set settings [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : "flow/config.mk"}]
read_db $database
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  upvar failures failures
  puts "FAIL $message"
  incr failures
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# OUTLINE AND UTILIZATION
# Utilization is the standard-cell area over the core less every macro with its 2 um halo and
# its 6 um pin-edge halo, as the floorplan was sized. The rows on the north and south edges
# are left empty.
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [microns [$die dx]]
set core_height [microns [$die dy]]
set ratio [expr {$core_width / $core_height}]
puts [format "die %.3f x %.3f um, ratio %.3f, core %.3f um tall" $core_width $core_height $ratio [microns [$core dy]]]
if {abs($ratio - 1.6) > 0.01} {
  fail "outline ratio is [format %.3f $ratio], not 1.6"
}

set cell_area 0.0
set macros {}
set lanes 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    if {[$master getName] eq "fakeram7_256x32"} { incr lanes }
    continue
  }
  if {[$master getType] in {CORE_WELLTAP CORE_ANTENNACELL CORE_SPACER ENDCAP}} continue
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# HALOS AND PIN EDGES
set keep_boxes {}
set free_area [expr {$core_width * ($core_height - 2 * 0.27)}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set left [microns [$box xMin]]
  set right [microns [$box xMax]]
  set bottom [microns [$box yMin]]
  set top [microns [$box yMax]]
  set pin_x [microns [[[$inst findITerm clk] getBBox] xMin]]
  set pins_west [expr {$pin_x - $left < $right - $pin_x}]
  set halo_left [expr {$pins_west ? 6.0 : 2.0}]
  set halo_right [expr {$pins_west ? 2.0 : 6.0}]
  set kept_left [expr {max(0, $left - $halo_left)}]
  set kept_right [expr {min($core_width, $right + $halo_right)}]
  set kept_bottom [expr {max(0, $bottom - 2.0)}]
  set kept_top [expr {min($core_height, $top + 2.0)}]
  set free_area [expr {$free_area - ($kept_right - $kept_left) * ($kept_top - $kept_bottom)}]

  lappend keep_boxes [list $name $kept_left $kept_bottom $kept_right $kept_top]

  set master_name [[$inst getMaster] getName]
  set orientation [$inst getOrient]
  if {$master_name eq "fakeram_256x128"} {
    regexp {g_bank\\?\[(\d+)\\?\]} $name -> bank
    set expected [expr {$bank == 0 ? "R0" : "MY"}]
    set facing_west [expr {$bank == 0}]
  } else {
    regexp {g_lane\\?\[(\d+)\\?\]} $name -> lane
    set north [expr {$lane % 2 == 0}]
    if {$lane < $lanes / 2} {
      set expected [expr {$north ? "MY" : "R180"}]
    } else {
      set expected [expr {$north ? "R0" : "MX"}]
    }
    set facing_west [expr {$lane >= $lanes / 2}]
    if {$north && $core_height - $top > 0.05 || !$north && $bottom > 0.05} {
      fail "context bank $name is not flush with the [expr {$north ? "north" : "south"}] edge"
    }
  }
  if {$orientation ne $expected} {
    fail "$name is $orientation, not $expected"
  }
  if {$pins_west != $facing_west} {
    fail "pins of $name face the wrong side"
  }
}
# Global placement leaves cells unlegalized, so the keep-outs are held by the rows: no row may
# reach into a macro or its halos.
set pitch [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach keep $keep_boxes {
    lassign $keep name left bottom right top
    if {[microns [$row_box xMin]] < $right - $pitch && [microns [$row_box xMax]] > $left + $pitch
        && [microns [$row_box yMin]] < $top - 0.01 && [microns [$row_box yMax]] > $bottom + 0.01} {
      fail "row [$row getName] reaches into the halo of $name"
    }
  }
}

set utilization [expr {100.0 * $cell_area / $free_area}]
puts [format "cells %.0f um2 over %.0f um2 free, utilization %.1f%%" $cell_area $free_area $utilization]
if {abs($utilization - 46.0) > 2.0} {
  fail "utilization is [format %.1f $utilization]%, not 46%"
}

# PIN SIDES AND LAYERS
set sides {
  iss_* west rsp_* west
  str_* north
  res_* east
  cfg_* south clk south lite_phase south rst_n south lite_rst_n south scan_* south
}
set layers {west {M4 M6} east {M4 M6} north {M5 M7} south {M5 M7}}
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set side ""
  foreach {pattern wanted} $sides {
    if {[string match $pattern $name]} {
      set side $wanted
      break
    }
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] == [$die xMin]} {
        set found west
      } elseif {[$box xMax] == [$die xMax]} {
        set found east
      } elseif {[$box yMin] == [$die yMin]} {
        set found south
      } else {
        set found north
      }
      if {$found ne $side} {
        fail "port $name is on the $found edge, not $side"
      }
      if {$layer ni [dict get $layers $found]} {
        fail "port $name is on $layer"
      }
    }
  }
}

# SCAN CHAINS
proc next_link {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
      return [list 1 [[$inst findITerm QN] getNet]]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      return [list 0 [[$inst getFirstOutput] getNet]]
    }
  }
  return {0 NULL}
}

set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDFH* $master_name]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|SDF)} $master_name]} {
    incr plain_flops
  }
}
if {$plain_flops} {
  fail "$plain_flops flops are not scan flops"
}

set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set reaches_out 0
  while {$net ne "NULL" && $length <= $scan_flops} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$chain\]"} { set reaches_out 1 }
    }
    if {$reaches_out} break
    lassign [next_link $net] flop net
    incr length $flop
  }
  if {!$reaches_out} {
    fail "scan chain $chain does not reach scan_out\[$chain\]"
  }
  lappend lengths $length
}
set stitched [tcl::mathop::+ {*}$lengths]
puts "scan chains: [join $lengths { }], $stitched of $scan_flops scan flops"
if {$stitched != $scan_flops} {
  fail "[expr {$scan_flops - $stitched}] scan flops are outside the chains"
}
if {[tcl::mathfunc::max {*}$lengths] > 1.25 * $scan_flops / 16.0} {
  fail "the longest chain is more than 25% above the mean of [expr {$scan_flops / 16}]"
}

# ROUTING AND SUPPLY LAYERS
# Straps are told from the landing pads of via stacks by their length.
# The derivative's settings include the base's and override some of them, so an include is read
# in its place and the last setting of a name counts.
proc read_settings {path} {
  set file [open $path]
  set text ""
  foreach line [split [read $file] \n] {
    if {[regexp {^include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)$} $line -> relative]} {
      append text [read_settings [file join [file dirname $path] $relative]]
    } elseif {[regexp {^\s*-?include\s} $line]} {
      error "$path: cannot follow '$line'"
    } else {
      append text $line \n
    }
  }
  close $file
  return $text
}

set config [read_settings $settings]
foreach {name wanted} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7} {
  set value [lindex [regexp -all -inline "export $name = (\\S+)" $config] end]
  if {$value ne $wanted} {
    fail "$name is not $wanted"
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  set layers {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && max([$box getDX], [$box getDY]) > [ord::microns_to_dbu 2.0]} {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
  }
  set layers [lsort [dict keys $layers]]
  puts "supply [$net getName] on [join $layers { }]"
  if {$layers ne {M1 M2 M5 M8 M9}} {
    fail "supply [$net getName] is not on M1, M2, M5, M8 and M9"
  }
}

if {$failures} {
  puts "FLOORPLAN CHECK FAILED: $failures"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
