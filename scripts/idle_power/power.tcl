# Clock domains of the cells of a routed level, or their power at TT in one activity window
set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set out $::env(POWER_OUT)

# Libraries at the typical corner
foreach group {AO INVBUF OA SIMPLE SEQ} {
  foreach flavour {LVT RVT SLVT} {
    set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_TT_nldm_2*.lib*]]
    if {![llength $found]} {
      error "no TT Liberty of $group $flavour in $platform/lib/NLDM"
    }
    read_liberty [lindex $found 0]
  }
}
set macros {}
foreach library $::env(MACRO_LIBS) {
  read_liberty $library
  lappend macros [file rootname [file tail $library]]
}

# Layout
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $level
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
foreach {instance spef} $::env(BLOCK_SPEFS) {
  read_spef -path $instance $spef
}

# Clock domain of each cell
# Clock-tree cells and clock gates belong to the clock that reaches their output, flops and latches to the clock at
# their clock pin, and other cells to the clocks of the data at their outputs, which are the clocks of the registers
# that launch it. A cell reached by no clock or by several is listed as such.
if {$::env(TASK) eq "domains"} {
  set cells [open $out.domains.tsv w]
  foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst is_hierarchical]} continue
    set master [get_property $inst ref_name]
    set tree_clocks {}
    set register_clocks {}
    set data_clocks {}
    foreach pin [get_pins -of_objects $inst] {
      set direction [get_property $pin direction]
      if {$direction eq "output"} {
        foreach clock [get_property $pin clocks] {
          lappend tree_clocks [get_full_name $clock]
        }
        foreach clock [get_property $pin clock_domains] {
          lappend data_clocks [get_full_name $clock]
        }
      } elseif {$direction eq "input" && [get_property $pin is_register_clock]} {
        foreach clock [get_property $pin clocks] {
          lappend register_clocks [get_full_name $clock]
        }
      }
    }
    if {$master in $macros} {
      set kind macro
      set domain_clocks $register_clocks
    } elseif {[llength $tree_clocks]} {
      set kind clock_tree
      set domain_clocks $tree_clocks
    } elseif {[llength $register_clocks]} {
      set kind register
      set domain_clocks $register_clocks
    } else {
      set kind logic
      set domain_clocks $data_clocks
    }
    set domain_clocks [lsort -unique $domain_clocks]
    if {[llength $domain_clocks] == 0} {
      set domain none
    } elseif {[llength $domain_clocks] == 1} {
      set domain [lindex $domain_clocks 0]
    } else {
      set domain several
    }
    puts $cells [join [list [get_full_name $inst] $master $kind $domain] "\t"]
  }
  close $cells
  puts "clock domains of $level written to $out"
  exit
}

# Activity of the window
# OpenSTA gives a pin of a clock network the ideal clock's activity unless its activity propagation reaches the pin,
# and that propagation never starts from a clock source, so every flop on a gated tree would count as clocked. The
# clocks are therefore replaced by a virtual one, which the trace reader needs, and every pin takes the run's activity.
delete_clock -all
create_clock -name activity -period 1111
read_vcd -scope $::env(VCD_SCOPE) $::env(VCD)

# Power cell by cell
set scene [sta::cmd_scene]
set cells [open $out.cells.tsv w]
set unannotated [open $out.unannotated.txt w]
set pins_annotated 0
set pins_other 0
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical]} continue
  set master [get_property $inst ref_name]
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  puts $cells [join [list [get_full_name $inst] $internal $switching $leakage $total] "\t"]
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] eq "internal"} continue
    set origin [lindex [get_property $pin activity] 2]
    if {$origin eq "vcd"} {
      incr pins_annotated
    } else {
      incr pins_other
      puts $unannotated "[get_full_name $pin] $master $origin"
    }
  }
}
close $cells
close $unannotated

# Whole design as the tool reports it
report_power > $out.report.txt
set summary [open $out.summary.txt w]
puts $summary "pins_annotated $pins_annotated"
puts $summary "pins_other $pins_other"
close $summary
puts "power of $level written to $out"
