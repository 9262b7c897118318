set platform $::env(FLOW_PLATFORM)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [glob $platform/lef/RM_IHPSG13_*.lef] {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# Signal wires on Metal2 to Metal5 over the cells and macros; the supply grid is left out
gui::show {
  gui::set_display_controls "*" visible false
  foreach control {"Layers/Metal2" "Layers/Metal3" "Layers/Metal4" "Layers/Metal5" "Instances/*" \
      "Shape Types/*" "Nets/Signal" "Nets/Clock" "Misc/Detailed view"} {
    gui::set_display_controls $control visible true
  }
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::fit
  save_image -width $::env(FLOW_PICTURE_WIDTH) $::env(FLOW_PICTURE)
} false
