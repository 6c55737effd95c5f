set out [file normalize $::env(LEVEL_DIR)]
set stage $::env(STAGE)
read_db $out/$stage.odb

set picture {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Layers/M1" visible false
  gui::set_display_controls "Layers/M2" visible false
  # the top's mesh on M8 and M9 would hide everything beneath it
  foreach layer {M6 M7 M8 M9 V5 V6 V7 V8 Pad} {
    gui::set_display_controls "Layers/$layer" visible false
  }
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
}
append picture "save_image -width 1600 $out/reports/$stage.png\n"

# global routing adds a congestion map
if {$stage eq "grt"} {
  append picture {
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_display_controls "Layers/*" visible false
  }
  append picture "save_image -width 1600 $out/reports/${stage}_congestion.png\n"
}
gui::show $picture false
