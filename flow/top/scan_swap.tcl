# scan flip-flops
# Each plain flip-flop is made anew as its scan twin of the same size and flavour, which gives QN as well.
# Synchronizer stages stay plain, since a first stage may feed nothing but its second.
set block [ord::get_db_block]
set enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} $master -> size flavour]} {
    if {[string match DFF* $master]} {
      error "flip-flop [$inst getName] ($master) has no scan twin"
    }
    continue
  }
  set name [$inst getName]
  if {[regexp {\.stage\\?\[\d} $name]} {
    incr kept
    continue
  }
  set twin [[ord::get_db] findMaster SDFH${size}_ASAP7_75t_$flavour]
  set nets [lmap pin {D CLK QN} { [$inst findITerm $pin] getNet }]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach pin {D CLK QN} net $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $enable
  incr swapped
}
puts "scan: $swapped flip-flops swapped, $kept synchronizer stages kept plain"
