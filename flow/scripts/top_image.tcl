# LAYOUT PICTURE
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Partitions as outlines, the top's own cells as a density map and the die
# pins along the edges. The display settings work only inside the viewer,
# which runs offscreen here.
set image [file normalize $::env(LAYOUT_IMAGE)]
gui::show "
  gui::set_display_controls * visible false
  gui::set_display_controls Instances/Macro visible true
  gui::set_display_controls {Heat Maps/Placement Density} visible true
  gui::set_heatmap Placement GridX 4
  gui::set_heatmap Placement GridY 4
  gui::set_display_controls Misc/Instances/Names visible true
  gui::set_display_controls {Misc/Scale bar} visible true
  gui::set_display_controls Layers/M4 visible true
  gui::set_display_controls Layers/M5 visible true
  gui::set_display_controls {Shape Types/Pins} visible true
  gui::fit
  save_image -width 900 $image
" false
