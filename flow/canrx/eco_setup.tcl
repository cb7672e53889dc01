# The top's last ECO pass: the pass of flow/canrx/eco.tcl, with pin swaps left out of its setup repair while any
# net is held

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
