# Trial edit: a spare inverter's input joined to a far driver
# spare_g29_inv0 stands in the centre column, 653 um east of and 499 um above
# rebuffer3535 in the south channel. The router takes the new branch on a
# long Metal4 run that reaches the driver only through Metal5, so the net's
# gates see the whole run when Metal4 is etched, and rebuffer3536's input
# breaks the antenna rule (ratio 386 against 200). The driver needs setup
# margin for the added wire.
set spare spare_g29_inv0
set driver rebuffer3535
foreach name [list $spare $driver] {
  if {[$block findInst $name] eq "NULL"} {
    error "the base holds no $name"
  }
}

set net [[[$block findInst $driver] findITerm X] getNet]
set setup [get_property [get_pins $driver/X] slack_max]
if {$net eq "NULL" || $setup eq "" || $setup < 2.0} {
  error "$driver/X has no net or less than 2 ns of setup slack"
}
puts [format "eco: %s/A to %s (%s/X), setup %.3f ns" $spare [$net getName] $driver $setup]
move_pin $spare A [$net getName]
