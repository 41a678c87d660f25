set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
set corners {SS TT FF}
set design [expr {[info exists ::env(DESIGN_NAME)] ? $::env(DESIGN_NAME) : "jilin_bsp"}]

# MODELS
# Each corner's model goes under its own scene, so that one instance reads every table.
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $views/${design}_$corner.lib
}

set wrapper [file tempfile wrapper_path views_check.v]
puts $wrapper [format {module views_check (clk, iss_data, res_valid, cfg_rvalid);
  input clk;
  input [63:0] iss_data;
  output res_valid;
  output cfg_rvalid;
  %s block (.clk(clk), .iss_data(iss_data), .res_valid(res_valid), .cfg_rvalid(cfg_rvalid));
endmodule} $design]
close $wrapper
read_verilog $wrapper_path
file delete $wrapper_path
link_design views_check
set_load 5 [all_outputs]

# ARCS
# Delays at an ideal clock edge into 5 fF, in ps, the later of rise and fall.
proc arc_delays {to role} {
  set found {}
  foreach edge [get_timing_edges -from [get_pins block/clk] -to [get_pins block/$to]] {
    if {[$edge role] ne $role} continue
    foreach arc [$edge timing_arcs] {
      set delays [$edge arc_delays $arc]
      set index 0
      foreach corner $::corners {
        set delay [expr {[lindex $delays [expr {2 * $index + 1}]] * 1e12}]
        if {![dict exists $found $corner] || $delay > [dict get $found $corner]} {
          dict set found $corner $delay
        }
        incr index
      }
    }
  }
  if {![dict size $found]} {
    error "no $role arc from clk to $to"
  }
  return $found
}

set arcs [list \
  "res_valid clock to output" [arc_delays res_valid "Reg Clk to Q"] \
  "cfg_rvalid clock to output" [arc_delays cfg_rvalid "Reg Clk to Q"] \
  "iss_data\[0\] setup" [arc_delays {iss_data[0]} setup] \
  "iss_data\[0\] hold" [arc_delays {iss_data[0]} hold]]

puts [format "views: %-28s %9s %9s %9s" arc {*}$corners]
foreach {name delays} $arcs {
  puts [format "views: %-28s %9.1f %9.1f %9.1f" $name {*}[dict values $delays]]
}

# CORNER ORDER
# A view written with another corner loaded carries the slow clock-to-output, so the fast
# model must come out faster.
lassign [dict values [lindex $arcs 1]] slow typical fast
if {!($slow > $typical && $typical > $fast)} {
  error [format "res_valid clock to output is not ordered SS > TT > FF: %.1f, %.1f, %.1f ps" $slow $typical $fast]
}
puts [format "views: res_valid clock to output at FF is %.1f ps below SS" [expr {$slow - $fast}]]
