# The derived kit's LEFs, the corner's Liberty when LIB_FILES names it, and the routed DEF

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
             asap7sc7p5t_28_R_1x_220121a.lef fakeram_256x128.lef} {
  read_lef $platform/lef/$lef
}

if { [info exists ::env(LIB_FILES)] } {
  if { [llength $::env(LIB_FILES)] < 2 } {
    error "LIB_FILES names [llength $::env(LIB_FILES)] Liberty files, not the cells' and the SRAM's"
  }
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

read_def $::env(DESIGN_DEF)
