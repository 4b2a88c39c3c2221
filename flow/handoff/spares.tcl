# Spare-cell view of a routed level: one line a spare with its type and place
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# Orientations as DEF names them
set def_orient {R0 N R180 S MX FS MY FN R90 W R270 E MXR90 FW MYR90 FE}
set channel [open $::env(OUT_SPARES) w]
puts $channel "level,instance,type,x_um,y_um,orientation"
set count 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  puts $channel [format "%s,%s,%s,%.3f,%.3f,%s" $::env(LEVEL) [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [dict get $def_orient [$inst getOrient]]]
  incr count
}
close $channel
puts "spares: $count"
