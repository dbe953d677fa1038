# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, ending on M7, whose straps are the top's supply pins
# The chip feeds the M7 straps from its own M8 straps above, so no shape of this grid goes above M7.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 5.4 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the deck wants V6 cuts further apart than the default via arrays place them, here and at the banks
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# banks, pins on M6
define_pdn_grid -name banks -voltage_domains CORE -macro -cells tsf_bank -halo {0 0 0 0}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMs, pins on M4
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram7_128x64 fakeram7_64x256} -halo {1.5 1.08 1.5 1.08}
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

# clip the supply straps and pins to the die
# pdngen runs the M7 straps 9 nm past the die's south and north edges, and pins outside the outline
# of the top's abstract would stand in the chip's space, so straps and pins are cut back to the die.
set block [ord::get_db_block]
set die [$block getDieArea]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
      set low [expr {max([$box yMin], [$die yMin])}]
      set high [expr {min([$box yMax], [$die yMax])}]
      if {$low == [$box yMin] && $high == [$box yMax]} continue
      odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] $low [$box xMax] $high [$box getWireShapeType] [$box getDirection]
      odb::dbSBox_destroy $box
    }
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      set shapes {}
      foreach box [$pin getBoxes] {
        lappend shapes [list [$box getTechLayer] [expr {max([$box xMin], [$die xMin])}] [expr {max([$box yMin], [$die yMin])}] \
          [expr {min([$box xMax], [$die xMax])}] [expr {min([$box yMax], [$die yMax])}]]
      }
      set status [$pin getPlacementStatus]
      odb::dbBPin_destroy $pin
      set pin [odb::dbBPin_create $port]
      foreach shape $shapes { odb::dbBox_create $pin {*}$shape }
      $pin setPlacementStatus $status
    }
  }
}
