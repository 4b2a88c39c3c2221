# Spare-cell view of a routed level: one line a spare with its type, place
# and state. A spare is used once a metal-only change has moved one of its
# inputs off the tie nets, and a tie is always listed as a tie. A spare flop's
# reset is on a leaf of the synchronized reset as built, so only its D counts.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# Orientations as DEF names them
set def_orient {R0 N R180 S MX FS MY FN R90 W R270 E MXR90 FW MYR90 FE}
set channel [open $::env(OUT_SPARES) w]
puts $channel "level,instance,type,x_um,y_um,orientation,state"
set tie_masters {sg13g2_tielo sg13g2_tiehi}
set functional_pins {A B A0 A1 A2 B1 S D}
set count 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set state free
  if {[[$inst getMaster] getName] in $tie_masters} {
    set state tie
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $functional_pins || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $tie_masters} {
      set state used
    }
  }
  lassign [$inst getLocation] x y
  puts $channel [format "%s,%s,%s,%.3f,%.3f,%s,%s" $::env(LEVEL) [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [dict get $def_orient [$inst getOrient]] $state]
  incr count
}
close $channel
puts "spares: $count"
