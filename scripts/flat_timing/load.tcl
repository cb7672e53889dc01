# A level read flat in sta at one corner and in one mode
set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set corner $::env(CORNER)
set mode $::env(MODE)
sta::set_thread_count $::env(THREADS)

proc readable {path} {
  if {$path eq "" || ![file isfile $path] || ![file readable $path]} {
    error "cannot read '$path'"
  }
  return $path
}

# Messages of a step
# A step that warns stops the session, since a name that matches nothing or a wire that is not read leaves paths
# untimed or wrongly timed. Warnings that match one of the allowed patterns are printed and let pass.
proc checked {script {allowed {}}} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $script} message]
  set text [sta::redirect_string_end]
  set refused {}
  foreach line [split $text \n] {
    if {$line eq ""} continue
    puts $line
    if {![regexp {^(Warning|Error)} $line]} continue
    set pass 0
    foreach pattern $allowed {
      if {[regexp $pattern $line]} {
        set pass 1
      }
    }
    if {!$pass} {
      lappend refused $line
    }
  }
  if {$failed} {
    error "$script: $message"
  }
  if {[llength $refused]} {
    error "$script: [llength $refused] warnings, the first: [lindex $refused 0]"
  }
}

# Kit views
# The kit has two fast views of the SIMPLE RVT cells; the oldest is the platform's own, as in the flow.
suppress_msg 1212
foreach vt $::env(SYNTH_VT) {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [readable [lindex [lsort [glob -nocomplain \
      $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]]
  }
  read_liberty [readable [lindex [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib] 0]]
}

# The SRAMs have a typical view only, which the constraints derate by 10%.
foreach macro $::env(MACROS) {
  read_liberty [readable $platform/lib/NLDM/$macro.lib]
}

# Netlists
set block [expr {[info exists ::env(BLOCK)] ? $::env(BLOCK) : ""}]
checked [list read_verilog [readable $::env(NETLIST)]]
if {$block ne ""} {
  checked [list read_verilog [readable $::env(BLOCK_NETLIST)]]
}
checked {link_design $level}
set block_instances {}
if {$block ne ""} {
  set block_instances [lsort [lmap instance [get_cells -quiet -filter "ref_name == $block" *] {get_full_name $instance}]]
  if {![llength $block_instances]} {
    error "$level holds no instance of $block"
  }
}
set macro_instances {}
foreach macro $::env(MACROS) {
  foreach instance [get_cells -quiet -hierarchical -filter "ref_name == $macro" *] {
    lappend macro_instances [get_full_name $instance]
  }
}

# Parasitics
# Each copy of a block takes the block's own SPEF under its instance path. ASAP7 has one set of extraction rules, so
# the same files serve every corner.
checked {read_spef [readable $::env(SPEF)]}
foreach instance $block_instances {
  checked [list read_spef -path $instance [readable $::env(BLOCK_SPEF)]]
}

# Every driver with a load must be annotated, whole. An input port that drives nothing has no wires to annotate.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set partial 0
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count kind]} {
    set section [expr {$kind eq "" ? "none" : "partial"}]
    if {$kind ne ""} {
      set partial $count
    }
  } elseif {$section eq "none" && [regexp {^ (\S+)$} $line -> name]} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || [llength [get_fanout -from $pin -pin_levels 1 -flat]] > 1} {
      lappend unannotated $name
    }
  }
}
if {[llength $unannotated] || $partial} {
  error "parasitics: [llength $unannotated] drivers unannotated (first [lindex $unannotated 0]), $partial partially"
}
puts "parasitics: every loaded driver annotated, [llength $block_instances] block copies"

# Constraints
# They are read after the parasitics and against the built trees, as sign-off reads them. The top's own SDC bounds
# the path to each group's can_rst_n pin, which is an endpoint only while the group is a macro. Flat, the bound
# from the can_rst_n_<p> port covers the same path, so a warning about a block's pin alone may pass.
set clocks [expr {[info exists ::env(CLOCKS)] ? $::env(CLOCKS) : "propagated"}]
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
set sdc [expr {[info exists ::env(SDC)] && $::env(SDC) ne "" ? $::env(SDC) : "constraints/${level}_${mode}.sdc"}]
set block_pin_warnings [lmap instance $block_instances {
  string cat {^Warning \d+: .* '} [string map {. \\. [ \\[ ] \\] $ \\$} $instance] {/[^/']+' is not a valid endpoint\.$}
}]
checked [list read_sdc [readable $sdc]] $block_pin_warnings

# Read flat, a clock's mean arrival counts the blocks' registers too, so the port budgets may start from a block's
# register. The registers chosen are listed.
if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    puts "port budgets on $clock count from $pin"
  }
}
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
  foreach file $::env(EXTRA_SDC) {
    checked [list read_sdc [readable $file]]
  }
}

# Clocks
# A top that has no tree yet is timed with ideal clocks throughout (CLOCKS=ideal), as the flow times placement.
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
} elseif {$clocks ne "ideal"} {
  error "CLOCKS is '$clocks', not propagated or ideal"
}

# Shift mode
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so every register behind a clock gate would
# go untimed. The case on scan_en is moved from the port to the registers' own scan enables, which keeps every
# flop on its scan input and leaves the gates a free test enable. scan_en stands still through the shift, so the
# gates' checks on it stay unconstrained, and free_enables lists those pins.
set free_enables {}
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set enables {}
  foreach pin [sta::all_registers -data_pins] {
    if {[get_property $pin lib_pin_name] eq "SE"} {
      dict set enables [get_full_name $pin] $pin
    }
  }
  if {![dict size $enables]} {
    error "shift mode: no register has a scan enable"
  }
  set_case_analysis 1 [dict values $enables]
  foreach pin [get_fanout -from [get_ports scan_en] -endpoints_only -flat] {
    if {[get_property $pin lib_pin_name] eq "SE" && ![dict exists $enables [get_full_name $pin]]} {
      lappend free_enables [get_full_name $pin]
    }
  }
}
