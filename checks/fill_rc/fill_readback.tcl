# Fill wires of a copy as the database reads them, one box a line
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set channel [open $::env(BOXES) w]
set count 0
set net [[ord::get_db_block] findNet FILL]
if {$net ne "NULL"} {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "FILLWIRE"} {
        puts "FAIL readback: a shape of FILL that is no fill wire"
        exit 1
      }
      puts $channel "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      incr count
    }
  }
}
close $channel
puts "readback: $count fill wires on the net FILL"
