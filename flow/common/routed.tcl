# Procedures for routed layouts, shared by both levels

# Extraction of a routed DEF, written once for each corner
# Only the capacitance unit changes between the corners, so every ground and
# coupling capacitance scales together. scales is a dict of corner and factor.
proc write_corner_parasitics {rules directory stage scales} {
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $rules
  file mkdir $directory
  set nominal $directory/${stage}_nominal.spef
  write_spef $nominal
  set source [open $nominal]
  set text [read $source]
  close $source
  dict for {corner scale} $scales {
    set unit [format "*C_UNIT %.2f PF" $scale]
    if {[regsub -line {^\*C_UNIT 1 PF$} $text $unit scaled] != 1} {
      error "no '*C_UNIT 1 PF' line in $nominal"
    }
    set channel [open $directory/${stage}_$corner.spef w]
    puts -nonewline $channel $scaled
    close $channel
  }
  file delete $nominal
  puts "parasitics: $stage at [join [dict keys $scales] {, }]"
}

# Pins and places of every net, to find the nets that an edit changes
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    set members {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend members "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $members]
  }
  return $pins
}

# Removes the wires of every net whose pins differ from before, so that the
# router wires them again
proc unroute_changed_nets {before} {
  set block [ord::get_db_block]
  set changed 0
  dict for {name members} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $members} {
      continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
  puts "eco: $changed nets to route again"
}
