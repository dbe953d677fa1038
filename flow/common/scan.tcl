# ASAP7's scan flip-flops (SDFH) give QN like the plain DFFHQN that synthesis
# maps to, so each plain flop is replaced by its scan twin of the same size
# and flavour. Shifting inverts the data at every stage.
proc swap_scan_flops {scan_enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $scan_enable]
    [$block findBTerm $scan_enable] connect $enable_net
  }
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} $name -> size flavour]} {
      if {[regexp {^DFF} $name]} {
        error "flip-flop [$inst getName] ($name) has no scan twin"
      }
      continue
    }
    set twin [$db findMaster SDFH${size}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} {
      error "no scan twin SDFH${size}_ASAP7_75t_$flavour for [$inst getName]"
    }

    # the twin has more pins, so the instance is made anew under its own name
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $inst_name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$inst findITerm $pin] connect $net
      }
    }
    [$inst findITerm SE] connect $enable_net
    incr swapped
  }
  puts "scan: $swapped flip-flops swapped to scan flip-flops"
  return $swapped
}

# Chains are cut from bands of the placed flops, west to east. Each chain runs
# south along the west half of its band and back north along the east half,
# so that both of its ends lie near the ports on the north edge.
proc stitch_scan_chains {chains limit scan_in scan_out} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
  set count [llength $flops]
  if {$count > $chains * $limit} {
    error "$count scan flip-flops exceed $chains chains of $limit"
  }
  set flops [lsort -integer -index 1 $flops]
  set row [expr {round(2.16 * $dbu)}]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set band [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
    set half [expr {[llength $band] / 2}]
    set order {}
    foreach part [list [lrange $band 0 [expr {$half - 1}]] [lrange $band $half end]] direction {down up} {
      set rows [dict create]
      foreach flop $part {
        dict lappend rows [expr {[lindex $flop 2] / $row}] $flop
      }
      set keys [lsort -integer [dict keys $rows]]
      if {$direction eq "down"} {
        set keys [lreverse $keys]
      }
      set east 1
      foreach key $keys {
        set line [lsort -integer -index 1 [dict get $rows $key]]
        if {!$east} {
          set line [lreverse $line]
        }
        set east [expr {!$east}]
        lappend order {*}[lmap flop $line { lindex $flop 0 }]
      }
    }
    if {[llength $order] > $limit} {
      error "chain $chain has [llength $order] flip-flops"
    }
    connect_chain $order "$scan_in\[$chain\]" "$scan_out\[$chain\]"
    puts "scan: chain $chain of [llength $order] flip-flops"
  }
}

proc connect_chain {order input output} {
  set block [ord::get_db_block]
  set input_term [$block findBTerm $input]
  set output_term [$block findBTerm $output]
  if {$input_term eq "NULL" || $output_term eq "NULL"} {
    error "scan ports $input and $output are missing"
  }
  set net [$input_term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $input]
    $input_term connect $net
  }
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }

  # the scan output is tied low until stitched, so its tie goes and the last flop drives it
  set old [$output_term getNet]
  if {$old ne "NULL"} {
    $output_term disconnect
    if {[llength [$old getBTerms]] == 0} {
      foreach iterm [$old getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match TIE* [[$driver getMaster] getName]]} {
          odb::dbInst_destroy $driver
        }
      }
      if {[llength [$old getITerms]] == 0} {
        odb::dbNet_destroy $old
      }
    }
  }
  $output_term connect $net
}
