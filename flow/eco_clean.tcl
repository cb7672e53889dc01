# Router violations left by the last ECO pass's strips stage, routed again in rounds until none is left
# Outside the build and CI: no stage runs this script. The top's last ECO pass ran it at commit 0d4e886, before each
# ECO pass's route ran the router's full schedule (flow/eco_route.tcl).
# The pass's own detailed route and the strips stage (flow/eco_strips.tcl) each stop after ECO_ROUTE_PASSES
# passes, and whatever they leave would reach the final database as shorts and spacing errors. This session reads
# no database: it runs each round of flow/eco_clean_round.tcl in a session of its own, from the database that the
# round before wrote, until a round's router report is empty or ECO_CLEAN_ROUNDS rounds have run. The last round
# writes the pass's files. A round whose detailed route stops on a pin without access (DRT-1231) is started again
# with the nets round the cells named there cleared, up to ECO_CLEAN_STARTS starts in all. On a test case made
# from the group's routed database each start found a new pin, and the third routed (runs/26).
set out $::env(OUT_DIR)
set pass [expr {[info exists ::env(ECO_PASS)] && $::env(ECO_PASS) ne "" ? $::env(ECO_PASS) : $::env(MODE)}]
set rounds $::env(ECO_CLEAN_ROUNDS)
set ::env(ECO_CLEAN_REPORT) $out/reports/eco_${pass}_drc.rpt
for {set round 1} {$round <= $rounds} {incr round} {
  set ::env(ECO_CLEAN_ROUND) $round
  set blocked {}
  set done 0
  set starts $::env(ECO_CLEAN_STARTS)
  for {set attempt 1} {$attempt <= $starts} {incr attempt} {
    set ::env(ECO_CLEAN_BLOCKED) $blocked
    set status $out/eco_${pass}_clean_status.txt
    set blocked_file $out/eco_${pass}_clean_blocked.txt
    file delete $status $blocked_file
    flush stdout
    if {![catch {exec [info nameofexecutable] -no_init -no_splash -exit flow/eco_clean_round.tcl >@ stdout 2>@ stderr}]} {
      set done 1
      break
    }
    if {![file exists $blocked_file]} {
      error "cleanup round $round of the $pass pass stopped"
    }
    set file [open $blocked_file]
    set names [read -nonewline $file]
    close $file
    puts "Cleanup round $round, start $attempt, found no pin access at: $names"
    set blocked [lsort -unique [concat $blocked $names]]
  }
  if {!$done} {
    error "cleanup round $round of the $pass pass found pins without access after $starts starts"
  }
  set file [open $status]
  set state [read -nonewline $file]
  close $file
  if {$state eq "written"} {
    exit 0
  }
  if {$state ne "again"} {
    error "cleanup round $round of the $pass pass ended with the unknown state '$state'"
  }
  set ::env(ECO_CLEAN_FROM) $out/eco_${pass}_clean_$round.odb
  set ::env(ECO_CLEAN_REPORT) $out/reports/eco_${pass}_clean_${round}_drc.rpt
}
error "cleanup of the $pass pass ended without writing its files"
