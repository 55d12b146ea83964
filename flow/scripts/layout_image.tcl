# LAYOUT PICTURE
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(LAYOUT_DEF)

# A density map over the macros' outlines: single cells would be a pixel each
# and make a large file. The display settings work only inside the viewer,
# which runs offscreen here.
set image [file normalize $::env(LAYOUT_IMAGE)]
gui::show "
  gui::set_display_controls * visible false
  gui::set_display_controls Instances/Macro visible true
  gui::set_display_controls {Heat Maps/Placement Density} visible true
  gui::set_heatmap Placement GridX 3
  gui::set_heatmap Placement GridY 3
  gui::set_display_controls {Misc/Scale bar} visible true
  gui::fit
  save_image -width 400 $image
" false
