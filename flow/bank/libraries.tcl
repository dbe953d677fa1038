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

# The kit ships each group under its own date. With TIMING_CORNERS set
# (name:folder:kit corner, a word each) the session times those corners
# together, the slow one first. Else it times one corner.
proc read_bank_liberty {} {
  global corner_libs corner_kit
  if {[info exists ::env(TIMING_CORNERS)]} {
    set corners {}
    foreach entry $::env(TIMING_CORNERS) {
      lappend corners [split $entry :]
    }
    define_corners {*}[lmap corner $corners { lindex $corner 0 }]
    foreach corner $corners {
      lassign $corner name folder kit_corner
      read_corner_liberty $folder $kit_corner [list -corner $name]
    }
  } else {
    read_corner_liberty $corner_libs $corner_kit {}
  }
}

proc read_corner_liberty {folder kit_corner options} {
  global tag_macro age_macro
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    foreach flavour {RVT LVT SLVT} {
      set found [glob -nocomplain $folder/asap7sc7p5t_${group}_${flavour}_${kit_corner}_nldm_${date}.lib*]
      if {[llength $found] != 1} {
        error "expected one $group $flavour $kit_corner library in $folder, found [llength $found]"
      }
      read_liberty {*}$options [lindex $found 0]
    }
  }
  read_liberty {*}$options $folder/$tag_macro.lib
  read_liberty {*}$options $folder/$age_macro.lib
}

proc read_bank_parasitics {} {
  global kit
  source $kit/setRC.tcl
}
