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

  # The scan output is tied low until stitched, through a buffer in some
  # netlists. The tie and buffers that then drive nothing go, since a net left
  # with the port's name would drive the port a second time in the netlist.
  set old [$output_term getNet]
  if {$old ne "NULL"} {
    $output_term disconnect
    drop_unloaded $old
  }
  $output_term connect $net
}

proc drop_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        return
      }
      set driver [$iterm getInst]
    }
    set next NULL
    if {$driver ne "NULL"} {
      set master [[$driver getMaster] getName]
      if {![string match TIE* $master] && ![string match BUF* $master]} {
        return
      }
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set next [$iterm getNet]
        }
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# Once the tree is built, each chain is reordered so that the flops of one
# leaf clock net follow each other. A link between two leaves carries their
# skew and the clock derate below the common point, and one in three of the
# stitched links then needed hold buffers; within a leaf only the link's own
# delay counts. Chains keep their flops, ends and the order of their leaves.
proc chain_head {head} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $head]
  set net [expr {$bterm eq "NULL" ? [$block findNet $head] : [$bterm getNet]}]
  if {$net eq "NULL"} {
    error "scan: no chain head $head"
  }

  # past the port's own buffer, which stays
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^input\d+$} [[$iterm getInst] getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} {
          return [$output getNet]
        }
      }
    }
  }
  return $net
}

# a port buffer of the bank that drives a scan output
proc scan_port_buffer {inst} {
  if {![regexp {^output\d+$} [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach bterm [[$iterm getNet] getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return 1
        }
      }
    }
  }
  return 0
}

# scan inputs and chain ends that a net reaches, through the repeaters that
# repair placed on it
proc chain_loads {net} {
  set inputs {}
  set ends {}
  set repeaters {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend ends $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend inputs $iterm
      } elseif {[string match scan_out_buffer_* [$inst getName]] || [scan_port_buffer $inst]} {
        lappend ends $iterm
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        lappend repeaters $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [list $inputs $ends $repeaters]
}

proc reorder_scan_chains {heads} {
  set block [ord::get_db_block]
  set links 0
  foreach head $heads {
    set net [chain_head $head]
    set order {}
    set repeaters {}
    while {1} {
      lassign [chain_loads $net] inputs ends found
      lappend repeaters {*}$found
      if {[llength $inputs] > 1} {
        error "scan: net [$net getName] reaches [llength $inputs] scan inputs"
      }
      if {[llength $inputs] == 0} {
        if {[llength $ends] != 1} {
          error "scan: chain $head ends in [llength $ends] scan outputs"
        }
        set end [lindex $ends 0]
        break
      }
      set inst [[lindex $inputs 0] getInst]
      lappend order $inst
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        error "scan: [$inst getName] drives no net from QN"
      }
    }
    if {[llength $order] == 0} {
      error "scan: chain $head holds no flip-flop"
    }

    # leaves in the order the chain first reaches them
    set leaves [dict create]
    foreach inst $order {
      set clock [[$inst findITerm CLK] getNet]
      dict lappend leaves [expr {$clock eq "NULL" ? "" : [$clock getName]}] $inst
    }

    # links go straight from QN to SI; the repair after the tree buffers them again
    set net [chain_head $head]
    foreach inst [concat {*}[dict values $leaves]] {
      [$inst findITerm SI] disconnect
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
    }
    $end disconnect
    $end connect $net
    incr links [expr {[dict size $leaves] - 1}]
    puts "scan: chain $head, [llength $order] flip-flops on [dict size $leaves] leaf nets"

    # repeaters left without loads
    foreach inst [lreverse $repeaters] {
      set output [lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
      set out_net [$output getNet]
      if {$out_net ne "NULL" && [llength [$out_net getBTerms]] == 0 &&
          [llength [lmap iterm [$out_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out_net
      }
    }
  }
  puts "scan: [llength $heads] chains reordered, $links links between leaf nets"
  return $links
}
