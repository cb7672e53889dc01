# Setup and hold of one mode at one corner across the hierarchy, flat
source scripts/flat_timing/load.tcl
set report [open $::env(REPORT) w]
set failures 0
set count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 10}]

proc line {text} {
  puts $text
  puts $::report $text
}

proc ps {seconds} {
  return [format %.1f [expr {1e12 * $seconds}]]
}

# Endpoints without a check
# A register that no clock reaches, an endpoint without a check or a loop hides paths, so each fails the check. The
# gates' free test enables of the shift mode are set aside.
sta::redirect_string_begin
check_setup -verbose -no_clock -unconstrained_endpoints -loops
set messages [sta::redirect_string_end]
set problems 0
set set_aside 0
set pending 0
foreach text [split $messages \n] {
  if {[regexp {^Warning} $text]} {
    puts "  $text"
    incr problems $pending
    set pending 1
  } elseif {[regexp {^\s+(\S+)$} $text -> name] && $name in $free_enables} {
    incr set_aside
    set pending 0
  } elseif {[regexp {\S} $text]} {
    puts "  $text"
    incr problems
    set pending 0
  }
}
incr problems $pending
if {$set_aside} {
  puts "  $set_aside free gate test enables set aside"
}
line [format "flat %s %s %s constraints: %d unclocked, unconstrained or looped objects %s" $level $mode $corner \
  $problems [expr {$problems == 0 ? "PASS" : "FAIL"}]]
if {$problems} {
  incr failures
}

# Port budgets from the flat mean
# The top's port budgets count from the mean clock arrival at its registers, and read flat that mean takes in the
# blocks' registers as well, which moves every budget by tens of ps. Paths from and to those ports are therefore
# reported apart and not judged here; the level's own sign-off times them against its own mean. Ports whose
# delays have no reference register, and every port of a level without blocks, are judged as usual.
set budgeted {}
if {[llength $block_instances]} {
  set written [file rootname $::env(REPORT)].sdc
  write_sdc -no_timestamp $written
  set file [open $written]
  foreach text [split [read $file] \n] {
    if {[regexp {^set_(input|output)_delay .*-reference_pin .*\[get_ports \{(.+)\}\]$} $text -> kind ports]} {
      foreach port $ports {
        dict set budgeted $port $kind
      }
    }
  }
  close $file
  puts "  [dict size $budgeted] ports with budgets from the flat mean"
}

# Worst paths
# Each check gives its worst slack, total negative slack and failing endpoints, then its worst endpoints across all
# path groups, and the worst register or SRAM endpoint of each block and of the level's own logic.
set block_ends {}
foreach pin [sta::all_registers -data_pins] {
  set name [get_full_name $pin]
  set owner top
  foreach instance $block_instances {
    if {[string first $instance/ $name] == 0} {
      set owner $instance
    }
  }
  dict lappend block_ends $owner $pin
}

foreach check $::env(CHECKS) {
  set side [dict get {setup max hold min} $check]
  if {[dict size $budgeted]} {
    line [format "  %s %s: worst slack %s ps with the ports on budgets from the flat mean, not judged" $check \
      $corner [ps [sta::worst_slack_cmd $side]]]
  }
}
dict for {port kind} $budgeted {
  if {$kind eq "input"} {
    set_false_path -from [get_ports $port]
  } else {
    set_false_path -to [get_ports $port]
  }
}

foreach check $::env(CHECKS) {
  set side [dict get {setup max hold min} $check]
  set worst [sta::worst_slack_cmd $side]
  if {$worst > 1e-6} {
    line "flat $level $mode $corner $check: no paths FAIL"
    incr failures
    continue
  }
  set violations [sta::endpoint_violation_count $side]
  set verdict [expr {$worst >= 0 ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  line [format "flat %s %s %s %s: worst slack %s ps, tns %s ps, %d failing endpoints %s" $level $mode $corner $check \
    [ps $worst] [ps [sta::total_negative_slack_cmd $side]] $violations $verdict]

  set path_ends [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  foreach path_end [lrange $path_ends 0 [expr {$count - 1}]] {
    line [format "  %.1f ps at %s from %s" [get_property $path_end slack] [get_full_name [$path_end pin]] \
      [get_full_name [get_property $path_end startpoint]]]
  }
  dict for {owner pins} $block_ends {
    set path_end [lindex [find_timing_paths -path_delay $side -to $pins -group_path_count 1 -endpoint_path_count 1 \
      -sort_by_slack] 0]
    if {$path_end eq ""} continue
    line [format "  %s: %.1f ps at %s" $owner [get_property $path_end slack] [get_full_name [$path_end pin]]]
  }
  report_checks -path_delay $side -group_path_count 1 -fields {slew cap fanout} -digits 1 \
    > [file rootname $::env(REPORT)].$check.rpt
}

close $report
exit [expr {$failures > 0}]
