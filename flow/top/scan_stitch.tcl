# scan chains
# The flip-flops of each clock are cut into that clock's chains along a path over 10 um columns, west to
# east and up and down in turn, so that neighbours in a chain are neighbours on the die. Each scan port
# gets its own buffer beside the pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column [expr {10 * $dbu}]
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set longest 0
# chains past the banks' 32 are the top's own, the last of them on hclk
set last [expr {[llength [lsearch -all -glob [lmap term [$block getBTerms] { $term getName }] {scan_in\[*}]] - 1}]
set core_chains {}
for {set chain 32} {$chain < $last} {incr chain} {
  lappend core_chains $chain
}
foreach {clock chains} [list clk $core_chains hclk [list $last]] {
  set flops {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set band [expr {$x / $column}]
    lappend flops [list $inst $band [expr {$band % 2 ? -$y : $y}]]
  }
  set flops [lsort -integer -index 2 $flops]
  set flops [lsort -integer -index 1 $flops]
  set count [llength $flops]
  set index 0
  foreach chain $chains {
    set next [expr {($index + 1) * $count / [llength $chains]}]
    set order [lmap flop [lrange $flops [expr {$index * $count / [llength $chains]}] [expr {$next - 1}]] { lindex $flop 0 }]
    incr index
    set longest [expr {max($longest, [llength $order])}]

    # input port, its buffer, then each flop's QN into the next flop's SI
    set input [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $input connect $net
    }
    set buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$chain"]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$buffer findITerm Y] connect $net
    set pin [[lindex [$input getBPins] 0] getBBox]
    $buffer setLocation [$pin xMin] [$pin yMin]
    $buffer setPlacementStatus PLACED
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
    }

    # The output is tied low until stitched, so its constant driver goes, with every cell behind it
    # that then drives nothing, and the last flop drives it through a buffer.
    set old [$output getNet]
    $output disconnect
    while {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
      set loads [lmap iterm [$old getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
      if {[llength $loads]} break
      set upstream NULL
      foreach iterm [$old getITerms] {
        set driver [$iterm getInst]
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set upstream [$input getNet] }
        }
        odb::dbInst_destroy $driver
      }
      odb::dbNet_destroy $old
      set old $upstream
    }
    set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "scan_out_buffered_$chain"]
    [$buffer findITerm Y] connect $net
    $output connect $net
    set pin [[lindex [$output getBPins] 0] getBBox]
    $buffer setLocation [$pin xMin] [$pin yMin]
    $buffer setPlacementStatus PLACED
    puts "scan: chain $chain on $clock, [llength $order] flip-flops"
  }
}
global_connect
if {$longest > 1000} {
  puts "scan: the longest chain holds $longest flip-flops, over the limit of 1000"
}
