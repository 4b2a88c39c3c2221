# Read-back of one level's views at one mode and corner: the netlist, the
# Liberty of its cells and blocks, the parasitics and the resolved SDC
source [file join [file dirname [info script]] views.tcl]
set corner $::env(CORNER)

if {[catch {
  foreach lef [concat $lefs $::env(BLOCK_LEFS)] {
    read_lef $lef
  }
  foreach lib [concat $liberty($corner) $::env(BLOCK_LIBERTY)] {
    read_liberty $lib
  }
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
  read_spef $::env(SPEF)
  read_sdc $::env(SDC)
  set setup [worst_slack -max]
  set hold [worst_slack -min]
} message]} {
  puts "FAIL $message"
  exit 1
}

# Nets that the parasitics leave out, drivers without loads aside
set unannotated 0
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
foreach line [split $text "\n"] {
  set pin [get_pins -quiet [string trim $line]]
  if {$pin eq ""} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr unannotated
  }
}

puts [format "slack setup %.5f hold %.5f unannotated %d" $setup $hold $unannotated]
