# Read-back of a netlist with supply pins: every cell linked and supplied
source [file join [file dirname [info script]] views.tcl]

if {[catch {
  foreach lef [concat $lefs $::env(BLOCK_LEFS)] {
    read_lef $lef
  }
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
} message]} {
  puts "FAIL $message"
  exit 1
}

set block [ord::get_db_block]
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
puts "supply instances [llength [$block getInsts]] unconnected $unconnected"
