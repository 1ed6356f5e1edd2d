source $::env(PROJECT_ROOT)/flow/scripts/open.tcl
source $::env(PROJECT_ROOT)/flow/scripts/eco_common.tcl

read_previous_stage
set ::clock_tree_built 1
read_constraints
keep_cells_out

set block [ord::get_db_block]
set report [open [stage_path $::env(STAGE_NAME).rpt] w]

# timing on the routed patch, from the route stage's extraction
set spef_file [stage_path $::env(PREVIOUS_STAGE).spef]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef_file
}
set slow_corner [lindex $::env(CORNERS) 0]
set figures {}
foreach corner $::env(CORNERS) {
  dict set figures setup_$corner [worst_slack -max -corner $corner]
  dict set figures hold_$corner [worst_slack -min -corner $corner]
  utl::teeStringBegin
  report_check_types -max_slew -corner $corner -violators
  dict set figures slew_$corner [regexp -all -line {VIOLATED} [utl::teeStringEnd]]
}
dict set figures position_loop [lindex [position_loop_slack $slow_corner] 0]
dict for {name value} $figures {
  puts $report "before repair, $name: [format %.1f $value]"
}
if {[timing_met $figures]} {
  puts $report "no repair needed"
  close $report
  puts [exec cat [stage_path $::env(STAGE_NAME).rpt]]
  file copy -force $spef_file [stage_path $::env(STAGE_NAME).spef]
  write_stage
} else {
  # one repair round on the extracted parasitics, with the layout outside the repair held in place
  set_routing_layers -signal M2-M6 -clock M4-M6
  set_global_routing_layer_adjustment M2 0.45
  set_global_routing_layer_adjustment M3 0.30
  set_global_routing_layer_adjustment M4-M6 0.15
  global_route -start_incremental

  # only the ECO's own cells may be resized in the slew and setup repair, so that no start cell grows into
  # its neighbours and moves
  array set before {}
  set start_cells {}
  foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
    if {![string match $::env(ECO_NAME)_* [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend start_cells $inst
    }
  }
  repair_design
  if {[dict get $figures setup_$slow_corner] < 0 || [dict get $figures position_loop] < $position_loop_margin} {
    repair_timing -setup
  }

  # hold repair only inserts delay cells, and needs the loads free
  foreach inst $start_cells {
    $inst setDoNotTouch 0
  }
  if {[dict get $figures hold_fast] < 0 || [dict get $figures hold_$slow_corner] < 0} {
    repair_hold -hold_margin 2
  }

  set changed_cells {}
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before($name)] || [lindex $before($name) 0] ne [[$inst getMaster] getName]} {
      lappend changed_cells $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  utl::teeStringBegin
  set status [catch {check_placement -verbose} message]
  set log [utl::teeStringEnd]
  if {$status || [regexp {\[ERROR DPL-} $log]} {
    error "placement is not legal: $message"
  }
  global_connect
  check_supplies

  set rerouted {}
  foreach inst $changed_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict set rerouted [$net getName] 1
    }
  }
  global_route -end_incremental -congestion_report_file [stage_path $::env(STAGE_NAME)_congestion.rpt]
  puts $report "repair: [llength $changed_cells] cells added or resized, [dict size $rerouted] nets routed again"
  foreach inst $changed_cells {
    puts $report "  [$inst getName] [[$inst getMaster] getName]"
  }

  set result [route_again]
  write_stage
  route_report $report $result
  set figures [extract_and_report $report]
  puts $report "timing after repair [expr {[timing_met $figures] ? {met} : {not met}}]"
  close $report
  puts [exec cat [stage_path $::env(STAGE_NAME).rpt]]
  route_clean $result
}
