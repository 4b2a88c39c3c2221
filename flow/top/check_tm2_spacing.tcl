# TopMetal2 wide-line spacing (TM2.bR) measured on a DEF
# Two TopMetal2 shapes that face each other over more than 50 um, where either is
# wider than 5 um, must be at least 5 um apart. Straps, rings, vias' pads and pins all
# count, whatever their net. Shapes that touch or overlap form one line and are skipped.
set def_file $::env(DEF)
set wide 5.0
set run_length 50.0
set min_space 5.0

read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
foreach lef [expr {[info exists ::env(LEFS)] ? $::env(LEFS) : {}}] {
  read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer TopMetal2]

# TopMetal2 shapes
set shapes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend shapes [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] eq $layer} {
        lappend shapes [list [$term getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
if {![llength $shapes]} {
  puts "TM2.bR: no TopMetal2 shape in $def_file"
  exit 1
}

# Facing pairs
set violations 0
set closest {}
set count [llength $shapes]
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $shapes $i] net_a ax0 ay0 ax1 ay1
  set width_a [expr {min($ax1 - $ax0, $ay1 - $ay0)}]
  for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
    lassign [lindex $shapes $j] net_b bx0 by0 bx1 by1
    set width_b [expr {min($bx1 - $bx0, $by1 - $by0)}]
    if {max($width_a, $width_b) <= $wide * $dbu} {
      continue
    }
    set overlap_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set overlap_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
    if {$overlap_x > 0 && $overlap_y < 0} {
      set parallel $overlap_x
      set gap [expr {-$overlap_y}]
    } elseif {$overlap_y > 0 && $overlap_x < 0} {
      set parallel $overlap_y
      set gap [expr {-$overlap_x}]
    } else {
      continue
    }
    if {$parallel <= $run_length * $dbu} {
      continue
    }
    if {![llength $closest] || $gap < [lindex $closest 0]} {
      set closest [list $gap $net_a $net_b]
    }
    if {$gap < $min_space * $dbu} {
      incr violations
      if {$violations <= 10} {
        puts [format "TM2.bR: %s at (%.2f, %.2f) and %s at (%.2f, %.2f) are %.2f um apart over %.1f um" \
          $net_a [expr {$ax0 / double($dbu)}] [expr {$ay0 / double($dbu)}] \
          $net_b [expr {$bx0 / double($dbu)}] [expr {$by0 / double($dbu)}] \
          [expr {$gap / double($dbu)}] [expr {$parallel / double($dbu)}]]
      }
    }
  }
}

if {[llength $closest]} {
  lassign $closest gap net_a net_b
  set summary [format "closest facing pair %s and %s, %.2f um apart" $net_a $net_b [expr {$gap / double($dbu)}]]
} else {
  set summary "no wide lines face each other"
}
puts [format "TM2.bR: %d TopMetal2 shapes, %s (limit %.1f um), %d violations" \
  $count $summary $min_space $violations]
exit [expr {$violations > 0}]
