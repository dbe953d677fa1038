set kit $::env(KIT_DIR)
set corner_libs $::env(CORNER_LIBS)

proc read_bank_lefs {} {
  global kit tag_macro age_macro
  read_lef $kit/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $kit/lef/$tag_macro.lef
  read_lef $kit/lef/$age_macro.lef
}

proc read_bank_liberty {} {
  global corner_libs tag_macro age_macro
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach flavour {RVT LVT SLVT} {
      read_liberty [glob $corner_libs/asap7sc7p5t_${group}_${flavour}_*.lib]
    }
  }
  read_liberty $corner_libs/$tag_macro.lib
  read_liberty $corner_libs/$age_macro.lib
}

proc read_bank_parasitics {} {
  global kit
  source $kit/setRC.tcl
}
