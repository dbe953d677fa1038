set kit $::env(KIT_DIR)
set corner_libs $::env(CORNER_LIBS)
set corner_kit SS
if {[info exists ::env(CORNER_KIT)]} {
  set corner_kit $::env(CORNER_KIT)
}

proc read_bank_lefs {} {
  global kit tag_macro age_macro
  read_lef $kit/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $kit/lef/$tag_macro.lef
  read_lef $kit/lef/$age_macro.lef
}

# one corner a session; the kit ships each group under its own date
proc read_bank_liberty {} {
  global corner_libs corner_kit tag_macro age_macro
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    foreach flavour {RVT LVT SLVT} {
      set found [glob -nocomplain $corner_libs/asap7sc7p5t_${group}_${flavour}_${corner_kit}_nldm_${date}.lib*]
      if {[llength $found] != 1} {
        error "expected one $group $flavour $corner_kit library in $corner_libs, found [llength $found]"
      }
      read_liberty [lindex $found 0]
    }
  }
  read_liberty $corner_libs/$tag_macro.lib
  read_liberty $corner_libs/$age_macro.lib
}

proc read_bank_parasitics {} {
  global kit
  source $kit/setRC.tcl
}
