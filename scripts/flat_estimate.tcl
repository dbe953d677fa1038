# netlist and parasitics of the top, for flat timing before its sign-off
# run: estimated from placement, or extracted where the DEF is routed

set kit $::env(KIT_DIR)
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $kit/lef/fakeram7_128x64.lef
read_lef $kit/lef/fakeram7_64x256.lef
read_lef $::env(ESTIMATE_BANK_LEF)

foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
  foreach flavour {RVT LVT SLVT} {
    read_liberty [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_${date}.lib*]
  }
}
read_liberty $kit/lib/NLDM/fakeram7_128x64.lib
read_liberty $kit/lib/NLDM/fakeram7_64x256.lib
read_liberty $::env(ESTIMATE_BANK_LIB)

read_def $::env(ESTIMATE_DEF)
source $kit/setRC.tcl

set out $::env(ESTIMATE_OUT)
file mkdir $out
write_verilog $out/torrent_sf.v
if {$::env(ESTIMATE_EXTRACT) eq "1"} {
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $out/extracted.spef

  # A net whose wires reach none of its pins is written with an empty
  # connection section, which the timer refuses. Such nets are left out, so
  # the flat session counts them as unannotated.
  set source [open $out/extracted.spef]
  set target [open $out/estimate.spef w]
  set held {}
  set state copy
  set dropped 0
  while {[gets $source line] >= 0} {
    set word [lindex [split [string trim $line]] 0]
    if {$state eq "copy" && $word eq "*D_NET"} {
      set held [list $line]
      set state head
    } elseif {$state eq "head"} {
      lappend held $line
      if {$word eq "*CONN"} {
        set state connections
      }
    } elseif {$state eq "connections" && $word in {*P *I}} {
      puts $target [join [concat $held [list $line]] "\n"]
      set state copy
    } elseif {$state eq "connections"} {
      incr dropped
      set state skip
    } elseif {$state eq "skip"} {
      if {$word eq "*END"} {
        set state copy
      }
    } else {
      puts $target $line
    }
  }
  close $source
  close $target
  puts "estimate: $dropped extracted nets without connections left out"
} else {
  estimate_parasitics -placement -spef_file $out/estimate.spef
}
