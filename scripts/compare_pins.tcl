if {[llength $argv] < 2} {
  puts "pins: give the base views and at least one revision's views"
  exit 1
}
set base_design [expr {[info exists ::env(BASE_DESIGN_NAME)] ? $::env(BASE_DESIGN_NAME) : "jilin_bsp"}]
set design [expr {[info exists ::env(DESIGN_NAME)] ? $::env(DESIGN_NAME) : "jilin_bsp"}]
# A revision shares the base's outline and must match it exactly. A macro on another outline
# is held only to the same ports, directions and sides.
set match [expr {[info exists ::env(PIN_MATCH)] ? $::env(PIN_MATCH) : "exact"}]
if {$match ni {exact sides}} {
  puts "pins: PIN_MATCH is $match, not exact or sides"
  exit 1
}

proc read_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    puts "pins: no $path"
    exit 1
  }
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# PIN ORDER
# Every row of the pin order table, header included.
proc pin_order {folder name} {
  set rows [split [string trim [read_file $folder/${name}_pins.csv]] \n]
  if {[lindex $rows 0] ne "order,pin,direction,side,layer,x_um,y_um,width_um,height_um" || [llength $rows] < 2} {
    puts "pins: $folder/${name}_pins.csv is not a pin order table"
    exit 1
  }
  return $rows
}

# LEF PINS
# Each PIN block of the abstract, with direction, use and shapes, keyed by pin name. The
# obstructions are left out, because the cells under them may change.
proc lef_pins {folder design} {
  set pins [dict create]
  set name ""
  foreach line [split [read_file $folder/$design.lef] \n] {
    set line [string trim $line]
    if {$name eq "" && [regexp {^PIN (\S+)$} $line -> name]} {
      set body {}
    } elseif {$name ne "" && $line eq "END $name"} {
      dict set pins $name [join $body \n]
      set name ""
    } elseif {$name ne ""} {
      lappend body $line
    }
  }
  if {![dict size $pins]} {
    puts "pins: $folder/$design.lef has no PIN"
    exit 1
  }
  return $pins
}

# SIDES
# Direction and side of each signal pin and the names of the supplies from the pin order, and
# direction and use of each LEF pin
proc pin_sides {rows} {
  set sides [dict create]
  foreach row [lrange $rows 1 end] {
    lassign [split $row ,] order name direction side
    dict set sides $name [expr {$side eq "area" ? "supply" : "$direction $side"}]
  }
  return $sides
}

proc lef_uses {pins} {
  dict map {name body} $pins {
    join [lsearch -all -inline -regexp [split $body \n] {^(DIRECTION|USE) }] " "
  }
}

proc compare_dicts {what base compared} {
  set differences {}
  foreach name [lsort -unique [concat [dict keys $base] [dict keys $compared]]] {
    if {![dict exists $compared $name]} {
      lappend differences "$what $name missing"
    } elseif {![dict exists $base $name]} {
      lappend differences "$what $name added"
    } elseif {[dict get $compared $name] ne [dict get $base $name]} {
      lappend differences "$what $name: '[dict get $base $name]' against '[dict get $compared $name]'"
    }
  }
  return $differences
}

# COMPARISON
set base [lindex $argv 0]
set base_order [pin_order $base $base_design]
set base_pins [lef_pins $base $base_design]
puts "pins: $base holds [expr {[llength $base_order] - 1}] rows of pin order and [dict size $base_pins] LEF pins"
set failed 0
foreach folder [lrange $argv 1 end] {
  set differences {}
  set order [pin_order $folder $design]
  set pins [lef_pins $folder $design]
  if {$match eq "sides"} {
    set sides [pin_sides $order]
    set differences [concat [compare_dicts pin [pin_sides $base_order] $sides] \
      [compare_dicts "LEF pin" [lef_uses $base_pins] [lef_uses $pins]]]
    set same "the same sides for its [dict size $sides] ports and the same LEF pin directions ([dict size $pins])"
  } else {
    foreach row $order reference $base_order {
      if {$row ne $reference} {
        lappend differences "order: '$reference' against '$row'"
      }
    }
    foreach name [lsort -unique [concat [dict keys $base_pins] [dict keys $pins]]] {
      if {![dict exists $pins $name]} {
        lappend differences "LEF pin $name missing"
      } elseif {![dict exists $base_pins $name]} {
        lappend differences "LEF pin $name added"
      } elseif {[dict get $pins $name] ne [dict get $base_pins $name]} {
        lappend differences "LEF pin $name differs"
      }
    }
    set same "the same pin order ([expr {[llength $order] - 1}] rows) and LEF pins ([dict size $pins])"
  }
  if {[llength $differences]} {
    set failed 1
    puts "pins: $folder differs from $base in [llength $differences] places"
    foreach difference [lrange $differences 0 19] {
      puts "  $difference"
    }
  } else {
    puts "pins: $folder has $same as $base"
  }
}
exit $failed
