# kit_lefs PLATFORM lists the kit's technology, cell and SRAM LEFs in the
# order that they must be read.
proc kit_lefs {platform} {
  set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
  foreach flavour {R L SL} {
    lappend lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  lappend lefs $platform/lef/fakeram_256x128.lef
}
