# The top's last ECO pass: the pass of flow/canrx/eco.tcl, with pin swaps left out of its setup repair while any
# net is held, and the cleanup rounds after it
# This session reads no database. It runs the pass in a session of its own, and where the pass's strips stage
# leaves router violations and names its database in eco_setup_clean_from.txt (flow/eco_strips.tcl), it then
# runs the cleanup rounds (flow/eco_clean.tcl), so that no session of the pass keeps its database while a
# cleanup round runs.
if {![info exists ::env(ECO_SESSION)]} {
  set out $::env(OUT_DIR)
  set pass [expr {[info exists ::env(ECO_PASS)] && $::env(ECO_PASS) ne "" ? $::env(ECO_PASS) : $::env(MODE)}]
  set pending $out/eco_${pass}_clean_from.txt
  file delete $pending
  set ::env(ECO_SESSION) 1
  flush stdout
  exec [info nameofexecutable] -no_init -no_splash -exit [info script] >@ stdout 2>@ stderr
  if {[file exists $pending]} {
    set file [open $pending]
    set ::env(ECO_CLEAN_FROM) [read -nonewline $file]
    close $file
    set ::env(ECO_CLEAN_ROUND) 1
    exec [info nameofexecutable] -no_init -no_splash -exit flow/eco_clean.tcl >@ stdout 2>@ stderr
  }
  exit 0
}

# The pass
# The pass holds the nets whose global route misses pins (EST-0026) and sizes for setup around them. In the make
# signoff of c9e9995 it held 7 such nets, and after 80 iterations the sizing repair's pin swap tried to connect
# a pin to one of them, which stopped OpenROAD ("ODB-0373 Attempt to connect iterm to dont_touch net net11706").
# Resizing and threshold voltage swaps keep a held net's connections, so each setup repair of this pass skips pin
# swaps while a net is held. The functional and shift passes, which repair nothing while nets are held, run
# flow/canrx/eco.tcl itself.
rename repair_timing eco_repair_timing
proc repair_timing {args} {
  if {"-setup" in $args} {
    foreach net [[ord::get_db_block] getNets] {
      if {[$net isDoNotTouch]} {
        puts "Setup repair without pin swaps, since net [$net getName] is held"
        lappend args -skip_pin_swap
        break
      }
    }
  }
  eco_repair_timing {*}$args
}
# A start of the pass in a session of its own runs this script again (flow/canrx/eco.tcl), with ECO_SESSION set.
set eco_script [info script]
source flow/canrx/eco.tcl
