set platform $::env(FLOW_PLATFORM)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [glob $platform/lef/RM_IHPSG13_*.lef] {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# Cells, macros, keep-outs and the straps above Metal3; no rows, rails or signal wires.
# The display controls exist only while the viewer runs, so the picture is taken inside it.
gui::show {
  gui::set_display_controls "*" visible false
  foreach control {"Layers/Metal4" "Layers/Metal5" "Layers/TopMetal1" "Instances/*" "Shape Types/*" "Nets/Power" "Nets/Ground" "Misc/Instances/Blockages" "Misc/Detailed view"} {
    gui::set_display_controls $control visible true
  }
  gui::fit
  save_image -width 800 $::env(FLOW_PICTURE)
} false
