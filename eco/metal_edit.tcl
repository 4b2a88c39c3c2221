# Metal-only edit of a routed level
# Every cell of the base keeps its master, place and orientation, fill
# included. The edit only changes connections, among cells that the base
# already holds (its spares), and the router wires the changed nets again.
set level $::env(ECO_LEVEL)
set flow_root [file join [file dirname [file normalize [info script]]] .. flow]
if {$level eq "partition"} {
  set ::env(PART_CORNERS) "slow fast"
  source $flow_root/partition/setup.tcl
} else {
  set stage_corners {slow fast}
  source $flow_root/top/setup.tcl
}
source $flow_root/common/routed.tcl
set out_dir [file normalize $::env(ECO_OUT)]
if {$out_dir eq [file dirname [file normalize $::env(BASE_DB)]]} {
  error "the edit would overwrite its base in $out_dir"
}
file mkdir $out_dir/reports

read_db $::env(BASE_DB)
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BASE_SPEF_DIR)/final_$corner.spef
}
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The base as it stands
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

set base_places [cell_places]
set before [net_pins]

# Connection edits, for the sourced edit script
proc move_pin {inst_name pin net_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
  }
  # A spare and its tie net are dont_touch until an edit takes them
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect $net
  puts "eco: $inst_name/$pin to $net_name"
}

foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
source $::env(ECO_EDIT)

# Nothing of the base may have changed but its connections
if {[cell_places] ne $base_places} {
  error "the edit added, removed, moved or resized a cell"
}

unroute_changed_nets $before
global_route -end_incremental
detailed_route -output_drc $out_dir/reports/edit_drc.rpt -verbose 1

# The router may cure an antenna violation with a diode in place of fill,
# which a metal-only edit can't take
if {[cell_places] ne $base_places} {
  error "the router added or moved a cell, such as an antenna diode"
}
if {[check_antennas -report_file $out_dir/reports/edit_antennas.rpt] != 0} {
  error "antenna violations after the edit, see the report"
}
detailed_route -check_only -output_drc $out_dir/reports/edit_check_drc.rpt
set channel [open $out_dir/reports/edit_check_drc.rpt]
set violations [regexp -all {violation type} [read $channel]]
close $channel
if {$violations} {
  error "$violations routing violations after the edit, see the report"
}

write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog $out_dir/final.v
