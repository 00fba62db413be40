# ----------------------------------------------------------------------------
# export.tcl
# Hand-off netlists, abstract LEF and pin list
# ----------------------------------------------------------------------------

# openroad export.tcl, with these variables in the environment:
#   HANDOFF_DATABASE  final database of the signed-off variant
#   HANDOFF_CELL_LEF  kit cell LEF, for the antenna areas of port cells
#   HANDOFF_OUT       hand-off folder

set out $::env(HANDOFF_OUT)
source [file join [file dirname [info script]] load.tcl]

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# Fill, tap and decap cells have no signal pin and stay out of both
# netlists. Antenna diodes stay in, since the SPEF holds their pins.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}]
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/dsu.v
write_verilog -include_pwr_gnd -remove_cells $physical $out/dsu.pg.v

# ----------------------------------------------------------------------------
# Pin list
# ----------------------------------------------------------------------------

set dbu  [$block getDbUnitsPerMicron]
set die  [$block getDieArea]
set die_width  [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]

proc side_of {box die} {
  set distances [list \
    west  [expr {[$box xMin] - [$die xMin]}] \
    east  [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] \
    north [expr {[$die yMax] - [$box yMax]}]]
  set nearest {}
  foreach {side distance} $distances {
    lappend nearest [list $distance $side]
  }
  return [lindex [lsort -integer -index 0 $nearest] 0 1]
}

set pins [open $out/data/pins.tsv w]
puts $pins "# die\t$die_width\t$die_height"
puts $pins "# port\tdirection\tuse\tlayer\tside\tx_um\ty_um\tshapes"
foreach name [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
  set bterm [$block findBTerm $name]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  set first  [lindex $boxes 0]
  set layers [lsort -unique [lmap box $boxes {[$box getTechLayer] getName}]]
  if {[$bterm getSigType] in {POWER GROUND}} {
    set side all
  } else {
    set side [side_of $first $die]
  }
  set x [expr {([$first xMin] + [$first xMax]) / 2.0 / $dbu}]
  set y [expr {([$first yMin] + [$first yMax]) / 2.0 / $dbu}]
  puts $pins [join [list [$bterm getName] [$bterm getIoType] [$bterm getSigType] [join $layers ,] \
    $side [format %.3f $x] [format %.3f $y] [llength $boxes]] \t]
}
close $pins

set straps [open $out/data/straps.tsv w]
puts $straps "# net\tlayer\tx0_um\ty0_um\tx1_um\ty1_um"
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $straps [join [list [$bterm getName] [[$box getTechLayer] getName] \
        {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.3f [expr {double($value) / $dbu}]}]] \t]
    }
  }
}
close $straps

# ----------------------------------------------------------------------------
# Antenna areas of the port cells
# ----------------------------------------------------------------------------

# The kit cell LEF gives each cell pin its gate or diffusion area, which
# odb keeps only behind calls that Tcl can't make, so the LEF is read here.
set gate_area {}
set diff_area {}
set lef [open $::env(HANDOFF_CELL_LEF)]
while {[gets $lef line] >= 0} {
  if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
    continue
  }
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    continue
  }
  if {[regexp {^\s*ANTENNAGATEAREA\s+([0-9.eE+-]+)} $line -> area]} {
    dict set gate_area $macro/$pin $area
  }
  if {[regexp {^\s*ANTENNADIFFAREA\s+([0-9.eE+-]+)} $line -> area]} {
    dict set diff_area $macro/$pin $area
  }
}
close $lef

set antenna {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"} {
    continue
  }
  set gate 0.0
  set diff 0.0
  foreach iterm [[$bterm getNet] getITerms] {
    set key [[$iterm getInst] getMaster]
    set key [$key getName]/[[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal] || [string match *__diode_* $key]} {
      if {[dict exists $diff_area $key]} {
        set diff [expr {$diff + [dict get $diff_area $key]}]
      }
    } elseif {[dict exists $gate_area $key]} {
      set gate [expr {$gate + [dict get $gate_area $key]}]
    }
  }
  dict set antenna [$bterm getName] [list $gate $diff]
}

# ----------------------------------------------------------------------------
# Abstract LEF
# ----------------------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers $out/data/dsu_abstract.lef

# met5 carries the supply straps alone. Any met5 shape that is not part of a
# supply pin is kept as an obstruction.
set strap_boxes {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "met5"} {
        lappend strap_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set met5_obstructions {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "met5"} {
        continue
      }
      set shape [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      set covered 0
      foreach strap $strap_boxes {
        lassign $strap x0 y0 x1 y1
        if {[$sbox xMin] >= $x0 && [$sbox yMin] >= $y0 && [$sbox xMax] <= $x1 && [$sbox yMax] <= $y1} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        lappend met5_obstructions $shape
      }
    }
  }
}
utl::info FLW 951 "[llength $strap_boxes] met5 supply pin shapes, [llength $met5_obstructions] other met5 shapes"

# The tool bloats its obstructions to the rows and puts met5 and the wells
# under them too. The block takes li1 to met4 over the whole die instead,
# because the pin wires cross the margin between rows and die edge, and met5
# stays open between the straps.
set text [read [set handle [open $out/data/dsu_abstract.lef]]]
close $handle
if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text span]} {
  error "no obstruction section in the abstract written by write_abstract_lef"
}
set obstruction "\n  OBS\n"
foreach layer {li1 met1 met2 met3 met4} {
  append obstruction "    LAYER $layer ;\n"
  append obstruction [format "      RECT 0 0 %.3f %.3f ;\n" $die_width $die_height]
}
if {[llength $met5_obstructions]} {
  append obstruction "    LAYER met5 ;\n"
  foreach shape $met5_obstructions {
    lassign $shape x0 y0 x1 y1
    append obstruction [format "      RECT %.3f %.3f %.3f %.3f ;\n" \
      [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
  }
}
append obstruction "  END\n"
set text [string replace $text {*}$span $obstruction]

# OpenROAD's abstract carries no antenna data, so nets across the block edge
# could break the antenna rule at the top while check_antennas passes there.
# Each signal pin gets the gate and diffusion area that it reaches inside.
dict for {name areas} $antenna {
  lassign $areas gate diff
  set lines ""
  if {$gate > 0} {
    append lines [format "    ANTENNAGATEAREA %.4f ;\n" $gate]
  }
  if {$diff > 0} {
    append lines [format "    ANTENNADIFFAREA %.4f ;\n" $diff]
  }
  set pattern "  PIN [string map {[ {\[} ] {\]}} $name]\n(    DIRECTION \[^\n\]*\n    USE \[^\n\]*\n)"
  if {![regsub $pattern $text "  PIN $name\n\\1$lines" text]} {
    error "pin $name not found in the abstract"
  }
}

set handle [open $out/dsu.lef w]
puts -nonewline $handle $text
close $handle
utl::info FLW 952 "abstract: [llength [$block getBTerms]] pins, die $die_width x $die_height um"
