# one corner's libraries for a session of the top: the kit's RVT and LVT cells, the SRAMs and the bank's view
proc read_top_corner {folder process bank_lib options} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    foreach flavour {RVT LVT} {
      set found [glob -nocomplain $folder/asap7sc7p5t_${group}_${flavour}_${process}_nldm_$release.lib*]
      if {[llength $found] != 1} {
        error "expected one $group $flavour $process library in $folder, found [llength $found]"
      }
      read_liberty {*}$options [lindex $found 0]
    }
  }
  read_liberty {*}$options $folder/fakeram7_128x64.lib
  read_liberty {*}$options $folder/fakeram7_64x256.lib
  read_liberty {*}$options $bank_lib
}
