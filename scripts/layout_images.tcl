set view [expr {[info exists ::env(VIEW)] ? $::env(VIEW) : "routed"}]
set database [expr {[info exists ::env(ROUTED_DB)] ? $::env(ROUTED_DB) : "build/flow/final.odb"}]
set ::image [expr {[info exists ::env(IMAGE)] ? $::env(IMAGE) : "runs/$view.png"}]
read_db $database

# The display controls act only in a shown window, so the drawing runs inside it.
proc draw_routed {} {
  # Supply nets and the mesh layers are hidden so that cells and macros show under the signal wires.
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible true
  foreach layer {M2 M3 M4 M5 M6 M7} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::fit
  save_image -resolution 0.4 $::image
}

proc draw_congestion {} {
  # The heat map needs the router's own grid, so the global route is run again on the database.
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -allow_congestion
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1
  gui::fit
  save_image -resolution 0.4 $::image
}

proc draw_lanes {} {
  # Lanes take highlight groups 0 to 5, the shared units group 6 and the SRAMs group 7.
  # Clock tree, port and repair buffers outside the units keep the plain cell colour.
  # The GUI has only eight groups. With more than six lanes the east half repeats the colours of
  # the west half, and the bank column between them keeps lanes of one colour apart.
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  set lanes 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x32"} { incr lanes }
  }
  set colours [expr {$lanes > 6 ? $lanes / 2 : 6}]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst isBlock]} {
      gui::highlight_inst $name 7
    } elseif {[regexp {^g_lane\\?\[(\d+)\\?\]} $name -> lane]} {
      gui::highlight_inst $name [expr {$lane % $colours}]
    } elseif {[regexp {^(u_|g_bank)} $name]} {
      gui::highlight_inst $name 6
    }
  }
  gui::fit
  save_image -resolution 0.4 $::image
}

gui::show "draw_$view" false
