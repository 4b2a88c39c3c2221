# Trial edit: a spare inverter's input joined to a far driver
# spare_g29_inv0 stands in the centre column, 518 um above rebuffer3535 in
# the south channel. The router takes the new branch down the column on one
# Metal4 wire that reaches the driver only through Metal5, so the gate sees
# the whole run when Metal4 is etched and breaks the antenna rule. The pair
# was taken from a trial that joined 49 spare inverters to far drivers at
# once, where it gave the largest ratio (432 against 200). The driver needs
# setup margin for the added wire.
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
