# the plan keeps 10% of the core period on the frame position loop, which the ECOs change
set position_loop_margin 89.0

proc position_loop_slack {corner} {
  set registers [get_cells {u_delineator/header_wait* u_delineator/candidate_* u_delineator/resync_*}]
  set paths [find_timing_paths -path_delay max -from $registers -to $registers -corner $corner \
    -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "no path in the position loop"
  }
  set path [lindex $paths 0]
  list [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]
}

# extraction as the detailed route stage does it, and the figures that decide on a repair round
proc extract_and_report {report} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef_file [stage_path $::env(STAGE_NAME).spef]
  write_spef $spef_file
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef_file
  }
  set figures {}
  foreach corner $::env(CORNERS) {
    set setup [worst_slack -max -corner $corner]
    set hold [worst_slack -min -corner $corner]
    dict set figures setup_$corner $setup
    dict set figures hold_$corner $hold
    puts $report "extracted, setup at $corner: worst [format %.1f $setup] ps, total [format %.1f [total_negative_slack -max -corner $corner]] ps"
    puts $report "extracted, hold at $corner: worst [format %.1f $hold] ps, total [format %.1f [total_negative_slack -min -corner $corner]] ps"
  }
  foreach corner $::env(CORNERS) {
    utl::teeStringBegin
    report_check_types -max_slew -corner $corner -violators
    set log [string trim [utl::teeStringEnd]]
    set over [regexp -all -line {VIOLATED} $log]
    dict set figures slew_$corner $over
    utl::teeStringBegin
    report_check_types -max_slew -corner $corner
    set worst [string trim [utl::teeStringEnd]]
    puts $report "extracted, slew at $corner: $over pins over the limit; worst\n$worst"
  }
  set slow_corner [lindex $::env(CORNERS) 0]
  lassign [position_loop_slack $slow_corner] slack endpoint
  dict set figures position_loop $slack
  puts $report "extracted, position loop at $slow_corner: worst [format %.1f $slack] ps at $endpoint, margin $::position_loop_margin ps"
  flush $report
  return $figures
}

proc timing_met {figures} {
  set met 1
  dict for {name value} $figures {
    switch -glob $name {
      setup_* - hold_* { if {$value < 0} { set met 0 } }
      slew_* { if {$value > 0} { set met 0 } }
      position_loop { if {$value < $::position_loop_margin} { set met 0 } }
    }
  }
  return $met
}

# detailed route of the nets without wires
# on a routed block the router can stop with DRT-1231 on a pin that the patch did not touch, where an
# old wire now blocks the pin's access; that pin's net loses its wire too and the route runs again
proc route_again {} {
  set block [ord::get_db_block]
  set violations_file [stage_path $::env(STAGE_NAME)_violations.rpt]
  set blocked_nets {}
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set status [catch {
      detailed_route \
        -output_drc $violations_file \
        -output_maze [stage_path $::env(STAGE_NAME)_maze.log] \
        -droute_end_iter 64 \
        -verbose 1
    } message]
    set log [utl::teeStringEnd]
    if {!$status} break
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {[llength $pins] == 0 || $attempt >= 3} {
      error "detailed route failed in attempt $attempt: $message"
    }
    foreach {match pin} $pins {
      set separator [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$separator - 1}]]]
      if {$inst eq "NULL"} {
        error "no instance for the blocked pin $pin"
      }
      set net [[$inst findITerm [string range $pin [expr {$separator + 1}] end]] getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend blocked_nets [$net getName]
      }
    }
    puts "attempt $attempt stopped on [expr {[llength $pins] / 2}] pins without access, whose nets are routed again"
  }

  set antenna_nets [check_antennas -report_file [stage_path $::env(STAGE_NAME)_antennas.rpt]]
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  set violations 0
  if {[file exists $violations_file]} {
    set violations [regexp -all -line {^\s*violation type} [exec cat $violations_file]]
  }
  return [list $attempt $blocked_nets $violations $unrouted $antenna_nets]
}

proc route_report {report result} {
  lassign $result attempts blocked_nets violations unrouted antenna_nets
  puts $report "router attempts: $attempts, nets without access routed again: [llength $blocked_nets] [join $blocked_nets { }]"
  puts $report "router violations: $violations, unrouted nets: $unrouted, antenna violations: $antenna_nets nets"
  flush $report
}

proc route_clean {result} {
  lassign $result attempts blocked_nets violations unrouted antenna_nets
  if {$violations > 0 || $unrouted > 0 || $antenna_nets > 0} {
    error "routing is not clean: $violations violations, $unrouted unrouted nets, $antenna_nets antenna nets"
  }
}
