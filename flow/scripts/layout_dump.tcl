# Rectangles of one stage for layout pictures: FIB_IMAGE_ODB in, FIB_IMAGE_DUMP out
# (one line per shape: kind x0 y0 x1 y1 in um)
read_db $::env(FIB_IMAGE_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(FIB_IMAGE_DUMP) w]

proc dump_box {out kind box dbu} {
  puts $out [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

dump_box $out die [$block getDieArea] $dbu
dump_box $out core [$block getCoreArea] $dbu

# cells by kind; a macro's pin edge is marked on the side its pins face
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    dump_box $out macro $box $dbu
    set x0 [$box xMin]
    set x1 [$box xMax]
    set edge [expr {[$inst getOrient] in {MY R180} ? $x1 - 400 : $x0}]
    puts $out [format "macro_pins %.3f %.3f %.3f %.3f" [expr {$edge / $dbu}] [expr {[$box yMin] / $dbu}] \
      [expr {($edge + 400) / $dbu}] [expr {[$box yMax] / $dbu}]]
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    continue
  } elseif {[string match SDF* [$master getName]] || [string match DFF* [$master getName]]} {
    dump_box $out flop $box $dbu
  } elseif {[string match ICG* [$master getName]] || [$inst isPlaced] && [string match clkbuf* [$inst getName]]} {
    dump_box $out clock $box $dbu
  } elseif {[$inst getPlacementStatus] ne "NONE" && [$inst getPlacementStatus] ne "UNPLACED"} {
    dump_box $out cell $box $dbu
  }
}

foreach blockage [$block getBlockages] {
  dump_box $out blockage [$blockage getBBox] $dbu
}

foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set kind [expr {[[$bterm getNet] getSigType] in {POWER GROUND} ? "supply_pin" : "pin"}]
      if {$kind eq "pin"} {
        dump_box $out pin $box $dbu
      }
    }
  }
}

# M5 straps
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      if {[[$wire getTechLayer] getName] eq "M5"} {
        dump_box $out strap $wire $dbu
      }
    }
  }
}
close $out
