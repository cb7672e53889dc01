# Kit views at several corners in one session and the stage's starting design, for the stages after placement
set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set out $::env(OUT_DIR)
set_thread_count $::env(THREADS)

source $platform/liberty_suppressions.tcl

# Corners
# Setup and hold are repaired at SS and FF together. The first corner listed is the one that reports name first.
set corners [lmap corner $::env(CORNERS) {dict get {SS slow TT typical FF fast} $corner}]
define_corners {*}$corners

# Clock gates in shift mode
# The kit's ICG clock arcs hold only when "ENA + !ENA * SE", which OpenSTA reads as no rising edge once scan_en
# is held at 1, and shift mode then left every gated register untimed: sign-off found hold misses that the flow
# did not see. The stages read copies of the sequential libraries without that condition, as sign-off does,
# written once to the build folder.
proc timed_seq_lib {kit_lib} {
  set copy [file join [file dirname $::out] kit [file tail $kit_lib]]
  if {![file exists $copy]} {
    file mkdir [file dirname $copy]
    set file [open $kit_lib]
    set text [read $file]
    close $file
    if {![regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";$} $text {} text]} {
      error "$kit_lib has no clock gate condition to take out"
    }
    set temporary $copy.[pid]
    set file [open $temporary w]
    puts -nonewline $file $text
    close $file
    file rename -force $temporary $copy
  }
  return $copy
}

# The kit has two fast views of the SIMPLE RVT cells; the oldest is the platform's own.
set vt_tags {LVT L RVT R SLVT SL}
set flop_tag [dict get $vt_tags [lindex $::env(SYNTH_VT) 0]]
foreach corner $::env(CORNERS) corner_name $corners {
  foreach vt $::env(SYNTH_VT) {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty -corner $corner_name \
        [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
    }
    read_liberty -corner $corner_name [timed_seq_lib [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]]
  }
  foreach macro $::env(MACROS) {
    read_liberty -corner $corner_name $platform/lib/NLDM/$macro.lib
  }
  foreach abstract $::env(ABSTRACTS) {
    read_liberty -corner $corner_name [file rootname $abstract]_$corner_name.lib
  }
}

read_db $out/$start

# Cells kept out of repair, as in placement
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL* ICG* *DC_ASAP7*}

# Worst setup and hold slack and setup TNS at each corner, in ps
proc report_corner_slack {stage} {
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    puts [format "%s %s: wns %.1f ps, tns %.1f ps, hold %.1f ps" $stage $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
  }
}

# Clock arrival at the registers of each clock and corner, in ps, as the port budgets measure it
proc report_clock_arrivals {stage} {
  dict for {clock pins} [::clock_arrival::latencies] {
    set times {}
    dict for {pin corner_times} $pins {
      dict for {corner time} $corner_times {
        dict lappend times $corner [expr {1e12 * $time}]
      }
    }
    dict for {corner values} $times {
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      puts [format "%s %s %s: %d registers, arrival %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" $stage $clock \
        $corner [llength $values] $low $high [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
        [expr {$high - $low}]]
    }
  }
}

# Input budgets of the shift mode where they are earlier than the functional ones
# The flow times the functional mode only. Shift mode lets the inputs in HOLD_SHIFT_INPUTS (pairs of a clock and
# port patterns) change right at the clock's mean edge, so their hold is repaired against that budget as well.
proc shift_hold_budgets {} {
  foreach {clock patterns} $::env(HOLD_SHIFT_INPUTS) {
    set_input_delay {*}[at_mean_arrival $clock] -min 0 [get_ports $patterns]
  }
}
