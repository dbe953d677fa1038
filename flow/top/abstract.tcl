# The stock abstract covers the whole outline on every layer it uses and gives the supplies only their
# edge pins. Rewrite it with the keep-out open on the layers it is closed to in the layout, and with the
# supply straps of the top grid layer as the supply pins, so that the chip can place the aging monitor in
# the corner and strap down onto the grid.
set pin_layer $::env(SUPPLY_PIN_LAYER)
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set stock $out/work/torrent_sf_stock.lef
write_abstract_lef -bloat_occupied_layers $stock

proc microns {value} {
  global dbu
  format %.3f [expr {double($value) / $dbu}]
}

proc cut_rect {rect hole} {
  lassign $rect x0 y0 x1 y1
  lassign $hole h0 k0 h1 k1
  if {$h0 >= $x1 || $h1 <= $x0 || $k0 >= $y1 || $k1 <= $y0} {
    return [list $rect]
  }
  set pieces {}
  if {$k0 > $y0} { lappend pieces [list $x0 $y0 $x1 $k0] }
  if {$k1 < $y1} { lappend pieces [list $x0 $k1 $x1 $y1] }
  set low [expr {max($y0, $k0)}]
  set high [expr {min($y1, $k1)}]
  if {$h0 > $x0} { lappend pieces [list $x0 $low $h0 $high] }
  if {$h1 < $x1} { lappend pieces [list $h1 $low $x1 $high] }
  return $pieces
}

# keep-out: the routing obstructions of the layout, by layer
set holes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  dict lappend holes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![dict size $holes]} {
  error "the layout has no routing obstruction, so there is no keep-out to open"
}
set keepouts [lsort -unique [concat {*}[dict values $holes]]]

# no cell may stand in the keep-out, which leaves its implant layers free too
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  foreach hole $keepouts {
    lassign $hole h0 k0 h1 k1
    if {[$box xMin] < $h1 && [$box xMax] > $h0 && [$box yMin] < $k1 && [$box yMax] > $k0} {
      error "[$inst getName] stands in the keep-out"
    }
  }
}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {IMPLANT MASTERSLICE}} {
    dict set holes [$layer getName] $keepouts
  }
}

# supply pins: the straps of the supply nets on the pin layer
set supply_pins {}
foreach net [$block getNets] {
  set use [$net getSigType]
  if {$use ni {POWER GROUND}} continue
  set rects {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $pin_layer} continue
      lappend rects "        RECT [microns [$wire xMin]] [microns [$wire yMin]] [microns [$wire xMax]] [microns [$wire yMax]] ;"
    }
  }
  if {![llength $rects]} {
    error "supply net [$net getName] has no strap on $pin_layer"
  }
  lappend supply_pins "  PIN [$net getName]" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT" "      LAYER $pin_layer ;" {*}$rects "    END" "  END [$net getName]"
}

# rewrite: signal pins as written, then the supply pins, then the obstructions less the keep-out
set die [$block getDieArea]
set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set stream [open $stock]
set lines [split [read $stream] \n]
close $stream
set written {}
set skip 0
set obstruction_layers {}
set section head
foreach line $lines {
  if {[regexp {^  PIN (\S+)} $line -> name]} {
    set pin_lines [list $line]
    set section pin
    continue
  }
  if {$section eq "pin"} {
    lappend pin_lines $line
    if {[regexp {^  END } $line]} {
      if {![regexp {USE (POWER|GROUND)} [join $pin_lines]]} {
        lappend written {*}$pin_lines
      }
      set section body
    }
    continue
  }
  if {[regexp {^  OBS} $line]} {
    set section obs
    continue
  }
  if {$section eq "obs"} {
    if {[regexp {^\s+LAYER (\S+)} $line -> layer]} {
      lappend obstruction_layers $layer
    } elseif {[regexp {^  END} $line]} {
      lappend written {*}$supply_pins "  OBS"
      foreach layer $obstruction_layers {
        set rects [list $outline]
        if {[dict exists $holes $layer]} {
          foreach hole [dict get $holes $layer] {
            set rects [concat {*}[lmap rect $rects { cut_rect $rect $hole }]]
          }
        }
        lappend written "    LAYER $layer ;"
        foreach rect $rects {
          lappend written "     RECT [join [lmap value $rect { microns $value }]] ;"
        }
      }
      lappend written "  END"
      set section tail
    }
    continue
  }
  lappend written $line
}
if {$section ne "tail"} {
  error "the stock abstract $stock has no obstruction block"
}
set stream [open $out/lef/torrent_sf.lef w]
puts -nonewline $stream [join $written \n]
close $stream
