# Views of a hardened level for the level above: Liberty at one corner, and at SS also the LEF abstract
set start $::env(VIEWS_FROM).odb
source flow/load.tcl
set views $out/views

# Constraints without driving cells
# write_timing_model counts a port's driving cell into every arc, the clock port's too, and the level above drives
# the pins with its own cells, so the views are timed from the functional constraints with every
# set_driving_cell taken out.
set file [open constraints/${level}_func.sdc]
set constraints [read $file]
close $file
if {![regsub -all -line {^set_driving_cell .*$} $constraints {} constraints]} {
  error "constraints/${level}_func.sdc sets no driving cell"
}
set file [open $views/${level}_views.sdc w]
puts -nonewline $file $constraints
close $file

# Parasitics and constraints
# A routed level's own SPEF is read and its constraints after it, as sign-off reads them. Its clocks are then
# propagated and the port budgets count from the registers' mean arrival, so the arcs carry the level's own clock
# latency. The views were once written after extract_parasitics, which fills only the database: the timer had no
# wires, and the group's csr_ack arc read 206 ps at SS where its SPEF gives 323 ps. A placed level keeps ideal
# clocks and estimated wires.
source $platform/setRC.tcl
if {$::env(VIEWS_FROM) eq "final"} {
  read_spef $out/final.spef
  set ::clock_tree_built 1
  read_sdc $views/${level}_views.sdc

  # Every driver must have its wires. An input port that drives nothing has no net in the SPEF, and is the only
  # kind let through.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially} $annotation -> count names partial]} {
    error "no parasitic annotation report: $annotation"
  }
  set unloaded {}
  foreach name [string trim $names] {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT" || [[$bterm getNet] getITermCount] > 0} {
      error "$name has no parasitics"
    }
    lappend unloaded $name
  }
  if {$partial > 0} {
    error "parasitics incomplete: $annotation"
  }
  puts "views $level $corner: every loaded driver annotated, unloaded ports: [join $unloaded {, }]"
} else {
  read_sdc $views/${level}_views.sdc
  estimate_parasitics -placement
}

# Timing model of this corner
write_timing_model -library_name ${level}_$corner_name -cell_name $level $views/${level}_$corner_name.lib

# Abstract
# Every layer that the level uses is blocked over its whole area, and its top supply straps are the pins that the
# level above crosses with its own straps.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
